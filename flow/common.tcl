# ============================================================================
# common.tcl : views, constraints and reports shared by every stage
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
source flow/$level/setup.tcl

set_thread_count $::env(THREADS)
file mkdir $build_dir/reports
source $platform/liberty_suppressions.tcl

# The fast RVT SIMPLE library is a later release than the slow one, and its
# XOR, XNOR and half-adder cells carry arcs that the slow one lacks.
suppress_message STA 1111

# ----------------------------------------------------------------------------
# Kit and macro views
# ----------------------------------------------------------------------------

set vt_flavours {L R SL}
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc cell_libraries {pvt} {
  global platform vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${pvt}_nldm_$release
    }
  }
  return $libs
}

proc read_technology {} {
  global platform vt_flavours macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Slow corner for setup, fast corner for hold. The macros have a typical view
# only, which serves every corner under the derates of the constraints.
proc read_libraries {{corners {WC BC}}} {
  global macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    set pvt [dict get {WC SS TC TT BC FF} $corner]
    foreach lib [cell_libraries $pvt] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_parasitics {} {
  global platform layer_resistance
  source $platform/setRC.tcl
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc load_design {stage {corners {WC BC}}} {
  global build_dir design dont_use
  read_technology
  read_libraries $corners
  if {$stage eq "1_synth"} {
    read_verilog $build_dir/1_synth.v
    link_design $design
  } else {
    read_db $build_dir/$stage.odb
  }
  set_dont_use $dont_use
  set_parasitics
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name in the constraints that matches nothing stops the stage. With
# -without_driving_cell the SDC is read without set_driving_cell, for timing
# views whose arcs must not carry the port driver.
proc read_constraints {args} {
  global build_dir
  set sdc $::env(SDC)
  if {"-without_driving_cell" in $args} {
    set text [read [set channel [open $sdc]]]
    close $channel
    set kept {}
    foreach line [split $text \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
      }
    }
    set sdc $build_dir/[file rootname [file tail $sdc]].views.sdc
    set channel [open $sdc w]
    puts $channel [join $kept \n]
    close $channel
  }
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -line {^.*(STA-0366|STA-0367|STA-0368|STA-0369|not found).*$} $messages]
  if {$unmatched > 0} {
    error "constraints: $unmatched names in $sdc match nothing"
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Cell statistics
# ----------------------------------------------------------------------------

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# The cell that drives a clock pin through buffers and inverters, or none
# for a port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $inst
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
  }
  return ""
}

proc cell_statistics {} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set gated 0
  set macros 0
  array set flavour {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[is_physical_only $master]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr flavour($vt)
    }
    if {[is_flop $master]} {
      incr flops
      set source [clock_source [$inst findITerm CLK]]
      if {$source ne "" && [string match "ICG*" [[$source getMaster] getName]]} {
        incr gated
      }
    }
  }
  return [dict create cells $cells macros $macros flops $flops gated $gated \
    lvt $flavour(L) rvt $flavour(R) slvt $flavour(SL)]
}

proc area_statistics {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * \
                    [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match "TAPCELL*" [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![is_physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [dict create cell_area $cell_area macro_area $macro_area tap_area $tap_area \
    core_area $core_area]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

# Worst setup slack over every check but the lockup latches', whose time
# borrowing always reads as zero slack.
proc worst_setup_slack {} {
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack \
                      -group_path_count 20 -endpoint_path_count 1] {
    if {![$path_end is_latch_check]} {
      return [sta::time_sta_ui [$path_end slack]]
    }
  }
  return 0.0
}

proc timing_report {} {
  report_checks -path_delay max -scenes WC -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes BC -group_path_count 5 -digits 1
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# Writes the stage's timing and cell reports and prints one summary line.
proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.rpt
  tee -quiet -file $report timing_report

  set setup [worst_setup_slack]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set cells [cell_statistics]
  set areas [area_statistics]
  set used  [expr {[dict get $areas cell_area] + [dict get $areas tap_area] + \
                   [dict get $areas macro_area]}]
  set utilization [expr {100.0 * $used / [dict get $areas core_area]}]
  set standard [dict get $cells cells]
  set slvt_share [expr {$standard ? 100.0 * [dict get $cells slvt] / $standard : 0}]
  set flops [dict get $cells flops]
  set gated_share [expr {$flops ? 100.0 * [dict get $cells gated] / $flops : 0}]

  set summary [format "%s wns %.1f ps tns %.1f ps hold %.1f ps cells %d flops %d gated %.1f%% slvt %.1f%% cell_area %.1f um2 util %.1f%%" \
    $stage $setup $tns $hold $standard $flops $gated_share $slvt_share \
    [dict get $areas cell_area] $utilization]
  puts "summary: $summary"
  set channel [open $report a]
  puts $channel "summary: $summary"
  puts $channel "cells: $cells"
  puts $channel "areas: $areas"
  close $channel
}
