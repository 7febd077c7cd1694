# ============================================================================
# cts.tcl : clock tree, timing repair and legalization
# ============================================================================

source flow/common.tcl
source flow/pnr.tcl

load_design 3_place

# Scan enable and test mode are held by case analysis in the functional
# constraints, so the earlier repairs left their nets unbuffered, and scan
# enable reaches every flop. They are buffered here with the case analysis
# lifted, since the shift mode switches them.
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers

# The kit's clock wire estimate is 51 ohm/um, close to M2. The tree is routed
# on M4 to M6, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which reaches them
# far earlier than the flops around them. Their clock pins are taken off before
# the tree is built and hung on the leaf net of the nearest flop of the same
# clock net afterwards.
proc park_macro_clocks {masters} {
  set parked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [dict keys $masters]} {
      continue
    }
    foreach pin_name [dict get $masters [$master getName]] {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      set flops {}
      foreach other [$net getITerms] {
        if {[is_flop [[$other getInst] getMaster]]} {
          lappend flops [$other getInst]
        }
      }
      if {![llength $flops]} {
        puts "clock: [$inst getName]/$pin_name stays on [$net getName], which has no flop"
        continue
      }
      $iterm disconnect
      lappend parked [list $iterm $flops]
    }
  }
  return $parked
}

proc hang_macro_clocks {parked} {
  foreach entry $parked {
    lassign $entry iterm flops
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    # Each pin gets a leaf buffer of its own beside it, fed from the net
    # ahead of the flop's leaf buffer. Hung on the flop's leaf net itself,
    # the two register-file pins slowed that leaf to 205 ps of slew.
    set net [[$best findITerm CLK] getNet]
    set parent [upstream_net $net]
    if {$parent ne ""} {
      set leaf_master [[driver_inst $net] getMaster]
      set buffer [buffer_ahead $parent {} [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        [$leaf_master getName] macro_clock]
      set net [[$buffer findITerm Y] getNet]
    }
    $iterm connect $net
    puts [format "clock: %s/%s on %s (%s, %.1f um)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [$best getName] \
      [ord::dbu_to_microns $best_distance]]
  }
}

source flow/$level/clock.tcl
set parked [park_macro_clocks $macro_clock_pins]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis {*}$cts_options
hang_macro_clocks $parked
repair_clock_nets

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------

# A top ring_clk leaf fed eight ring-node flops spread over 93 um straight
# from a tree buffer, and its far pins saw 77.4 ps of slew at the typical
# corner against 60 ps (run 05c). A leaf whose sinks span more than the limit
# (half perimeter) is cut in two along its longer side, and the half farther
# from the driver gets a buffer of its own, fed from the net ahead of the
# driver, so that both halves keep the same depth. Halves are cut again until
# none is wider than the limit: a single cut by distance from the driver left
# one half of a top leaf spread 145 um across the driver, with 83.8 ps of
# slew (run 08c).
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {![is_flop [[$iterm getInst] getMaster]]} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $sinks
}

proc sink_span {sinks index} {
  set values [lmap sink $sinks {lindex $sink $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc split_wide_leaves {limit} {
  set total 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [driver_inst $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set parent [upstream_net $net]
      if {$parent eq ""} {
        continue
      }
      # Flops only, besides the tree builder's dummy loads, which stay
      set sinks [leaf_sinks $net]
      if {[llength $sinks] < 2} {
        continue
      }
      set width  [sink_span $sinks 1]
      set height [sink_span $sinks 2]
      if {$width + $height <= $limit} {
        continue
      }
      set axis [expr {$width >= $height ? 1 : 2}]
      set sorted [lsort -real -index $axis $sinks]
      set middle [expr {[llength $sorted] / 2}]
      set low  [lrange $sorted 0 [expr {$middle - 1}]]
      set high [lrange $sorted $middle end]

      lassign [$driver getLocation] dx dy
      set driver_xy [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
      set halves {}
      foreach half [list $low $high] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 1}]] / [llength $half]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 2}]] / [llength $half]}]
        set distance [expr {abs($x - [lindex $driver_xy 0]) + abs($y - [lindex $driver_xy 1])}]
        lappend halves [list $half $x $y $distance]
      }
      lassign [lindex [lsort -real -index 3 $halves] end] far x y

      set master [[$driver getMaster] getName]
      if {[info exists ::leaf_split_master]} {
        set master $::leaf_split_master
      }
      set buffer [buffer_ahead $parent {} [list $x $y] $master leaf_split]
      set output [[$buffer findITerm Y] getNet]
      $output setSigType CLOCK
      foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr split
    }
    incr total $split
    if {$split == 0} {
      break
    }
  }
  puts "clock: $total leaves wider than $limit um split in $pass passes"
  if {$total} {
    estimate_parasitics -placement
    repair_clock_nets
  }
}
split_wide_leaves 60.0

