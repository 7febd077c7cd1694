# ============================================================================
# eco.tcl : amalfi_dcx routed ECO settings
# ============================================================================

set eco_setup_margin 5
set eco_hold_margin  5
set eco_slew_margin  5
set eco_rounds       4

# Flip-flop clock pins over this slew at the slow corner get a buffer at
# their centroid. A leaf of the top's tree drove the ring node's clk-side
# flip-flops 35 um away at 60.9 ps against 60 ps at TT, 63.9 ps at the slow
# corner (run 12), where the top reads about 5% more than at TT.
set clock_pin_slew   62.0

# The test enable reaches every clock gate's SE pin. With the arbiter's plane
# gates its last net had 35 of them over about 160 um, and two read 327.6 ps
# of slew against 320 ps at the slow corner (trial 08b), since the resizer
# leaves nets held by case analysis alone. The routed repair lifts the case
# analysis on the test inputs.
set eco_test_nets 1

# ----------------------------------------------------------------------------
# Head clock pins
# ----------------------------------------------------------------------------

# The tree stage balances the heads' clock pins on placement estimates. After
# routing, head 3's registers saw the clock 21 ps before the top's mean (flat
# timing of run 05c). A head pin still more than the tolerance early on the
# extracted parasitics gets the buffer ahead of it that brings it nearest the
# mean. A BUFx2 there adds about 17 to 39 ps, more than the tolerance, so each
# candidate is tried and timed. Late pins are met below.
set head_tolerance 8.0

# A trial's connections are undone exactly, but the moved pins lose their
# extracted parasitics: undoing one trial on the ring clock's root moved its
# mean by 5.4 ps. The extraction is read again after each set of trials.
proc reread_parasitics {} {
  global build_dir input
  foreach corner {WC BC} {
    read_spef -corner $corner $build_dir/$input.spef
  }
}

proc head_insertion {clock} {
  global head_views
  set channel [open $head_views/dcx_head_WC.clock]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    lassign $line name insertion
    if {$name eq $clock} {
      return $insertion
    }
  }
  error "no insertion delay of $clock in $head_views/dcx_head_WC.clock"
}

proc head_pin_offset {iterm} {
  set clock [[$iterm getMTerm] getName]
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/$clock]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set arrival [sta::time_sta_ui [dict get $times $clock WC]]
  return [expr {$arrival + [head_insertion $clock] - [mean_clock_arrival $clock WC]}]
}

# Each head clock pin's offset from the top's mean, as {iterm offset} pairs
proc head_clock_offsets {} {
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dcx_head"} {
      continue
    }
    foreach clock {clk ring_clk} {
      set iterm [$inst findITerm $clock]
      set offset [head_pin_offset $iterm]
      puts [format "eco: %s/%s %.1f ps from the top's mean (WC)" [$inst getName] $clock $offset]
      lappend offsets [list $iterm $offset]
    }
  }
  return $offsets
}

proc level_eco_needed {} {
  global head_tolerance head_late_limit
  set needed 0
  foreach entry [head_clock_offsets] {
    lassign $entry iterm offset
    if {$offset < -$head_tolerance || $offset > $head_late_limit} {
      set needed 1
    } elseif {$offset > $head_tolerance} {
      puts [format "eco: %s/%s is %.1f ps late, within the %.0f ps that the top's tree is left for" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $offset $head_late_limit]
    }
  }
  foreach miss [gate_enable_misses] {
    if {[gate_clock_steps {*}$miss] > 0} {
      set needed 1
    }
  }
  return $needed
}

# ----------------------------------------------------------------------------
# Late heads
# ----------------------------------------------------------------------------

# The ring clock's tree is short, and after routing its head pins ended up to
# 66 ps after the top's mean while the tree stage had left them within 11 ps
# on its estimate (run 08c). Head 1's ring registers then saw the clock 89.5
# ps late in flat timing, and the ring data from the node ahead of it missed
# hold inside it by 10.1 ps, which the top's own timing on the head's views
# did not show. A head pin later than head_late_limit delays the top's own
# tree of that clock: the one buffer ahead of the tree's loads on the root net
# that brings the latest head nearest the mean is kept, up to three a round,
# and the heads that are then early get their steps as before.
set head_late_limit 20.0

proc top_tree_loads {root} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![string match head_feed* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc latest_head {clock} {
  set latest -1e6
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dcx_head"} {
      set latest [expr {max($latest, [head_pin_offset [$inst findITerm $clock]])}]
    }
  }
  return $latest
}

proc delay_top_tree {clock} {
  global head_late_limit
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  for {set step 0} {$step < 3} {incr step} {
    set late [latest_head $clock]
    if {$late <= $head_late_limit} {
      break
    }
    set loads [top_tree_loads $root]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set best ""
    set best_late $late
    foreach cell {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
      set buffer [buffer_ahead $root $loads $location $cell head_late_trial]
      set trial [latest_head $clock]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      if {abs($trial) < abs($best_late)} {
        set best $cell
        set best_late $trial
      }
    }
    reread_parasitics
    if {$best eq ""} {
      break
    }
    buffer_ahead $root $loads $location $best top_clock_delay
    puts [format "eco: %s latest head %.1f ps late, %s ahead of the top's tree, then %.1f ps" \
      $clock $late $best $best_late]
  }
}

# ----------------------------------------------------------------------------
# Late gate clocks
# ----------------------------------------------------------------------------

