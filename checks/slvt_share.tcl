# ============================================================================
# slvt_share.tcl : share of SLVT cells at one level
# ============================================================================

# Taps, fillers and decaps are left out of the count, because they carry no
# logic and their number follows the outline rather than the design.
set slvt_max 32.0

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
puts "slvt: $level, $input"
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

# ============================================================================
# Count
# ============================================================================

set flavours [dict create L 0 R 0 SL 0 other 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
      [string match "ENDCAP*" [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}
if {$cells == 0} {
  error "no standard cells in $input"
}

dict for {flavour count} $flavours {
  puts [format "  %-6s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
set verdict [expr {$share <= $slvt_max ? "PASS" : "FAIL"}]
puts [format "SLVT %s %.1f %% (%d of %d standard cells, at most %.1f %%)" \
  $verdict $share [dict get $flavours SL] $cells $slvt_max]
if {$verdict ne "PASS"} {
  exit 1
}

} message]} {
  puts "SLVT FAIL error: $message"
  exit 1
}
