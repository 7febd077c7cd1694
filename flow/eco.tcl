# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source flow/common.tcl
source flow/pnr.tcl

# Extraction rewrites the routed wires in the database and drops their
# patches, so every round after the first reads the saved database and its
# SPEF in a session of its own.
set round 1
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
}
set input [expr {$round == 1 ? "5_2_route" : "5_3_eco"}]
load_design $input
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {WC BC} {
  read_spef -corner $corner $build_dir/$input.spef
}

source flow/$level/eco.tcl

# Ports that switch and meet logic with no buffer or inverter between: an
# input whose net reaches another cell, or an output whose driver is another
# cell and also drives other pins, or is a hardened block. Scan stitching
# after placement ties chain ends straight to the scan outputs, and the
# reset inputs reach their first synchronizer stages directly. At the top a
# head's scan output drove the long wire to its port unbuffered (1.6 ns of
# slew), since the head's model sets no limit. Inputs held by case analysis
# are left.
proc is_buffer {iterm} {
  return [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
}

proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set logic 0
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
        if {![is_buffer $iterm]} {
          incr logic
        }
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]]
      if {$logic > 0 && $value eq "X"} {
        lappend ports $bterm
      }
    } elseif {$driver ne "" && ![is_buffer $driver] &&
              ($loads > 0 || [[[$driver getInst] getMaster] isBlock])} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc eco_needed {} {
  global eco_hold_margin
  set setup [worst_setup_slack]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set ports [llength [unbuffered_ports]]
  puts [format "eco: setup %.1f ps hold %.1f ps slew violations %d unbuffered ports %d" \
    $setup $hold $slews $ports]
  set level 0
  if {[llength [info procs level_eco_needed]]} {
    set level [level_eco_needed]
  }
  return [expr {$setup < 0 || $hold < $eco_hold_margin || $slews > 0 || $ports > 0 || $level}]
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {![eco_needed]} {
  puts "eco: nothing to repair, the routed database is kept"
  report_stage 5_3_eco
  if {$round == 1} {
    save_stage 5_3_eco
    file copy -force $build_dir/5_2_route.spef $build_dir/5_3_eco.spef
  }
  exit
}

# A round edits the routed database, legalizes the new and resized cells,
# routes their nets and those of their neighbours again, and extracts.
# Rerouting around the top's first round took up to 20 ps of hold from 35
# endpoints (run 06e), so a level can allow further rounds (eco_rounds), each
# only while a repair is still due.
if {![info exists eco_rounds]} {
  set eco_rounds 1
}
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 0
}

# The resizer leaves clock nets alone, and the tree stage judges their wires
# on placement estimates. Routed, a head feed of the top's tree drove 232 um
# of wire to the next buffer at 343.5 ps of slew against 320 ps (run 09j, third
# ECO round), and each round reported it without mending it. A clock net with
# one load, driven by a buffer, whose slew at that load is over
# clock_wire_slew gets a buffer of the driver's master at the middle of the
# wire. It comes after the level's steps on its heads' clock pins, which time
# on the extracted wires: the new nets have none until the round is routed,
# and with them ideal a head's ring clock pin read 107 ps early. The next
# round balances the head again.
if {![info exists clock_wire_slew]} {
  set clock_wire_slew 250.0
}

proc repair_clock_wires {} {
  global clock_wire_slew
  set block [ord::get_db_block]
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] != 1 ||
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set load [lindex $loads 0]
    set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
    if {$slew > $clock_wire_slew} {
      lappend wires [list $net $driver $load $slew]
    }
  }
  foreach wire $wires {
    lassign $wire net driver load slew
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    set location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
                       [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    set master [[[$driver getInst] getMaster] getName]
    buffer_ahead $net [list $load] $location $master clock_wire
    puts [format "eco: %s, %.1f ps of slew at %s, %s at the middle of its wire" [$net getName] \
      $slew [[$load getInst] getName] $master]
  }
  puts "eco: [llength $wires] clock wires given a buffer"
}

# A leaf net of the tree can reach flip-flops far from its buffer, since the
# tree stage clusters sinks on placement estimates. Routed, a leaf of the
# head drove four flip-flops 95 um away at 65.2 ps of clock slew against the
# 60 ps limit at TT (run 11). Flip-flop clock pins whose slew is over
# clock_pin_slew at the slow corner get a buffer of the driver's master at
# their centroid, which then drives them. A level sets the limit, and the
# slow corner reads about a tenth more slew than TT.
proc repair_clock_pins {} {
  global clock_pin_slew
  if {![info exists clock_pin_slew]} {
    return
  }
  set block [ord::get_db_block]
  set repairs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] ||
          [regexp {^(ICG|BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $clock_pin_slew} {
        lappend far $iterm
      }
    }
    if {$driver ne "" && [llength $far] > 0 &&
        [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend repairs [list $net $driver $far]
    }
  }
  foreach repair $repairs {
    lassign $repair net driver far
    set x 0
    set y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    set count [llength $far]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] \
                       [ord::dbu_to_microns [expr {$y / $count}]]]
    set master [[[$driver getInst] getMaster] getName]
    buffer_ahead $net $far $location $master clock_pin
    puts [format "eco: %s, %d clock pins over %.1f ps, %s at their centroid" [$net getName] \
      $count $clock_pin_slew $master]
  }
  puts "eco: [llength $repairs] clock nets given a buffer for their far pins"
}

