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

# The net ahead of the buffer that drives a net, or none at a gate or port
proc upstream_net {net} {
  set driver [driver_inst $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

# A buffer left without loads by a move goes, with its net
proc remove_idle_buffer {net} {
  set driver [driver_inst $net]
  if {[llength [$net getITerms]] == 1 && $driver ne "" &&
      [string match BUF* [[$driver getMaster] getName]]} {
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

proc clock_buffer_ahead {net iterms location} {
  return [buffer_ahead $net $iterms $location BUFx4_ASAP7_75t_L clock_tune]
}
