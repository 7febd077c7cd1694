# ============================================================================
# pnr.tcl : clock figures and parasitics of the stages after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------

# Mean insertion delay and spread of every register's clock arrival, one line
# per clock and corner, measured as the sign-off port budgets measure it.
proc clock_statistics {} {
  set lines {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {![dict size $means]} {
      continue
    }
    foreach corner [dict keys $means] {
      set low  1e9
      set high -1e9
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          set time [dict get $corners $corner]
          set low  [expr {min($low, $time)}]
          set high [expr {max($high, $time)}]
        }
      }
      lappend lines [format "%s %s insertion %.1f ps spread %.1f ps registers %d" \
        $name $corner [sta::time_sta_ui [dict get $means $corner]] \
        [sta::time_sta_ui [expr {$high - $low}]] [dict size $pins]]
    }
  }
  return $lines
}

proc report_clocks {stage} {
  global build_dir
  set channel [open $build_dir/reports/$stage.rpt a]
  foreach line [clock_statistics] {
    puts "clock: $line"
    puts $channel "clock: $line"
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the one SPEF serves every loaded
# corner. It is read for each corner, since a single read leaves fast-corner
# hold some ps off.
proc extract_routed {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {WC BC} {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Clock tree edits by hand
# ----------------------------------------------------------------------------

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net ahead of the buffer or delay cell that drives a net, or none at a
# gate or port
proc upstream_net {net} {
  set driver [driver_inst $net]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

# The net that a clock pin moved up would take, or none where that net is
# driven by a delay cell: each load slows a delay cell, and every branch below
# it, so that moves onto one moved the next branches up too, and a balancing
# of the top's gates ran away (mean from 496 to 691 ps, trial tree stage of
# run 09). A pin moves up past a delay cell that balancing put ahead of it,
# but not past a rebuilt chain's, which would drop the chain's whole delay.
proc movable_parent {net} {
  set driver [driver_inst $net]
  if {$driver ne "" && [string match chain_delay_* [$driver getName]]} {
    return ""
  }
  set parent [upstream_net $net]
  if {$parent eq ""} {
    return ""
  }
  set above [driver_inst $parent]
  if {$above ne "" && [string match HB* [[$above getMaster] getName]]} {
    return ""
  }
  return $parent
}

# A buffer or delay cell left without loads by a move goes, with its net
proc remove_idle_buffer {net} {
  set driver [driver_inst $net]
  if {[llength [$net getITerms]] == 1 && $driver ne "" &&
      [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# A buffer between a net and some of its loads, made in the database: the
# resizer's insert_buffer crashed on these databases in its instance naming,
# and edits made around it leave its parasitics inconsistent (EST-0104).
proc buffer_ahead {net iterms location master_name prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index  [incr ::buffer_ahead_count]
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    set index [incr ::buffer_ahead_count]
  }
  set buffer [odb::dbInst_create $block $master ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  $output setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lassign $location x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_buffer_ahead {net iterms location {master BUFx4_ASAP7_75t_L}} {
  return [buffer_ahead $net $iterms $location $master clock_tune]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The kit's delay cells are barred with the other *xp* cells, but give about
# three times a BUFx2's delay at the fast corner (HB4xp67 34 to 48 ps) for the
# area of a BUFx4, so the hold repairs may use them.
proc repair_hold {margin buffer_percent} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use $delay_cells
  repair_hold_endpoints $margin
}

# The resizer leaves some hold misses (RSZ-0064). Each such flop or macro
# endpoint gets delay cells ahead of its pin, where its setup slack allows
# about 120 ps a cell at the slow corner (HB4xp67 with derate). The lockup
# latches' setup reads zero from time borrowing, so they get BUFx2 of about
# 12 ps at the fast corner instead, as few as the miss needs. Endpoints left
# below the margin are listed.
proc repair_hold_endpoints {margin} {
  set hold_step  30.0
  set setup_cost 120.0
  set latch_step 12.0
  set total 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics_or_keep

    # Path ends are freed by the next query, so the pins come first
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max $margin] {
      lappend misses [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
    }
    set count 0
    set skipped {}
    foreach miss $misses {
      lassign $miss pin slack
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || [catch {$iterm getInst} inst]} {
        continue
      }
      set latch [string match DLL* [[$inst getMaster] getName]]
      if {$latch} {
        set cells [expr {int(ceil(($margin - $slack) / $latch_step))}]
        set master BUFx2_ASAP7_75t_R
      } else {
        set cells [expr {int(ceil(($margin - $slack) / $hold_step))}]
        set master HB4xp67_ASAP7_75t_R
        set setup 1e6
        foreach setup_end [find_timing_paths -to $pin -path_delay max] {
          set setup [expr {min($setup, [sta::time_sta_ui [$setup_end slack]])}]
        }
        if {$setup < $cells * $setup_cost} {
          lappend skipped [format "%s hold %.1f ps setup %.1f ps" [get_full_name $pin] $slack $setup]
          continue
        }
      }
      lassign [$iterm getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set index 0} {$index < $cells} {incr index} {
        buffer_ahead [$iterm getNet] [list $iterm] $location $master hold_delay
      }
      incr count
      incr total $cells
    }
    puts "hold: pass $pass, $count endpoints given delay by hand, [llength $skipped] left for their setup"
    if {$count == 0} {
      foreach line $skipped {
        puts "hold: left $line"
      }
      break
    }
  }
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold: %d cells by hand, worst hold %.1f ps against a margin of %.1f ps%s" $total $hold \
    $margin [expr {$hold < $margin ? ", below the margin" : ""}]]
}

# Before routing the placement estimate is redone after each edit. On a routed
# database the edits are few and the extracted parasitics are kept.
proc estimate_parasitics_or_keep {} {
  if {![info exists ::routed_parasitics] || !$::routed_parasitics} {
    estimate_parasitics -placement
  }
}