# ----------------------------------------------------------------------------
# Delay behind the always-on gates
# ----------------------------------------------------------------------------

# The tree builder balances latency with chains of BUFx12 on the free-running
# clock, up to 19 deep ahead of the always-on gates and registers of a head.
# Those 109 buffers toggled while the head was off, 0.45 mW of the off head's
# 0.71 mW (run 05b). A free-running gate takes its clock from the top of its
# chain, and as many BUFx4 go behind it, where they stop with the gate. The
# gates below it keep their offsets, since all of them move together. A
# level can keep every chain (move_gate_delay 0) or those of gates whose
# enable would keep less setup than gate_enable_margin. A chain stage that
# still feeds a gate keeps its BUFx12, so that the tree builder's balance of
# those gates stands. The chain that is left, ahead of the ungated registers,
# is made of BUFx4 too. The branch balancing below takes up the difference.

# Whether a gate's output reaches other gates, through buffers and delay cells
proc gates_below {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {[regexp {^(BUF|HB)} [$master getName]] &&
        [gates_below [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# A net whose only loads are the tree builder's dummy loads
proc idle_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# Arrival at a pin at the slow corner, and the worst setup slack into a
# gate's enable
proc clock_pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set arrival 0.0
  dict for {clock corners} $times {
    if {[dict exists $corners WC]} {
      set arrival [sta::time_sta_ui [dict get $corners WC]]
    }
  }
  return $arrival
}

proc enable_setup_slack {gate} {
  set slack 1e6
  foreach path_end [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $slack
}

# Whether a chain's last stage drives only clock gates, at most six, within
# 40 um
proc chain_end_loads_fit {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    lappend loads $iterm
  }
  if {![llength $loads] || [llength $loads] > 6} {
    return 0
  }
  lassign [$inst getLocation] x0 y0
  set xs [list $x0]
  set ys [list $y0]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[ord::dbu_to_microns $span] <= 40.0}]
}

if {![info exists move_gate_delay]} {
  set move_gate_delay 1
}

proc move_delay_behind_gates {} {
  set block [ord::get_db_block]
  set moved_gates 0
  set moved_buffers 0
  set kept 0
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || !$::move_gate_delay} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    if {[clock_source $clock_pin] ne ""} {
      continue
    }
    # The buffers from the gate up to the first one of a delay chain, which
    # the gate then bypasses
    set net [$clock_pin getNet]
    set path {}
    set top -1
    while {1} {
      set driver [driver_inst $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lappend path $driver
      if {[string match delaybuf_* [$driver getName]]} {
        set top [expr {[llength $path] - 1}]
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$top < 0} {
      continue
    }
    set chain [lrange $path 0 $top]
    set net [[[lindex $chain end] findITerm A] getNet]

    # The gate's enable loses the chain's delay of setup. A gate whose enable
    # comes from far, as a top register's from a head output, keeps its chain.
    set earlier [expr {[clock_pin_arrival [$gate findITerm CLK]] -
                       [clock_pin_arrival [[lindex $chain end] findITerm A]]}]
    if {[info exists ::gate_enable_margin] &&
        [enable_setup_slack $gate] - $earlier < $::gate_enable_margin} {
      incr kept
      continue
    }
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    while {$old ne $net && [idle_clock_net $old]} {
      set driver [driver_inst $old]
      set above [[$driver findITerm A] getNet]
      foreach iterm [$old getITerms] {
        if {[$iterm getInst] ne $driver} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $above
    }
    lassign [$gate getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set output [[$gate findITerm GCLK] getNet]
    foreach buffer $chain {
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set output [[[buffer_ahead $output $loads $location BUFx4_ASAP7_75t_L gate_delay] \
                     findITerm Y] getNet]
    }
    incr moved_gates
    incr moved_buffers [llength $chain]
  }

  set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set resized 0
  set links 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] ||
        [clock_source [$inst findITerm A]] ne ""} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {![gates_below $output]} {
      $inst swapMaster $small
      incr resized
    } elseif {$::resize_chain_links && [chain_link $output]} {
      $inst swapMaster $small
      incr links
    }
  }
  puts "clock: $moved_buffers delay buffers moved behind $moved_gates free-running gates, $kept gates kept theirs for their enable's setup, $resized ahead of registers alone made BUFx4, $links links of kept chains made BUFx4"
}

