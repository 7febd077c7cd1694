# ============================================================================
# clock.tcl : amalfi_dcx clock tree settings and head clock pins
# ============================================================================

# Ingress buffer clock pins, hung on the register tree after it is built
set macro_clock_pins {fakeregfile_64x64 {wclk rclk}}

set cts_options {
  -root_buf BUFx12_ASAP7_75t_L
  -buf_list BUFx12_ASAP7_75t_L
  -sink_clustering_enable
  -apply_ndr none
}

# Hold buffers allowed, as a share of the instances. The eight register
# files need 50 ps of hold on every data, mask, address and enable input at
# every corner, and the first tree used up 20% (5,073 buffers, RSZ-0060).
set hold_buffer_percent 35

# The top's gates keep their delay chains ahead of them. The enables of its
# register-write gates come from head outputs through about 500 ps of logic,
# and those of its plane gates from the display pipe's ports. With their
# chains behind them, their clock pins came 300 ps earlier, and setup into
# them missed by up to 321 ps (run 06, first tree stage). Checked on the
# tree stage's estimate, which times ports before the tree, three gates still
# moved and missed by up to 143 ps after the first route (second tree stage).
set move_gate_delay 0

# The kept chains run whenever the clock does. Their 60 BUFx12 took 0.53 mW in
# every workload, over a third of the top's cell power when idle (run 07e), so
# their inner links are made BUFx4.
set resize_chain_links 1

# With BUFx4 links the kept chains still took 0.44 mW in every workload, and
# partial load read 35.51% against 35% (trial 08b). Their links are made of
# the kit's delay cells, and the chain stages that drive only a few nearby
# gates become BUFx4. Each cell with its delay at the slow corner (a chain of
# its own kind, in ps) and its power at the typical corner (uW at 1 GHz). The
# BUFx4 serves a link that no delay cell matches (a lone link of 29 ps, which
# an HB1xp67 in its place left 13.5 ps late); the last cell may be used up to
# twelve times, the others twice.
set chain_delay_cells {
  {BUFx4_ASAP7_75t_L 28.9 2.36}
  {HB1xp67_ASAP7_75t_L 20.8 0.63}
  {HB2xp67_ASAP7_75t_L 37.6 0.77}
  {HB3xp67_ASAP7_75t_L 56.4 0.89}
  {HB4xp67_ASAP7_75t_L 77.1 1.01}
}
set resize_chain_ends 1

# Free-running branches that the balancing finds early get a delay cell ahead
# of them rather than a BUFx4 (62 BUFx4 on the trial tree stage of run 09),
# and the buffers that take over half of a wide leaf are BUFx6f rather than
# the leaf's BUFx12: a half spans at most 60 um and holds a few flops.
set balance_tune_master HB1xp67_ASAP7_75t_L
set leaf_split_master   BUFx6f_ASAP7_75t_L

# The register files' clock pins are placed 40 ps before the registers' mean
# at the slow corner (about 25 ps at the fast one), so that most of their 50 ps
# input hold comes from the clock rather than from 5,999 hold buffers (run
# 05c). Their inputs lose as much setup, and their read data gains it.
set macro_clock_early 40.0

# ----------------------------------------------------------------------------
# Head clock pins
# ----------------------------------------------------------------------------

# Each head's registers must see the clock when the top's do, so its clock pin
# is reached early by the head's own insertion delay, as measured on the
# routed head. The pins are off the tree while it is built, and then hang on
# the clock's root net, whose long wires to the heads get repeaters. A head
# that is still early gets buffers ahead of its pin, and heads that are late
# are met by delaying the top's own tree behind buffers at its root.
set head_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dcx_head"} {
    continue
  }
  foreach pin_name {clk ring_clk} {
    set iterm [$inst findITerm $pin_name]
    lappend head_pins $iterm
    $iterm disconnect
  }
}

proc head_insertion {clock corner} {
  global head_views
  set channel [open $head_views/dcx_head_$corner.clock]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    lassign $line name insertion
    if {$name eq $clock} {
      return $insertion
    }
  }
  error "no insertion delay of $clock in $head_views/dcx_head_$corner.clock"
}

# Each head pin's offset from the top's mean, as {iterm offset} pairs
proc head_offsets {} {
  global head_pins
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set offsets {}
  foreach iterm $head_pins {
    set clock [[$iterm getMTerm] getName]
    set pin [get_pins [[$iterm getInst] getName]/$clock]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [dict get $times $clock WC]]
    set mean [mean_clock_arrival $clock WC]
    lappend offsets [list $iterm [expr {$arrival + [head_insertion $clock WC] - $mean}]]
  }
  return $offsets
}

proc report_head_offsets {offsets} {
  foreach entry $offsets {
    lassign $entry iterm offset
    puts [format "clock: %s/%s %.1f ps from the top's mean (WC)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $offset]
  }
}

# Each head pin gets a BUFx12 of its own on the root net, beside the tree's
# root buffer, and repair_clock_nets puts repeaters on its long wire. A BUFx4
# adds about 25 ps at the slow corner.
proc attach_block_clocks {} {
  global head_pins
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  foreach iterm $head_pins {
    set root [[$block findBTerm [[$iterm getMTerm] getName]] getNet]
    set tree_load [lindex [top_tree_loads $root] 0]
    lassign [[$tree_load getInst] getLocation] x y
    set feed [buffer_ahead $root {} [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      BUFx12_ASAP7_75t_L head_feed]
    $iterm connect [[$feed findITerm Y] getNet]
  }
  estimate_parasitics -placement
  repair_clock_nets
  set step 25.0
  set tolerance 10.0

  # Late heads first, by the latest of each clock, then early ones
  for {set pass 0} {$pass < 6} {incr pass} {
    set offsets [head_offsets]
    report_head_offsets $offsets
    set late {}
    foreach entry $offsets {
      lassign $entry iterm offset
      set clock [[$iterm getMTerm] getName]
      if {$offset > $tolerance && (![dict exists $late $clock] || $offset > [dict get $late $clock])} {
        dict set late $clock $offset
      }
    }
    dict for {clock offset} $late {
      set root [[$block findBTerm $clock] getNet]
      for {set count 0} {$count < round($offset / $step)} {incr count} {
        set loads [top_tree_loads $root]
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        clock_buffer_ahead $root $loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
    if {[dict size $late]} {
      continue
    }

    set early 0
    foreach entry $offsets {
      lassign $entry iterm offset
      if {$offset < -$tolerance} {
        lassign [$iterm getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        for {set count 0} {$count < round(-$offset / $step)} {incr count} {
          clock_buffer_ahead [$iterm getNet] [list $iterm] $location
        }
        incr early
      }
    }
    if {$early == 0} {
      break
    }
  }
  report_head_offsets [head_offsets]
}

# The loads of a clock's root net that feed the top's own tree
proc top_tree_loads {root} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![string match head_feed* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
