# ============================================================================
# checks.tcl : macro, supply and constraint checks of a stage
# ============================================================================

# Every macro lies inside the core on the manufacturing grid, is fixed, and
# overlaps no other macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name xl yl xh yh
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach fault $faults {
    puts "check: macro: $fault"
  }
  return [llength $faults]
}

# Every supply pin of every instance is on a supply net, and each supply net
# passes the grid check. Cells that are not yet legal are left to the logical
# check, since only fixed instances sit on the rails before detailed placement.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "check: supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  # A level fed from bumps rather than supply pins has no terminals
  foreach net {VDD VSS} {
    set options {-floorplanning}
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
      lappend options -dont_require_terminals
    }
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      puts "check: supply: $net grid: $message"
      incr open
    }
  }
  return $open
}

# Endpoints that no constraint reaches. The timer also lists endpoints that
# only a set_max_delay bounds (the reset pins' synchronizers), which count as
# constrained here, as in sign-off.
proc check_unconstrained {} {
  tee -variable text -quiet { check_setup -verbose -unconstrained_endpoints }
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    set bounded 0
    foreach path_end [find_timing_paths -to $pins -path_delay max] {
      if {[$path_end is_path_delay]} {
        set bounded 1
      }
    }
    if {!$bounded} {
      puts "check: unconstrained endpoint $name"
      incr count
    }
  }
  return $count
}