# A kept chain runs on the free-running clock. Its inner stages, each driving
# only the next delay buffer, can be BUFx4, since the branch balancing below
# takes up the change of delay. The stage that drives the gates keeps BUFx12.
if {![info exists resize_chain_links]} {
  set resize_chain_links 0
}

proc chain_link {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]}]
}
move_delay_behind_gates

# ----------------------------------------------------------------------------
# Delay cells in the kept chains
# ----------------------------------------------------------------------------

# A level may give the links of its kept chains to the kit's delay cells
# (chain_delay_cells, each with its delay at the slow corner). A BUFx4 link
# gives 29 ps at the slow corner for 2.4 uW at the typical one, an HB4xp67
# 77 ps for 1.0 uW, so the delay cells take about a sixth of the power for
# the same delay. Each chain's links, from the tree's net down to the stage
# that drives the gates, are replaced by the cheapest set of delay cells whose
# delay lies within 8 ps of the links' own, after the gates are balanced,
# and then timed in place (below). The stage that drives the gates
# stays a buffer, so that the gates' clock pins keep a buffer's slew. A level
# may also make that stage a BUFx4 (resize_chain_ends) where it drives only
# clock gates, at most six, within 40 um.
proc chain_delay_set {delay cells} {
  # Every set of at most twelve cells, with at most two of each but the last
  set sets {{}}
  set last [expr {[llength $cells] - 1}]
  foreach entry $cells index [lsearch -all $cells *] {
    set master [lindex $entry 0]
    set most [expr {$index == $last ? 12 : 2}]
    set grown {}
    foreach set $sets {
      for {set count 0} {$count <= $most && [llength $set] + $count <= 12} {incr count} {
        lappend grown [concat $set [lrepeat $count $master]]
      }
    }
    set sets $grown
  }
  set best {}
  set best_power 1e9
  set best_error 1e9
  foreach set $sets {
    if {![llength $set]} {
      continue
    }
    set total 0.0
    set power 0.0
    foreach master $set {
      set entry [lsearch -inline -index 0 $cells $master]
      set total [expr {$total + [lindex $entry 1]}]
      set power [expr {$power + [lindex $entry 2]}]
    }
    set error [expr {abs($total - $delay)}]
    set fits [expr {$error <= 8.0}]
    set best_fits [expr {$best_error <= 8.0}]
    if {($fits && (!$best_fits || $power < $best_power)) ||
        (!$fits && !$best_fits && $error < $best_error)} {
      set best $set
      set best_power $power
      set best_error $error
    }
  }
  return $best
}


# Delay cells put in ahead of a chain's last stage, first cell nearest the
# tree, and taken out again
proc chain_cells_insert {end_pin set locations} {
  set made {}
  set count [llength $set]
  set places [llength $locations]
  set index 0
  foreach master $set {
    # Spread over the old links, the last beside the chain's last stage
    set place [expr {max(0, min($places - 1, round(($index + 1) * double($places) / $count) - 1))}]
    lappend made [buffer_ahead [$end_pin getNet] [list $end_pin] [lindex $locations $place] \
                    $master chain_delay]
    incr index
  }
  return $made
}