# The enables of the top's plane-size write gates come from the heads'
# sl_live outputs through about 500 ps of logic and missed setup by up to
# 80 ps after the top's first route (run 06). Such a gate's clock pin gets
# BUFx4 steps of about 30 ps ahead of it, as many as the miss and 30 ps more
# need and the setup of its registers' own paths allows. Flat timing read
# these paths 15 ps worse than the top's own sign-off (run 06e).
proc gate_registers {net {depth 0}} {
  set registers {}
  if {$net eq "NULL" || $depth > 8} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop [$inst getMaster]]} {
      lappend registers $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend registers {*}[gate_registers [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $registers
}

# Flat timing read a size gate's enable 15.2 ps worse than the top's own
# timing (trial 08b: -9.1 against +6.1 ps), so an enable with less than
# gate_enable_margin of setup is taken as a miss.
set gate_enable_margin 20.0

proc gate_enable_misses {} {
  global gate_enable_margin
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $gate_enable_margin] {
    set pin [$path_end pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [catch {$iterm getInst} gate] ||
        ![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "ENA"} {
      continue
    }
    lappend misses [list $gate [sta::time_sta_ui [$path_end slack]]]
  }
  return $misses
}

set gate_clock_step 30.0

# Steps of the gate's clock that its miss needs and its registers allow
proc gate_clock_steps {gate slack} {
  global gate_clock_step
  set spare 1e6
  foreach register [gate_registers [[$gate findITerm GCLK] getNet]] {
    foreach path_end [find_timing_paths -from [get_pins [$register getName]/CLK] -path_delay max] {
      set spare [expr {min($spare, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  set steps [expr {min(4, int(ceil((30.0 - $slack) / $gate_clock_step)),
                       int(floor(($spare - 20.0) / ($gate_clock_step + 10.0))))}]
  set steps [expr {max(0, $steps)}]
  puts [format "eco: %s enable %.1f ps, its registers' paths %.1f ps, %d clock steps" \
    [$gate getName] $slack $spare $steps]
  return $steps
}

proc late_gate_clocks {} {
  set gates 0
  foreach miss [gate_enable_misses] {
    lassign $miss gate slack
    set steps [gate_clock_steps $gate $slack]
    if {$steps < 1} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $steps} {incr index} {
      buffer_ahead [$clock_pin getNet] [list $clock_pin] $location BUFx4_ASAP7_75t_L gate_clock_step
    }
    incr gates
  }
  puts "eco: $gates clock gates given a later clock"
}

# ----------------------------------------------------------------------------
# Long output wires
# ----------------------------------------------------------------------------

# Each scan output is driven by a repeater north of the heads and runs down
# the west channel to its pin at the south-west corner, 190 to 250 um. The
# resizer left scan_out[2] at 361 ps against 320 ps with the port's 10 fF, in
# four rounds. An output more than 100 um from its driver gets a BUFx4 every
# 80 um along its path, first west or east to the pin's column, then down it.
proc port_repeaters {} {
  set block   [ord::get_db_block]
  set spacing [ord::microns_to_dbu 80.0]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set across [expr {abs($pin_x - $driver_x)}]
    set length [expr {$across + abs($pin_y - $driver_y)}]
    if {$length < [ord::microns_to_dbu 100.0]} {
      continue
    }
    set count [expr {int(ceil(double($length) / $spacing)) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
      set along [expr {$length * $index / ($count + 1)}]
      if {$along <= $across} {
        set x [expr {$driver_x + ($pin_x > $driver_x ? $along : -$along)}]
        set y $driver_y
      } else {
        set x $pin_x
        set y [expr {$driver_y + ($pin_y > $driver_y ? 1 : -1) * ($along - $across)}]
      }
      set name [incr ::port_repeater_count]
      while {[$block findInst port_repeater_$name] ne "NULL"} {
        set name [incr ::port_repeater_count]
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_repeater_$name -net_name port_repeater_net_$name
      incr added
    }
    puts [format "eco: %s %.0f um from its driver, %d repeaters" [$bterm getName] \
      [ord::dbu_to_microns $length] $count]
  }
  puts "eco: $added output repeaters"
}

# The head clock steps come first, since a later head clock delays the
# sl_live outputs that feed the size gates. Taken after the gate steps in
# run 06e, they left those gates 11.3 ps short.
proc eco_edits {} {
  global head_tolerance
  port_repeaters
  foreach clock {clk ring_clk} {
    delay_top_tree $clock
  }
  # An early head pin gets up to three steps a round, each the one cell that
  # brings it nearest the mean: with one a round, ring pins 71 and 76 ps early
  # were still 47 ps early after four rounds (trial 08b).
  foreach entry [head_clock_offsets] {
    lassign $entry iterm offset
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set step 0} {$step < 3 && $offset < -$head_tolerance} {incr step} {
      set best ""
      set best_offset $offset
      foreach cell {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
                    BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
        set input [$iterm getNet]
        set buffer [buffer_ahead $input [list $iterm] $location $cell head_clock_trial]
        set trial [head_pin_offset $iterm]
        set output [[$buffer findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        if {abs($trial) < abs($best_offset)} {
          set best $cell
          set best_offset $trial
        }
      }
      reread_parasitics
      if {$best ne ""} {
        buffer_ahead [$iterm getNet] [list $iterm] $location $best head_clock_step
      }
      puts [format "eco: %s/%s %.1f ps, %s ahead of it, then %.1f ps" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $offset [expr {$best eq "" ? "nothing" : $best}] $best_offset]
      if {$best eq ""} {
        break
      }
      set offset $best_offset
    }
  }
  late_gate_clocks
}
