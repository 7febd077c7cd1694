# ============================================================================
# gated_flops.tcl : share of flip-flops behind clock gates
# ============================================================================

# Every edge-triggered flip-flop of the level counts, the reset
# synchronizers and the always-on group included, because the always-on
# logic must stay small. Latches, the lockup latches among them, and the
# clock gates themselves are not counted.
set gated_min 90.0

if {[catch {

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {dcx_head amalfi_dcx}} {
  error "set LEVEL to dcx_head or amalfi_dcx, and ODB or NETLIST to the input"
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
set platform $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(NETLIST)]} {
  set input $::env(NETLIST)
} elseif {[info exists ::env(ODB)]} {
  set input $::env(ODB)
} else {
  set input build/$level/3_place.odb
}
puts "gated: $level, $input"
if {![file isfile $input]} {
  error "no input $input"
}

if {[file extension $input] eq ".v"} {
  set settings [interp create]
  $settings eval [list source flow/$level/setup.tcl]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [$settings eval {set macro_lefs}] {
    read_lef $lef
  }
  read_verilog $input
  link_design $level
} else {
  read_db $input
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$input holds [$block getName], not $level"
}

# Slow-corner views of the kit cells give the register and buffer functions
set libraries {}
foreach vt {L R SL} {
  lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]
}
if {[llength $libraries] == 0} {
  error "no kit Liberty under $platform/lib/NLDM"
}
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Cell kinds on a clock path
# ----------------------------------------------------------------------------

set kinds [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[dict exists $kinds $master]} {
    continue
  }
  if {[get_property $cell is_clock_gate]} {
    dict set kinds $master gate
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set kinds $master buffer
  } else {
    dict set kinds $master other
  }
}

# The first cell behind a clock pin that is not a buffer or an inverter, as
# its kind and name, or the port that drives the clock tree
proc clock_source {iterm} {
  global kinds
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {open ""}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {undriven ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set kind [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : "other"}]
    if {$kind ne "buffer"} {
      return [list $kind $master]
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
  }
  return {loop ""}
}

# ============================================================================
# Count
# ============================================================================

set flops 0
set gated 0
set groups [dict create]
set sources [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr flops
  lassign [clock_source $iterm] kind source
  if {$kind eq "gate"} {
    incr gated
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set group [expr {[string first . $name] < 0 ? "(top)" : [string range $name 0 [expr {[string last . $name] - 1}]]}]
  dict incr groups $group
  dict incr sources "$kind $source"
}
if {$flops == 0} {
  error "no flip-flops found in $input"
}

# ----------------------------------------------------------------------------
# Ungated groups, largest first
# ----------------------------------------------------------------------------

if {[dict size $groups] > 0} {
  puts "ungated flops by clock source:"
  foreach {source count} [lsort -integer -decreasing -stride 2 -index 1 $sources] {
    puts [format "  %6d  %s" $count $source]
  }
  puts "ungated flops by instance group:"
  foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $groups] {
    puts [format "  %6d  %s" $count $group]
  }
}

set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $gated_min ? "PASS" : "FAIL"}]
puts [format "GATED %s %.1f %% (%d of %d flip-flops behind a clock gate, at least %.1f %%)" \
  $verdict $share $gated $flops $gated_min]
if {$verdict ne "PASS"} {
  exit 1
}

} message]} {
  puts "GATED FAIL error: $message"
  exit 1
}