# The error of a set at a chain's target, timed in place and taken out again
proc chain_cells_time {end_pin input set locations target_name target} {
  set made [chain_cells_insert $end_pin $set $locations]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign $target_name inst_name pin_name
  set pin [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set error [expr {[clock_pin_arrival $pin] - $target}]
  chain_cells_remove $end_pin $input $made
  return $error
}

proc chain_cells_remove {end_pin input made} {
  $end_pin disconnect
  foreach inst $made {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $end_pin connect $input
}

proc delay_cells_in_chains {cells resize_ends} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # First links: free-running delay buffers that drive only the next one and
  # are not driven by a link themselves
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] ||
        [clock_source [$inst findITerm A]] ne "" ||
        ![chain_link [[$inst findITerm Y] getNet]]} {
      continue
    }
    set driver [driver_inst [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match delaybuf_* [$driver getName]] &&
        [chain_link [[$driver findITerm Y] getNet]]} {
      continue
    }
    set links [list $inst]
    set next $inst
    while {1} {
      set output [[$next findITerm Y] getNet]
      set load ""
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
        }
      }
      if {![chain_link [[$load findITerm Y] getNet]]} {
        break
      }
      lappend links $load
      set next $load
    }
    lappend chains [list $links $load]
  }

  # Each chain's target is the arrival at a load of the stage that drives the
  # gates, or at that stage's output where it drives only other chains' links,
  # which go. It is kept by name and taken before any edit. Chains are rebuilt
  # from the root down, so that a chain below another is timed after it, and
  # takes up its error.
  set plans {}
  foreach chain $chains {
    lassign $chain links end
    set target_pin [$end findITerm Y]
    foreach iterm [[[$end findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match delaybuf_* [[$iterm getInst] getName]]} {
        set target_pin $iterm
        break
      }
    }
    set target_name [list [[$target_pin getInst] getName] [[$target_pin getMTerm] getName]]
    set start [clock_pin_arrival [[lindex $links 0] findITerm A]]
    set delay [expr {[clock_pin_arrival [$end findITerm A]] - $start}]
    lappend plans [list $start $links $end $delay $target_name [clock_pin_arrival $target_pin]]
  }
  set plans [lsort -real -index 0 $plans]

  # The set is chosen by the cells' own delays and then timed in place, and
  # chosen again for the difference, until the gates see the clock within
  # 5 ps of their old arrival or no other set is left to try; a chain left
  # more than 8 ps off keeps its old links. The gates are not balanced again
  # here: moved up onto a delay cell's net, they slowed it, and moved the
  # next ones up, and a second balancing ran away (mean from 496 to 691 ps).
  set removed 0
  set added 0
  set ends 0
  set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach plan $plans {
    lassign $plan start links end delay target_name target
    set input [[[lindex $links 0] findITerm A] getNet]
    set end_pin [$end findITerm A]
    set locations {}
    set original {}
    foreach link $links {
      lappend original [[$link getMaster] getName]
      lassign [$link getLocation] x y
      lappend locations [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set output [[$link findITerm Y] getNet]
      odb::dbInst_destroy $link
      odb::dbNet_destroy $output
      incr removed
    }
    $end_pin connect $input
    if {$resize_ends && [string match BUFx12* [[$end getMaster] getName]] &&
        [chain_end_loads_fit $end]} {
      $end swapMaster $small
      incr ends
    }
    set wanted $delay
    set best {}
    set best_error 1e9
    set tried {}
    for {set try 0} {$try < 4} {incr try} {
      set set [chain_delay_set $wanted $cells]
      if {[lsearch -exact $tried $set] >= 0} {
        break
      }
      lappend tried $set
      set error [chain_cells_time $end_pin $input $set $locations $target_name $target]
      puts [format "clock: chain to %s, try %d for %.1f ps: %d cells, %+.1f ps" [$end getName] \
        $try $wanted [llength $set] $error]
      if {abs($error) < abs($best_error)} {
        set best $set
        set best_error $error
      }
      if {abs($error) <= 5.0} {
        break
      }
      set wanted [expr {$wanted - $error}]
    }
    if {abs($best_error) > 8.0} {
      set error [chain_cells_time $end_pin $input $original $locations $target_name $target]
      if {abs($error) < abs($best_error)} {
        set best $original
        set best_error $error
      }
    }
    chain_cells_insert $end_pin $best $locations
    incr added [llength $best]
    puts [format "clock: chain to %s, %d links of %.1f ps, now %s, %+.1f ps at its gates" \
      [$end getName] [llength $links] $delay [join $best " "] $best_error]
  }
  estimate_parasitics -placement
  puts "clock: [llength $chains] kept chains, $removed links replaced by $added delay cells, $ends chain ends made BUFx4"
}


# ----------------------------------------------------------------------------
# Gate branches balanced by hand
# ----------------------------------------------------------------------------