# The tree stage can also leave a clock gate's output driving loads far away:
# in run 11 an ingress gate's ICGx1 drove 28 fF over 140 um at 495 ps of slew
# against 320 ps. A clock net driven by a gate whose worst load is over
# clock_wire_slew gets a BUFx12 beside the gate, which then drives every load.
proc repair_gate_outputs {} {
  global clock_wire_slew
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] &&
        $worst > $clock_wire_slew} {
      lappend nets [list $net $driver $loads $worst]
    }
  }
  foreach entry $nets {
    lassign $entry net driver loads worst
    lassign [[$driver getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    buffer_ahead $net $loads $location BUFx12_ASAP7_75t_L gate_output
    puts [format "eco: %s, %.1f ps of slew behind %s, BUFx12 beside it" [$net getName] $worst \
      [[$driver getInst] getName]]
  }
  puts "eco: [llength $nets] clock gate outputs given a buffer"
}

proc eco_round {round} {
  global build_dir eco_setup_margin eco_hold_margin eco_slew_margin
  set before [cell_snapshot]

  # Port buffers and level edits by hand come ahead of the repairs, which then
  # time them. The resizer's insert_buffer needs the names given, or it crashes
  # naming them.
  global_route -start_incremental
  set index 0
  foreach bterm [unbuffered_ports] {
    set net [$bterm getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$index -net_name port_net_$index
    incr index
  }
  puts "eco: $index ports buffered"
  if {[llength [info procs eco_edits]]} {
    eco_edits
  }
  repair_clock_wires
  repair_gate_outputs
  repair_clock_pins
  # A level may repair its test nets too (eco_test_nets). Scan enable and test
  # mode are held by case analysis in the functional constraints, so the
  # resizer leaves their nets alone, although sign-off reads their slew.
  global eco_test_nets
  if {[info exists eco_test_nets] && $eco_test_nets} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  if {$eco_slew_margin > 0} {
    repair_design -slew_margin $eco_slew_margin
  } else {
    repair_design
  }
  if {[info exists eco_test_nets] && $eco_test_nets} {
    read_constraints
    set_propagated_clock [all_clocks]
  }

  # Buffer removal crashed here on a routed head (in stitchTrees), so it is skipped.
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
  set ::routed_parasitics 1
  repair_hold $eco_hold_margin 5

  # Only new and resized cells move in legalization. The others are locked
  # around it, since the router would otherwise reroute their neighbours too.
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved are routed again. The database drops the
  # wires of nets whose connections changed, and those of moved cells go here.
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  # The router stopped on a pin without an access point (DRT-1231) beside the
  # new cells of the top's ECO, on a net that the ECO left alone. The nets of
  # every cell within 2 um of a new or resized cell are routed again as well.
  set margin [ord::microns_to_dbu 2.0]
  set tile   [ord::microns_to_dbu 10.0]
  set tiles  [dict create]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set box [$other getBBox]
    dict lappend tiles "[expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]" \
      [list $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst $changed {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $margin}]
    set yl [expr {[$box yMin] - $margin}]
    set xh [expr {[$box xMax] + $margin}]
    set yh [expr {[$box yMax] + $margin}]
    for {set tx [expr {$xl / $tile - 1}]} {$tx <= $xh / $tile} {incr tx} {
      for {set ty [expr {$yl / $tile - 1}]} {$ty <= $yh / $tile} {incr ty} {
        if {![dict exists $tiles "$tx $ty"]} {
          continue
        }
        foreach entry [dict get $tiles "$tx $ty"] {
          lassign $entry other oxl oyl oxh oyh
          if {$oxl > $xh || $oxh < $xl || $oyl > $yh || $oyh < $yl} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set rerouted [$net getName] $net
            }
          }
        }
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] new or resized cells, [dict size $rerouted] nets rerouted"

  global_route -end_incremental
  global_connect

  # Should the router still stop there, every signal wire is removed and the
  # level is routed again on its global routes.
  if {[catch {detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1} message]} {
    puts "eco: detailed route stopped ($message), every signal net is routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
  }
}

puts "eco: round $round"
eco_round $round
save_stage 5_3_eco
extract_routed $build_dir/5_3_eco.spef
set due [eco_needed]
report_stage 5_3_eco
report_clocks 5_3_eco

if {$due && $round < $eco_rounds} {
  set ::env(ECO_ROUND) [expr {$round + 1}]
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco.tcl >@ stdout 2>@ stderr
}
