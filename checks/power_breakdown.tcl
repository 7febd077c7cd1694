# ============================================================================
# power_breakdown.tcl : power of one run by unit and clock tree
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(OUT)
set run      $::env(RUN)

sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# The unit search recurses along chains of unnamed cells
interp recursionlimit {} 20000

# ----------------------------------------------------------------------------
# Libraries at the typical corner
# ----------------------------------------------------------------------------

foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Netlists, constraints and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(HEAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design amalfi_dcx

set_propagated_clock [all_clocks]
read_sdc constraints/amalfi_dcx.func.sdc

read_spef $::env(TOP_SPEF)
foreach head {u_head0 u_head1 u_head2 u_head3} {
  read_spef -path $head $::env(HEAD_SPEF)
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope dcx_tb/dut $::env(SAIF)

# A SAIF of another scope is read without an error and annotates nothing,
# so the run fails under 95% of pins annotated
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
foreach {source count} $annotation {
  if {$source eq "unannotated"} {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
if {$annotated == 0 || $annotated < 0.95 * ($annotated + $unannotated)} {
  error "$run: $annotated of [expr {$annotated + $unannotated}] pins annotated from $::env(SAIF)"
}

# ----------------------------------------------------------------------------
# Total from report_power
# ----------------------------------------------------------------------------

report_power -digits 6 > $out/$run.power.rpt
set report_groups {}
set stream [open $out/$run.power.rpt]
while {[gets $stream line] >= 0} {
  if {[llength $line] == 6 && [lindex $line 0] in {Sequential Combinational Clock Macro Pad Total}} {
    dict set report_groups [lindex $line 0] [expr {[lindex $line 4] * 1e3}]
  }
}
close $stream
if {![dict exists $report_groups Total]} {
  error "$run: no total in $out/$run.power.rpt"
}

# ============================================================================
# Cells of each level
# ============================================================================

# Leaf cells with a Liberty view, which leaves out fillers and tap cells
proc leaf_cells {parent} {
  set cells {}
  set iterator [$parent child_iterator]
  while {[$iterator has_next]} {
    set inst [$iterator next]
    if {[$inst is_leaf] && [$inst liberty_cell] ne "NULL"} {
      lappend cells $inst
    }
  }
  $iterator finish
  return $cells
}

set levels {top u_head0 u_head1 u_head2 u_head3}
dict set cells top [leaf_cells [sta::top_instance]]
foreach head [lrange $levels 1 end] {
  dict set cells $head [leaf_cells [get_cells $head]]
}

foreach level $levels {
  set block [expr {$level eq "top" ? "top" : "head"}]
  foreach inst [dict get $cells $level] {
    set name [string map {\\ {}} [get_name $inst]]
    set local($inst) $name
    set level_of($inst) $level
    set block_of($inst) $block
    set ref($inst) [[$inst liberty_cell] name]
  }
}

# Output and input pins of one instance
proc driver_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc load_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load] && [$pin net] ne "NULL"} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# Pins on a net at its own level, without the pin given
proc net_pins {net {except ""}} {
  set pins {}
  set iterator [$net pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin ne $except} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# ----------------------------------------------------------------------------
# Clock-tree cells
# ----------------------------------------------------------------------------

# Cells of the clock tree by name or type, and any other cell whose driven
# pins all carry a clock, such as the repair buffers (wire*) on clock nets and
# the bank clock buffers
set clock_names {clkbuf_* clkload* delaybuf_* clock_tune_* macro_clock_* head_feed*}
foreach level $levels {
  foreach inst [dict get $cells $level] {
    set clocked 0
    if {[string match ICG* $ref($inst)]} {
      set clocked 1
    } else {
      foreach pattern $clock_names {
        if {[string match $pattern $local($inst)]} {
          set clocked 1
          break
        }
      }
    }
    if {!$clocked && ![string match fake* $ref($inst)]} {
      set drivers [driver_pins $inst]
      set clocked [expr {[llength $drivers] > 0}]
      foreach pin $drivers {
        if {![sta::is_clock $pin]} {
          set clocked 0
          break
        }
      }
    }
    set clock_cell($inst) $clocked
  }
}

# ============================================================================
# Unit of each cell
# ============================================================================

# The first hierarchy level of a name, and the second below a container
# (u_core, u_aon) or a generate block
proc unit_of {name} {
  set parts [split $name .]
  set first [lindex $parts 0]
  if {[llength $parts] < 2 || ![regexp {^[ug]_} $first]} {
    return ""
  }
  set second [lindex $parts 1]
  if {[llength $parts] > 2 && ($first in {u_core u_aon} || [string match g_* $first]
                               || [regexp {^g_.*\[[0-9]+\]$} $second])} {
    return $first.$second
  }
  return $first
}

# Synthesis and repair leave most cells without a hierarchical name. Such a
# cell takes the unit that most of its loads have, and failing that the unit
# of most of its drivers, so a hold buffer goes with the register it feeds.
proc forward_unit {inst} {
  global forward local
  if {[info exists forward($inst)]} {
    return $forward($inst)
  }
  set unit [unit_of $local($inst)]
  set forward($inst) $unit
  if {$unit ne ""} {
    return $unit
  }
  set votes [dict create]
  foreach driver [driver_pins $inst] {
    foreach pin [net_pins [$driver net] $driver] {
      if {[$pin is_leaf] && [$pin is_load] && [info exists local([$pin instance])]} {
        set load_unit [forward_unit [$pin instance]]
        if {$load_unit ne ""} {
          dict incr votes $load_unit
        }
      }
    }
  }
  set forward($inst) [majority $votes]
  return $forward($inst)
}

proc backward_unit {inst} {
  global backward
  if {[info exists backward($inst)]} {
    return $backward($inst)
  }
  set unit [forward_unit $inst]
  set backward($inst) $unit
  if {$unit ne ""} {
    return $unit
  }
  set votes [dict create]
  foreach load [load_pins $inst] {
    foreach pin [net_pins [$load net] $load] {
      if {[$pin is_leaf] && [$pin is_driver] && [info exists local([$pin instance])]} {
        set driver_unit [backward_unit [$pin instance]]
        if {$driver_unit ne ""} {
          dict incr votes $driver_unit
        }
      }
    }
  }
  set backward($inst) [majority $votes]
  return $backward($inst)
}

proc majority {votes} {
  set best ""
  set most 0
  dict for {unit count} $votes {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# Units are found on u_head0 and the top, and the other heads take them by name
foreach level {top u_head0} {
  foreach inst [dict get $cells $level] {
    set unit [backward_unit $inst]
    if {$unit eq ""} {
      set unit (ports)
    }
    set unit_by_name($block_of($inst),$local($inst)) $unit
  }
}
foreach level $levels {
  foreach inst [dict get $cells $level] {
    set unit_of_cell($inst) $unit_by_name($block_of($inst),$local($inst))
  }
}

# ============================================================================
# Clock tree walk
# ============================================================================

# Each clock cell takes the clock that reaches it, its nearest gate upstream
# and, in a head, whether it lies behind the head's root gate. The walk goes
# down from the clock ports and into the heads through their clock pins.
set root_gate u_aon.u_root_gate.u_icg
foreach head [lrange $levels 1 end] {
  if {[llength [get_cells -quiet $head/$root_gate]] != 1} {
    error "$run: no root gate $head/$root_gate"
  }
}

# Sum into an array
proc add {name key value} {
  upvar $name table
  if {![info exists table($key)]} {
    set table($key) 0
  }
  set table($key) [expr {$table($key) + $value}]
}

# Free-running cells have no gate upstream. A head's clock cells lie ahead
# of its root gate, the root gate itself included, or behind it.
proc clock_part {level gate behind} {
  if {$level eq "top"} {
    return [expr {$gate eq "" ? "free" : "gated"}]
  }
  if {$behind} {
    return behind
  }
  return [expr {$gate eq "" ? "ahead" : "ahead-gated"}]
}

foreach clock {clk ring_clk} {
  set stack [list [list [get_nets $clock] "" 0]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net gate behind
    set stack [lrange $stack 0 end-1]
    foreach pin [net_pins $net] {
      if {[$pin is_hierarchical]} {
        set inner [[$pin term] net]
        if {[sta::pin_direction $pin] eq "input" && $inner ne "NULL"} {
          lappend stack [list $inner $gate $behind]
        }
        continue
      }
      set inst [$pin instance]
      if {![$pin is_load] || ![info exists clock_cell($inst)]} {
        continue
      }
      if {!$clock_cell($inst)} {
        set level $level_of($inst)
        set part [clock_part $level $gate $behind]
        set unit [expr {$gate eq "" ? "-" : $unit_of_cell($gate)}]
        set kind [expr {[string match fake* $ref($inst)] ? "macro" : "logic"}]
        add sinks $level,$clock,$part 1
        add driven [list $level clock $clock $part $unit] 1
        if {$part in {free ahead}} {
          add free [list $level $kind - - $unit_of_cell($inst)] 1
        }
        continue
      }
      if {[info exists clock_of($inst)]} {
        continue
      }
      set clock_of($inst) $clock
      set part_of($inst) [clock_part $level_of($inst) $gate $behind]
      set gate_of($inst) $gate
      set next_gate $gate
      set next_behind $behind
      if {[string match ICG* $ref($inst)]} {
        set next_gate $inst
        if {$local($inst) eq $root_gate} {
          set next_behind 1
        }
      }
      foreach driver [driver_pins $inst] {
        lappend stack [list [$driver net] $next_gate $next_behind]
      }
    }
  }
}

# ============================================================================
# Power by group
# ============================================================================

# A group is one unit's logic, one unit's macros, or the clock cells of one
# clock, one side of the root gate and one nearest gate, named by its unit.
set scene [sta::cmd_scene]
set groups [dict create]
set inserted [dict create]
set clock_rows {}
foreach level $levels {
  foreach inst [dict get $cells $level] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {[string match fake* $ref($inst)]} {
      set key [list $level macro - - $unit_of_cell($inst)]
    } elseif {$clock_cell($inst)} {
      set gate ""
      if {[info exists clock_of($inst)]} {
        set clock $clock_of($inst)
        set side $part_of($inst)
        set gate $gate_of($inst)
        set unit [expr {$gate eq "" ? "-" : $unit_of_cell($gate)}]
      } else {
        lassign {unreached - -} clock side unit
      }
      set key [list $level clock $clock $side $unit]
      lappend clock_rows [list $level $local($inst) $ref($inst) $clock $side \
                            [expr {$gate eq "" ? "-" : $local($gate)}] [expr {$total * 1e3}]]
    } else {
      set key [list $level logic - - $unit_of_cell($inst)]
    }
    set row [expr {[dict exists $groups $key] ? [dict get $groups $key] : {0 0 0 0 0}}]
    lassign $row count sum_internal sum_switching sum_leakage sum_total
    dict set groups $key [list [incr count] [expr {$sum_internal + $internal}] \
                            [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] \
                            [expr {$sum_total + $total}]]

    if {!$clock_cell($inst) && [regexp {^(hold|place|wire|load_slew|rebuffer)[0-9]+$} $local($inst) -> kind]} {
      set key [list $level $kind]
      set row [expr {[dict exists $inserted $key] ? [dict get $inserted $key] : {0 0}}]
      dict set inserted $key [list [expr {[lindex $row 0] + 1}] [expr {[lindex $row 1] + $total}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Cross-check against report_power
# ----------------------------------------------------------------------------

set sum_all 0
set sum_macro 0
set sum_clock 0
dict for {key row} $groups {
  set mw [expr {[lindex $row 4] * 1e3}]
  set sum_all [expr {$sum_all + $mw}]
  switch [lindex $key 1] {
    macro { set sum_macro [expr {$sum_macro + $mw}] }
    clock { set sum_clock [expr {$sum_clock + $mw}] }
  }
}
set reported [dict get $report_groups Total]
set deviation [expr {100.0 * ($sum_all - $reported) / $reported}]
set cell_power [expr {$sum_all - $sum_macro}]

# ----------------------------------------------------------------------------
# Group table
# ----------------------------------------------------------------------------

set rows {}
dict for {key row} $groups {
  lappend rows [concat $key $row]
}
set rows [lsort -real -decreasing -index 9 $rows]

# Clock pins are those that a clock group drives, and for logic and macros
# those of the unit on a free-running clock
set stream [open $out/$run.breakdown.tsv w]
puts $stream [join {level kind clock position unit cells internal_mw switching_mw leakage_mw total_mw
                    share_of_cells_pct clock_pins} \t]
foreach row $rows {
  lassign $row level kind clock side unit count internal switching leakage total
  set key [lrange $row 0 4]
  set share [expr {$kind eq "macro" ? "-" : [format %.3f [expr {100e3 * $total / $cell_power}]]}]
  if {$kind eq "clock"} {
    set pins [expr {[info exists driven($key)] ? $driven($key) : 0}]
  } else {
    set pins [expr {[info exists free($key)] ? $free($key) : 0}]
  }
  puts $stream [join [list $level $kind $clock $side $unit $count \
                        [format %.6f [expr {$internal * 1e3}]] [format %.6f [expr {$switching * 1e3}]] \
                        [format %.6f [expr {$leakage * 1e3}]] [format %.6f [expr {$total * 1e3}]] $share $pins] \t]
}
close $stream

set stream [open $out/$run.clock_cells.tsv w]
puts $stream [join {level cell type clock position gate total_mw} \t]
foreach row [lsort -real -decreasing -index 6 $clock_rows] {
  puts $stream [join [lreplace $row 6 6 [format %.5f [lindex $row 6]]] \t]
}
close $stream

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

foreach row $rows {
  lassign $row level kind clock side unit count internal switching leakage total
  add by_kind $level,$kind [expr {$total * 1e3}]
  if {$kind eq "clock"} {
    add clock_count $level,$clock,$side $count
    add clock_power $level,$clock,$side [expr {$total * 1e3}]
  }
}

set stream [open $out/$run.breakdown.txt w]
puts $stream "$run: report_power total [format %.3f $reported] mW, groups add up to [format %.3f $sum_all] mW\
              ([format %+.3f $deviation]%)"
puts $stream "$run: cells [format %.3f $cell_power] mW, macros [format %.3f $sum_macro] mW,\
              clock cells [format %.3f $sum_clock] mW (report_power Clock group\
              [format %.3f [dict get $report_groups Clock]] mW)"
puts $stream ""
puts $stream "Power by level"
puts $stream [format "%-8s%10s%10s%10s" Level "Logic mW" "Clock mW" "Macro mW"]
foreach level $levels {
  set line [format %-8s $level]
  foreach kind {logic clock macro} {
    append line [format %10.3f [expr {[info exists by_kind($level,$kind)] ? $by_kind($level,$kind) : 0}]]
  }
  puts $stream $line
}

puts $stream ""
puts $stream "Clock cells and the clock pins they drive"
puts $stream [format "%-8s %-9s %-12s %8s %9s  %6s" Level Clock Position Cells mW Pins]
foreach level $levels {
  foreach clock {clk ring_clk unreached} {
    foreach part {free gated ahead ahead-gated behind -} {
      if {[info exists clock_count($level,$clock,$part)]} {
        set pins [expr {[info exists sinks($level,$clock,$part)] ? $sinks($level,$clock,$part) : 0}]
        puts $stream [format "%-8s %-9s %-12s %8d %9.3f  %6d" $level $clock $part \
                        $clock_count($level,$clock,$part) $clock_power($level,$clock,$part) $pins]
      }
    }
  }
}

puts $stream ""
puts $stream "Buffers of placement, repair and hold fixing"
puts $stream [format "%-8s %-14s %6s %9s" Level Buffers Cells mW]
foreach key [lsort [dict keys $inserted]] {
  lassign [dict get $inserted $key] count total
  puts $stream [format "%-8s %-14s %6d %9.3f" {*}$key $count [expr {$total * 1e3}]]
}

puts $stream ""
puts $stream "Largest groups of cell power"
puts $stream [format "%-8s %-6s %-9s %-12s %-28s %8s %7s" Level Kind Clock Position Unit mW Share]
set rank 0
foreach row $rows {
  lassign $row level kind clock side unit count internal switching leakage total
  if {$kind eq "macro"} {
    continue
  }
  puts $stream [format "%-8s %-6s %-9s %-12s %-28s %8.3f %6.2f%%" $level $kind $clock $side $unit \
                  [expr {$total * 1e3}] [expr {100e3 * $total / $cell_power}]]
  if {[incr rank] == 15} {
    break
  }
}
close $stream

if {abs($deviation) > 1.0} {
  error "$run: groups add up to [format %.3f $sum_all] mW against [format %.3f $reported] mW of report_power"
}
puts "$run: [format %.3f $sum_all] of [format %.3f $reported] mW in groups, cells [format %.3f $cell_power] mW"