# The tree builder balances the clock gates against each other coarsely: the
# gates on the ungated clock reached their registers up to 80 ps after those
# behind the root gate, and the ungated registers and lockup latches 60 ps
# after. Each branch is taken at its gate's clock pin, or for ungated sinks at
# the input of their leaf buffer. A branch whose sinks are late moves up to
# the net ahead of its driving buffer, and one that is early gets a buffer
# ahead of it, until every branch is within the tolerance of the mean. A move
# loads the net it goes to and slows its other branches, so the top, with its
# plane gates and split leaves, took more than the ten passes first allowed
# (27 ps left after the tenth, and still moving); it gets twenty.
proc branch_groups {clock} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [clock_source $iterm]
    set anchor ""
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
      set anchor [$gate findITerm CLK]
    } elseif {$gate eq ""} {
      set leaf [driver_inst [$iterm getNet]]
      if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
        set anchor [$leaf findITerm A]
      }
    }
    if {$anchor ne ""} {
      dict lappend groups $anchor [sta::time_sta_ui [dict get $corners WC]]
    }
  }
  return $groups
}

# The first delay stage behind a gate's output, if the gate drives only that
proc delay_behind_gate {anchor} {
  set inst [$anchor getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return ""
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match gate_delay_* [[[lindex $loads 0] getInst] getName]]} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}

proc balance_gates {clock tolerance} {
  set history {}
  for {set pass 0} {$pass < 20} {incr pass} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock WC]
    set moved 0
    set buffered 0
    set worst 0.0
    set worst_name none
    dict for {anchor times} [branch_groups $clock] {
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      if {abs($offset) > $worst} {
        set worst [expr {abs($offset)}]
        set worst_name "[[$anchor getInst] getName] [format %+.1f $offset]"
      }
      set net [$anchor getNet]

      # A branch turns back only if it has gone further off than it was at
      # its last step, since a step can be wider than the tolerance band: on
      # the top's last balancing two branches moved up and back down for
      # twenty passes, 25.5 and 30.1 ps off in turn (run 09i). Freezing a
      # branch once it had moved both ways left the first balancing at 58 ps
      # (run 09j), since the mean moves under the branches in the first
      # passes.
      set name "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
      if {$offset > $tolerance} {
        set direction moved
      } elseif {$offset < -$tolerance} {
        set direction buffered
      } else {
        continue
      }
      if {[dict exists $history $name]} {
        lassign [dict get $history $name] last_direction last_offset
        if {$last_direction ne $direction && abs($offset) <= abs($last_offset)} {
          continue
        }
      }
      set behind [delay_behind_gate $anchor]
      if {$offset > $tolerance && $behind ne ""} {
        # A late gate with delay behind it loses one stage of it
        set stage_output [[$behind findITerm Y] getNet]
        set gate_output [[$behind findITerm A] getNet]
        foreach iterm [$stage_output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $gate_output
          }
        }
        odb::dbInst_destroy $behind
        odb::dbNet_destroy $stage_output
        dict set history $name [list moved $offset]
        incr moved
      } elseif {$offset > $tolerance} {
        set parent [movable_parent $net]
        if {$parent ne ""} {
          $anchor disconnect
          $anchor connect $parent
          remove_idle_buffer $net
          dict set history $name [list moved $offset]
          incr moved
        }
      } elseif {$offset < -$tolerance} {
        set gate [$anchor getInst]
        lassign [$gate getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        if {[string match ICG* [[$gate getMaster] getName]] && [clock_source $anchor] eq "" &&
            ![gates_below [[$gate findITerm GCLK] getNet]]} {
          # An early free-running gate gets its delay behind it too
          set output [[$gate findITerm GCLK] getNet]
          set loads {}
          foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads $iterm
            }
          }
          buffer_ahead $output $loads $location BUFx4_ASAP7_75t_L gate_delay
        } else {
          # A level may tune the free-running branches with a delay cell
          # (balance_tune_master), which runs in every workload
          set master BUFx4_ASAP7_75t_L
          if {[info exists ::balance_tune_master] && [clock_source $anchor] eq ""} {
            set master $::balance_tune_master
          }
          clock_buffer_ahead $net [list $anchor] $location $master
        }
        dict set history $name [list buffered $offset]
        incr buffered
      }
    }
    puts [format "clock: %s branches pass %d, worst %.1f ps from the mean %.1f ps, %d moved up, %d buffered (worst: %s)" \
      $clock $pass $worst $mean $moved $buffered $worst_name]
    if {$moved + $buffered == 0} {
      break
    }
  }
}

# The lockup latches sit at the chain inputs, so they count among the port
# registers whose arrivals must lie within 50 ps of the mean (the clocks
# check). Balanced only as part of their leaf's branch, the head's latches
# came 52 ps after the port registers' mean (sign-off of the head, run 04).
# A latch more than the tolerance late moves its clock pin alone up to the
# net ahead of its leaf buffer, one buffer earlier, until it is within it.
proc balance_latches {clock tolerance} {
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock WC]
    set moved 0
    set latencies [::clock_arrival::latencies {}]
    if {![dict exists $latencies $clock]} {
      return
    }
    dict for {pin corners} [dict get $latencies $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {![string match DLL* [[$inst getMaster] getName]]} {
        continue
      }
      set offset [expr {[sta::time_sta_ui [dict get $corners WC]] - $mean}]
      puts [format "clock: %s pass %d, %.1f ps from the mean" [$inst getName] $pass $offset]
      if {$offset > $tolerance} {
        set parent [movable_parent [$iterm getNet]]
        if {$parent ne ""} {
          set net [$iterm getNet]
          $iterm disconnect
          $iterm connect $parent
          remove_idle_buffer $net
          incr moved
        }
      }
    }
    if {$moved == 0} {
      break
    }
  }
}

# Macro clock pins that the level asks for early: a pin later than its target
# moves its leaf buffer's input up one net, and one that is earlier gets a
# buffer ahead of it.
proc balance_macro_clocks {parked clock early tolerance} {
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival $clock WC]
    set changed 0
    set worst 0.0
    foreach entry $parked {
      set iterm [lindex $entry 0]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times $clock WC]} {
        continue
      }
      set offset [expr {[sta::time_sta_ui [dict get $times $clock WC]] - $mean + $early}]
      set worst [expr {max($worst, abs($offset))}]
      set net [$iterm getNet]
      if {$offset > $tolerance} {
        set leaf [driver_inst $net]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
          continue
        }
        set input [$leaf findITerm A]
        set parent [movable_parent [$input getNet]]
        if {$parent ne ""} {
          set old [$input getNet]
          $input disconnect
          $input connect $parent
          remove_idle_buffer $old
          incr changed
        }
      } elseif {$offset < -$tolerance} {
        lassign [$iterm getAvgXY] found x y
        clock_buffer_ahead $net [list $iterm] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr changed
      }
    }
    puts [format "clock: macro clock pins pass %d, worst %.1f ps from %.0f ps before the mean, %d changed" \
      $pass $worst $early $changed]
    if {$changed == 0} {
      break
    }
  }
}

set_propagated_clock [all_clocks]
balance_gates clk 15.0

# The delay cells go in once the gates are balanced on buffer links, whose
# steps are fine. Put in before, the balancing moved gates across whole delay
# cells and did not settle (worst 81 to 105 ps from the mean over five
# passes).
if {[info exists chain_delay_cells]} {
  if {![info exists resize_chain_ends]} {
    set resize_chain_ends 0
  }
  delay_cells_in_chains $chain_delay_cells $resize_chain_ends
}
if {[info exists macro_clock_early]} {
  balance_macro_clocks $parked clk $macro_clock_early 10.0
}
balance_latches clk 20.0
balance_latches ring_clk 20.0
# A level with hardened blocks hangs their clock pins on the tree last. The
# repair of the long wires to them also buffered wide nets of the top's own
# tree, and some branches ended up to 100 ps before the mean (top, trial tree
# stage of run 09), so the branches are balanced once more.
if {[llength [info procs attach_block_clocks]]} {
  attach_block_clocks
  balance_gates clk 15.0
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the tree
# ----------------------------------------------------------------------------

# The constraints count port delays from the mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_clocks 4_1_cts_tree

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# Hold is repaired with 10 ps to spare. Flat timing of the whole chip read hold
# inside a head 5 ps worse than the head alone (run 05c), and routing took
# another 5 ps from the stage's estimate (6 ps here, 1.0 ps after the ECO).
set hold_margin 10.0
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold $hold_margin $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 4_cts
report_clocks 4_cts
save_stage 4_cts
