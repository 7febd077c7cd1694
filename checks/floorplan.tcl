# ============================================================================
# floorplan.tcl : floorplan, pin and scan targets of a placed level
# ============================================================================

set failures 0

proc report {passed name figure limit} {
  global failures
  if {$passed eq "skip"} {
    set verdict SKIP
  } elseif {$passed} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s  %-30s  %-40s  %s" $verdict $name $figure $limit]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc rect_of {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc overlaps {first second} {
  lassign $first xl yl xh yh
  lassign $second other_xl other_yl other_xh other_yh
  return [expr {$xl < $other_xh && $xh > $other_xl && $yl < $other_yh && $yh > $other_yl}]
}

proc instances_of {macros master_name} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [lindex [box_of $inst] 0] $inst]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# Macro boxes grown by their halos, then the placement blockages. The last
# element is the widest halo.
proc keepouts {macros} {
  set boxes {}
  set widest 0.0
  foreach macro $macros {
    lassign [box_of $macro] xl yl xh yh
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
      lassign [rect_of $halo] left bottom right top
      set xl [expr {$xl - $left}]
      set yl [expr {$yl - $bottom}]
      set xh [expr {$xh + $right}]
      set yh [expr {$yh + $top}]
      set widest [expr {max($widest, $left, $bottom, $right, $top)}]
    }
    lappend boxes [list $xl $yl $xh $yh]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    lappend boxes [box_of $blockage]
  }
  return [list $boxes $widest]
}

proc names_of {objects} {
  return [lmap object $objects {string map {\\ ""} [$object getName]}]
}

# ----------------------------------------------------------------------------
# Macro pin edge
# ----------------------------------------------------------------------------

# A master rectangle in the frame of a placed instance. The orientation is
# applied about the origin, then the result is moved onto the instance box.
proc placed_rect {inst rect} {
  set master [$inst getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set matrix [dict get {
    R0 {1 0 0 1}   R90 {0 -1 1 0}   R180 {-1 0 0 -1}   R270 {0 1 -1 0}
    MY {-1 0 0 1}  MX {1 0 0 -1}    MXR90 {0 1 1 0}    MYR90 {0 -1 -1 0}
  } [$inst getOrient]]
  lassign $matrix a b c d
  set xs {}
  set ys {}
  foreach {x y} [list 0 0 $width $height {*}$rect] {
    lappend xs [expr {$a * $x + $b * $y}]
    lappend ys [expr {$c * $x + $d * $y}]
  }
  lassign [box_of $inst] inst_xl inst_yl
  set shift_x [expr {$inst_xl - min([lindex $xs 0], [lindex $xs 1])}]
  set shift_y [expr {$inst_yl - min([lindex $ys 0], [lindex $ys 1])}]
  set x1 [expr {[lindex $xs 2] + $shift_x}]
  set x2 [expr {[lindex $xs 3] + $shift_x}]
  set y1 [expr {[lindex $ys 2] + $shift_y}]
  set y2 [expr {[lindex $ys 3] + $shift_y}]
  return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# The sides of the instance box that its signal pins touch
proc pin_sides {inst} {
  lassign [box_of $inst] xl yl xh yh
  set sides {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [list [microns [$shape xMin]] [microns [$shape yMin]] \
          [microns [$shape xMax]] [microns [$shape yMax]]]
        lassign [placed_rect $inst $rect] pin_xl pin_yl pin_xh pin_yh
        set distances [list west [expr {$pin_xl - $xl}] east [expr {$xh - $pin_xh}] \
          south [expr {$pin_yl - $yl}] north [expr {$yh - $pin_yh}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        if {$nearest ni $sides} {
          lappend sides $nearest
        }
      }
    }
  }
  return $sides
}

# Free width from one side of a macro to the next macro beside it, or to
# the core edge
proc channel_width {inst side macros core} {
  lassign [box_of $inst] xl yl xh yh
  lassign $core core_xl core_yl core_xh core_yh
  set width [dict get [list west [expr {$xl - $core_xl}] east [expr {$core_xh - $xh}] \
    south [expr {$yl - $core_yl}] north [expr {$core_yh - $yh}]] $side]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] other_xl other_yl other_xh other_yh
    set beside_x [expr {$other_yl < $yh && $other_yh > $yl}]
    set beside_y [expr {$other_xl < $xh && $other_xh > $xl}]
    switch $side {
      west  { if {$beside_x && $other_xh <= $xl} { set width [expr {min($width, $xl - $other_xh)}] } }
      east  { if {$beside_x && $other_xl >= $xh} { set width [expr {min($width, $other_xl - $xh)}] } }
      south { if {$beside_y && $other_yh <= $yl} { set width [expr {min($width, $yl - $other_yh)}] } }
      north { if {$beside_y && $other_yl >= $yh} { set width [expr {min($width, $other_yl - $yh)}] } }
    }
  }
  return $width
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Die edge of a port and its position along that edge
proc port_place {bterm die} {
  lassign $die die_xl die_yl die_xh die_yh
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    return {none 0}
  }
  lassign [rect_of [lindex [[lindex $bpins 0] getBoxes] 0]] xl yl xh yh
  set along_x [expr {($xl + $xh) / 2}]
  set along_y [expr {($yl + $yh) / 2}]
  if {abs($yh - $die_yh) < 1e-3} { return [list north $along_x] }
  if {abs($yl - $die_yl) < 1e-3} { return [list south $along_x] }
  if {abs($xl - $die_xl) < 1e-3} { return [list west $along_y] }
  if {abs($xh - $die_xh) < 1e-3} { return [list east $along_y] }
  return [list none 0]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc short_list {names} {
  if {[llength $names] > 3} {
    return "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more"
  }
  return [join $names {, }]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_buffer_or_inverter {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[string match "ICG*" [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer_or_inverter $master]} {
      set iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Chain stages that a net feeds: scan inputs of flops, the data input of a
# lockup latch, a chain input of a hardened block, or a scan output port.
# Buffers and inverters that repair put on a chain net are passed through.
proc chain_loads {net {depth 0}} {
  set loads {}
  if {$net eq "NULL" || $depth > 16} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend loads [list block $inst $index]
    } elseif {$pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {$pin eq "D" && [regexp {^DLL} [$master getName]]} {
      lappend loads [list latch $inst]
    } elseif {[is_buffer_or_inverter $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[chain_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend loads [list port $bterm $index]
    }
  }
  return $loads
}

# Stages of chain k from scan_in[k], as {kind object}, and the fault that
# stopped the walk, if any
proc walk_chain {chain} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    return [list {} "no port scan_in\[$chain\]"]
  }
  set nets [list [$start getNet]]
  set stages {}
  set visited [dict create]
  while {1} {
    set loads {}
    foreach net $nets {
      lappend loads {*}[chain_loads $net]
    }
    if {[llength $loads] == 0} {
      return [list $stages "open after [llength $stages] stages"]
    }
    if {[llength $loads] > 1} {
      return [list $stages "forks after [llength $stages] stages"]
    }
    lassign [lindex $loads 0] kind object index
    if {[dict exists $visited $object]} {
      return [list $stages "loops at [$object getName]"]
    }
    dict set visited $object 1
    lappend stages [list $kind $object]
    switch $kind {
      port {
        if {$index != $chain} {
          return [list $stages "ends at scan_out\[$index\]"]
        }
        return [list $stages ""]
      }
      block {
        if {$index != $chain} {
          return [list $stages "enters [$object getName] at scan_in\[$index\]"]
        }
        set nets [list [[$object findITerm "scan_out\[$chain\]"] getNet]]
      }
      default {
        set nets {}
        foreach iterm [$object getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
}

# ============================================================================
# Inputs
# ============================================================================

if {[catch {

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set databases {floorplan 2_floorplan global 3_1_place_gp placed 3_place routed final}
if {$level ni {dcx_head amalfi_dcx} || ![dict exists $databases $stage]} {
  error "set LEVEL to dcx_head or amalfi_dcx and STAGE to floorplan, global, placed or routed"
}
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : \
  "build/$level/[dict get $databases $stage].odb"}]
set setup [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$level/setup.tcl"}]
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

puts "floorplan: $level, stage $stage, $database, settings $setup"
if {![file isfile $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}

# The flow's settings are read in an interpreter of their own, so that
# they cannot overwrite the names of this script
set settings [interp create]
$settings eval [list source $setup]

set die  [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The lower channel bound is a routability floor under the planned 10 um,
# since the channels must still carry the ring, test, clock and supply routes.
set utilization_placed_max 54.0
set utilization_routed     54.0
set utilization_tolerance   2.0
set head_aspect_min         1.0
set head_aspect_max         1.5
set pin_channel_min        15.0
set top_channel_min         8.0
set top_channel_max        12.0
set top_aspect              2.0
set top_aspect_tolerance    0.01
set chain_count             8
set ring_chain              7
set top_layer [dict get {dcx_head M6 amalfi_dcx M7} $level]

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

set macros {}
set cells {}
set unplaced 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used_area [expr {$used_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  set used_area [expr {$used_area + $area}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {[llength $macros] == 0} {
  error "no macros in $database"
}

lassign $core core_xl core_yl core_xh core_yh
lassign $die die_xl die_yl die_xh die_yh
set core_width  [expr {$core_xh - $core_xl}]
set core_height [expr {$core_yh - $core_yl}]

# ============================================================================
# Head partition
# ============================================================================

if {$level eq "dcx_head"} {

  # Utilization and aspect
  set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
  if {$stage eq "routed"} {
    report [expr {abs($utilization - $utilization_routed) <= $utilization_tolerance}] \
      "utilization" [format "%.1f %%" $utilization] \
      [format "%.1f +- %.1f %%" $utilization_routed $utilization_tolerance]
  } else {
    report [expr {$utilization <= $utilization_placed_max}] \
      "utilization" [format "%.1f %%" $utilization] [format "at most %.1f %%" $utilization_placed_max]
  }
  set aspect [expr {$core_height / $core_width}]
  report [expr {$aspect >= $head_aspect_min && $aspect <= $head_aspect_max}] \
    "core aspect, height / width" [format "%.3f (%.3f x %.3f um)" $aspect $core_width $core_height] \
    [format "%.1f to %.1f" $head_aspect_min $head_aspect_max]

  # Line-buffer banks
  set banks [instances_of $macros fakeram_256x128]
  report [expr {[llength $banks] == 4}] "line-buffer banks" "[llength $banks] fakeram_256x128" "4"
  if {[llength $banks] != 4} {
    error "the bank items need exactly four banks"
  }

  set rise 0.0
  foreach bank $banks {
    set rise [expr {max($rise, [lindex [box_of $bank] 1] - $core_yl)}]
  }
  report [expr {$rise <= $row_height}] "banks on the south edge" \
    [format "%.3f um above the core edge" $rise] [format "at most one row, %.3f um" $row_height]

  set west_gap [expr {[lindex [box_of [lindex $banks 0]] 0] - $core_xl}]
  set east_gap [expr {$core_xh - [lindex [box_of [lindex $banks 3]] 2]}]
  report [expr {$west_gap <= $row_height}] "bank 0 flush with west edge" \
    [format "%.3f um" $west_gap] [format "at most %.3f um" $row_height]
  report [expr {$east_gap <= $row_height}] "bank 3 flush with east edge" \
    [format "%.3f um" $east_gap] [format "at most %.3f um" $row_height]

  # Banks 0 and 2 are mirrored so that each pair faces its channel
  set orientations [lmap bank $banks {$bank getOrient}]
  report [expr {$orientations eq {MY R0 MY R0}}] "bank orientations" $orientations "MY R0 MY R0"

  set expected_sides {east west east west}
  foreach bank $banks index {0 1 2 3} side $expected_sides {
    set sides [pin_sides $bank]
    if {[llength $sides] != 1} {
      report 0 "bank $index pin channel" "pins on [llength $sides] sides ($sides)" "one side, $side"
      continue
    }
    set width [channel_width $bank $sides $banks $core]
    report [expr {$sides eq $side && $width >= $pin_channel_min}] "bank $index pin channel" \
      [format "%s, %.3f um" $sides $width] [format "%s, at least %.1f um" $side $pin_channel_min]
  }
  set bank_top [tcl::mathfunc::max {*}[lmap bank $banks {lindex [box_of $bank] 3}]]

  # Keep-outs: macros with their halos, and placement blockages
  lassign [keepouts $macros] keepout_boxes halo
  set keepout_text [format "%d macros, halo %.2f um, %d blockages" \
    [llength $macros] $halo [llength [$block getBlockages]]]

  # Pin sides. Ring and scan cross the west and east edges above the banks.
  set side_rules {
    {^(xb|fl|sl|hd|px)_|^(clk|rst_n)$}                                    north 0
    {^(ring_in_|scan_in\[)|^(ring_clk|ring_rst_n|scan_en|test_mode)$}     west  1
    {^(ring_out_|scan_out\[)}                                             east  1
  }
  set misplaced [dict create north {} west {} east {}]
  set counts    [dict create north 0 west 0 east 0]
  set unruled {}
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    lassign [port_place $bterm $die] edge along
    set matched 0
    foreach {pattern side above_banks} $side_rules {
      if {![regexp $pattern $name]} {
        continue
      }
      set matched 1
      dict incr counts $side
      if {$edge ne $side || ($above_banks && $along <= $bank_top)} {
        dict lappend misplaced $side "$name ($edge [format %.1f $along])"
      }
      break
    }
    if {!$matched} {
      lappend unruled $name
    }
  }
  foreach {pattern side above_banks} $side_rules {
    set wrong [dict get $misplaced $side]
    set limit "on the $side edge"
    if {$above_banks} {
      set limit "on the $side edge above [format %.3f $bank_top] um"
    }
    report [expr {[llength $wrong] == 0}] "pins on the $side edge" \
      "[expr {[dict get $counts $side] - [llength $wrong]}] of [dict get $counts $side]" $limit
    if {[llength $wrong] > 0} {
      puts "      misplaced: [short_list $wrong]"
    }
  }
  report [expr {[llength $unruled] == 0}] "pins without a side" [llength $unruled] "none"
  if {[llength $unruled] > 0} {
    puts "      without a side: [short_list $unruled]"
  }
}

# ============================================================================
# Top level
# ============================================================================

if {$level eq "amalfi_dcx"} {

  # Outline
  set die_width  [expr {$die_xh - $die_xl}]
  set die_height [expr {$die_yh - $die_yl}]
  set aspect [expr {$die_width / $die_height}]
  report [expr {abs($aspect / $top_aspect - 1.0) <= $top_aspect_tolerance}] "die aspect, width / height" \
    [format "%.4f (%.3f x %.3f um)" $aspect $die_width $die_height] \
    [format "%.1f within %.0f %%" $top_aspect [expr {100 * $top_aspect_tolerance}]]

  # Head row
  set heads [instances_of $macros dcx_head]
  set order [names_of $heads]
  report [expr {$order eq {u_head0 u_head1 u_head2 u_head3}}] "heads west to east" \
    [expr {[llength $heads] ? $order : "none"}] "u_head0 u_head1 u_head2 u_head3"
  if {[llength $heads] != 4} {
    error "the head items need exactly four dcx_head instances"
  }
  set rows_low [lsort -unique -real [lmap head $heads {lindex [box_of $head] 1}]]
  set orientations [lsort -unique [lmap head $heads {$head getOrient}]]
  report [expr {[llength $rows_low] == 1 && [llength $orientations] == 1}] "heads in one row" \
    "y [join $rows_low {, }] um, [join $orientations {, }]" "one y, one orientation"

  # Channels, from the die edges and between heads
  set channels [list "west edge" [expr {[lindex [box_of [lindex $heads 0]] 0] - $die_xl}]]
  foreach west [lrange $heads 0 2] east [lrange $heads 1 3] {
    lappend channels "[$west getName] to [$east getName]" \
      [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
  }
  lappend channels "east edge" [expr {$die_xh - [lindex [box_of [lindex $heads 3]] 2]}]
  lappend channels "south edge" [expr {[tcl::mathfunc::min {*}$rows_low] - $die_yl}]
  foreach {name width} $channels {
    report [expr {$width >= $top_channel_min && $width <= $top_channel_max}] "channel, $name" \
      [format "%.3f um" $width] [format "%.1f to %.1f um" $top_channel_min $top_channel_max]
  }
  set row_top [tcl::mathfunc::max {*}[lmap head $heads {lindex [box_of $head] 3}]]

  # Ingress buffers in the strip, each with its pin channel
  set buffers [instances_of $macros fakeregfile_64x64]
  set in_strip 0
  foreach buffer $buffers {
    lassign [box_of $buffer] xl yl xh yh
    if {$yl >= $row_top && $yh <= $core_yh} {
      incr in_strip
    }
  }
  report [expr {[llength $buffers] == 8 && $in_strip == 8}] "ingress buffers in the strip" \
    "$in_strip of [llength $buffers] fakeregfile_64x64" [format "8, above y %.3f um" $row_top]
  set narrowest ""
  foreach buffer $buffers {
    set sides [pin_sides $buffer]
    set width [expr {[llength $sides] == 1 ? [channel_width $buffer $sides $macros $core] : -1}]
    if {$narrowest eq "" || $width < [lindex $narrowest 1]} {
      set narrowest [list [lindex [split [string map {\\ ""} [$buffer getName]] .] 0] $width $sides]
    }
  }
  if {$narrowest ne ""} {
    lassign $narrowest name width sides
    report [expr {$width >= $pin_channel_min}] "ingress pin channels" \
      [format "least %.3f um, %s of %s" $width $sides $name] [format "at least %.1f um" $pin_channel_min]
  }

  # Keep-outs: the macros with their halos, blockages, and the channels
  # around the head row, which hold routes only. The channel between heads
  # 1 and 2, the south channel within 3 um of the ring and test pins, and the
  # channel west of head 0, which the scan pins meet, hold the rows of those
  # pins' repeaters.
  lassign [keepouts $macros] keepout_boxes halo
  set head_yl   [tcl::mathfunc::min {*}$rows_low]
  set west_xh   [lindex [box_of [lindex $heads 0]] 0]
  set middle_xl [lindex [box_of [lindex $heads 1]] 2]
  set middle_xh [lindex [box_of [lindex $heads 2]] 0]
  set south_along {}
  foreach bterm [signal_ports] {
    lassign [port_place $bterm $die] edge along
    if {$edge eq "south" && [regexp {^(ring_|scan_en$)|^test_mode$} [$bterm getName]]} {
      lappend south_along $along
    }
  }
  if {[llength $south_along] == 0} {
    set south_along [list $die_xl]
  }
  set south_xl [expr {[tcl::mathfunc::min {*}$south_along] - 3.0}]
  set south_xh [expr {[tcl::mathfunc::max {*}$south_along] + 3.0}]
  lappend keepout_boxes [list $west_xh $head_yl $middle_xl $row_top] \
    [list $middle_xh $head_yl $die_xh $row_top] \
    [list $west_xh $die_yl $south_xl $head_yl] [list $south_xh $die_yl $die_xh $head_yl]
  set keepout_text [format "head row, %d macros, halo %.2f um, %d blockages" \
    [llength $macros] $halo [llength [$block getBlockages]]]

  # North edge in the display pipe's order, the fetch group in the middle
  set groups {}
  foreach head {0 1 2 3} {
    lappend groups pl[expr {2 * $head}] "^pl[expr {2 * $head}]_"
    lappend groups pl[expr {2 * $head + 1}] "^pl[expr {2 * $head + 1}]_"
    lappend groups px$head "^px${head}_"
    if {$head == 1} {
      lappend groups fetch {^(fc_|fe_)|^(clk|rst_n)$}
    }
  }
  set south_pattern {^(ring_|scan_en$)|^test_mode$}
  set scan_pattern  {^scan_(in|out)\[}

  set extents [dict create]
  set north_count 0
  set off_north {}
  set off_south {}
  set south_count 0
  set unruled {}
  set south_third [list [expr {$die_xl + $die_width / 3}] [expr {$die_xl + 2 * $die_width / 3}]]
  set off_west {}
  set scan_count 0
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    lassign [port_place $bterm $die] edge along
    if {[regexp $scan_pattern $name]} {
      incr scan_count
      if {$edge ne "south" || $along > $west_xh} {
        lappend off_west "$name ($edge [format %.1f $along])"
      }
      continue
    }
    if {[regexp $south_pattern $name]} {
      incr south_count
      if {$edge ne "south" || $along < [lindex $south_third 0] || $along > [lindex $south_third 1]} {
        lappend off_south "$name ($edge [format %.1f $along])"
      }
      continue
    }
    set group ""
    foreach {candidate pattern} $groups {
      if {[regexp $pattern $name]} {
        set group $candidate
        break
      }
    }
    if {$group eq ""} {
      lappend unruled $name
      continue
    }
    incr north_count
    if {$edge ne "north"} {
      lappend off_north "$name ($edge)"
      continue
    }
    if {[dict exists $extents $group]} {
      lassign [dict get $extents $group] low high
      dict set extents $group [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
    } else {
      dict set extents $group [list $along $along]
    }
  }
  report [expr {[llength $off_north] == 0}] "pins on the north edge" \
    "[expr {$north_count - [llength $off_north]}] of $north_count" "pl, px, fc, fe, clk, rst_n"
  if {[llength $off_north] > 0} {
    puts "      misplaced: [short_list $off_north]"
  }

  # Each group must lie wholly east of the one before it
  set faults {}
  set previous ""
  foreach {group pattern} $groups {
    if {![dict exists $extents $group]} {
      lappend faults "$group missing"
      continue
    }
    if {$previous ne "" && [lindex [dict get $extents $group] 0] <= [lindex [dict get $extents $previous] 1]} {
      lappend faults "$group not east of $previous"
    }
    set previous $group
  }
  report [expr {[llength $faults] == 0}] "north pin order" \
    [expr {[llength $faults] ? [short_list $faults] : "[expr {[llength $groups] / 2}] groups in order"}] \
    [join [lmap {group pattern} $groups {set group}] " "]

  report [expr {[llength $off_south] == 0}] "ring and test pins" \
    "[expr {$south_count - [llength $off_south]}] of $south_count in the middle third" \
    [format "south edge, x %.1f to %.1f um" {*}$south_third]
  if {[llength $off_south] > 0} {
    puts "      misplaced: [short_list $off_south]"
  }
  report [expr {[llength $off_west] == 0 && $scan_count > 0}] "scan pins" \
    "[expr {$scan_count - [llength $off_west]}] of $scan_count west of head 0" \
    [format "south edge, x up to %.1f um" $west_xh]
  if {[llength $off_west] > 0} {
    puts "      misplaced: [short_list $off_west]"
  }
  report [expr {[llength $unruled] == 0}] "pins without a side" [llength $unruled] "none"
  if {[llength $unruled] > 0} {
    puts "      without a side: [short_list $unruled]"
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

set inside {}
foreach row [$block getRows] {
  set box [box_of $row]
  foreach keepout $keepout_boxes {
    if {[overlaps $box $keepout]} {
      lappend inside [$row getName]
      break
    }
  }
}
report [expr {[llength $inside] == 0}] "rows outside keep-outs" \
  "[llength $inside] of [llength [$block getRows]] inside" $keepout_text

# Cells are legal only after detailed placement. Global placement leaves
# some, and the buffers of its timing repair, over the macros.
if {$stage in {floorplan global}} {
  report skip "cells outside keep-outs" "not judged at stage $stage" "judged once cells are legal"
} elseif {$unplaced > 0} {
  report 0 "cells outside keep-outs" "$unplaced of [llength $cells] not placed" $keepout_text
} else {
  set inside {}
  foreach inst $cells {
    set box [box_of $inst]
    foreach keepout $keepout_boxes {
      if {[overlaps $box $keepout]} {
        lappend inside [string map {\\ ""} [$inst getName]]
        break
      }
    }
  }
  report [expr {[llength $inside] == 0}] "cells outside keep-outs" \
    "[llength $inside] of [llength $cells] inside" $keepout_text
  if {[llength $inside] > 0} {
    puts "      inside: [short_list $inside]"
  }
}

# ============================================================================
# Flow settings
# ============================================================================

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "unparsed layer '$name'"
  }
  return $number
}

foreach setting {signal_layers clock_layers} {
  set value [$settings eval [list set $setting]]
  if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $value -> lowest highest]} {
    error "unparsed setting $setting '$value' in $setup"
  }
  report [expr {$highest eq $top_layer}] "setting $setting" $value "up to $top_layer"
}
foreach setting {pin_layer_vertical pin_layer_horizontal} {
  set value [$settings eval [list set $setting]]
  report [expr {[layer_number $value] <= [layer_number $top_layer]}] "setting $setting" \
    $value "at most $top_layer"
}

# ============================================================================
# Scan chains
# ============================================================================

set scan_inputs 0
set open_inputs 0
set scan_flops {}
set first_stages [dict create]
foreach inst $cells {
  set input [$inst findITerm SI]
  if {$input eq "NULL"} {
    continue
  }
  lappend scan_flops $inst
  incr scan_inputs
  if {[$input getNet] eq "NULL"} {
    incr open_inputs
  }
  if {[regexp {\.(meta|stage_first)(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]]} {
    dict set first_stages $inst 1
  }
}

if {$scan_inputs == 0} {
  report 0 "scan flops" "none" "every flop a scan flop"
} elseif {$open_inputs == $scan_inputs} {
  if {$stage eq "floorplan"} {
    report skip "scan chains" "not stitched, $open_inputs scan inputs open" "stitched after global placement"
  } else {
    report 0 "scan chains" "not stitched, $open_inputs scan inputs open" "$chain_count chains"
  }
} else {
  set traced 0
  set on_chains 0
  set wrong_clocks {}
  set lengths {}
  set latch_faults {}
  set order_faults {}
  set end_faults {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [walk_chain $chain] stages fault
    if {$fault ne ""} {
      puts "      chain $chain: $fault"
      lappend lengths "-"
      continue
    }
    incr traced
    set expected [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set flops 0
    set blocks {}
    set last_flop ""
    set last_before_exit {}
    foreach entry $stages {
      lassign $entry kind object
      switch $kind {
        flop {
          incr flops
          set last_flop $object
          if {$level ne "dcx_head" && [llength $blocks] < 4} {
            lappend order_faults "chain $chain has [$object getName] before u_head3"
          }
          set clock [clock_port [$object findITerm CLK]]
          if {$clock ne $expected} {
            lappend wrong_clocks "[string map {\\ ""} [$object getName]] on chain $chain ('$clock')"
          }
        }
        latch {
          set clock [clock_port [$object findITerm CLK]]
          if {$clock ne $expected} {
            lappend wrong_clocks "latch [$object getName] on chain $chain ('$clock')"
          }
        }
        block - port {
          if {$last_flop ne ""} {
            lappend last_before_exit $last_flop
          }
          set last_flop ""
          if {$kind eq "block"} {
            lappend blocks [$object getName]
          }
        }
      }
    }
    incr on_chains $flops
    lappend lengths $flops
    foreach flop $last_before_exit {
      if {[dict exists $first_stages $flop]} {
        lappend end_faults "chain $chain ends on [string map {\\ ""} [$flop getName]]"
      }
    }

    # The head's chain input is a lockup latch on the chain's clock
    if {$level eq "dcx_head"} {
      lassign [lindex $stages 0] kind object
      if {$kind ne "latch" || ![string match "DLLx1_*" [[$object getMaster] getName]]} {
        lappend latch_faults "chain $chain starts with $kind"
      }
    } elseif {$blocks ne {u_head0 u_head1 u_head2 u_head3}} {
      lappend order_faults "chain $chain runs through [expr {[llength $blocks] ? $blocks : {no head}}]"
    }
  }

  report [expr {$traced == $chain_count}] "scan chains" \
    "$traced traced, lengths [join $lengths {, }]" "$chain_count, scan_in\[k\] to scan_out\[k\]"
  report [expr {$on_chains == $scan_inputs}] "scan flops on chains" "$on_chains of $scan_inputs" "every one"
  report [expr {[llength $wrong_clocks] == 0}] "chain clocks" "[llength $wrong_clocks] wrong" \
    "chain $ring_chain ring_clk, the others clk"
  if {[llength $wrong_clocks] > 0} {
    puts "      wrong clock: [short_list $wrong_clocks]"
  }
  if {$level eq "dcx_head"} {
    report [expr {[llength $latch_faults] == 0}] "lockup latches" \
      "[expr {$chain_count - [llength $latch_faults]}] of $chain_count chains" "DLLx1 at each chain input"
    if {[llength $latch_faults] > 0} {
      puts "      [short_list $latch_faults]"
    }
  } else {
    report [expr {[llength $order_faults] == 0}] "chain order" \
      "[llength $order_faults] out of order" "u_head0 to u_head3, then the top segment"
    if {[llength $order_faults] > 0} {
      puts "      [short_list $order_faults]"
    }
  }

  # A missing first stage means the names no longer match the synchronizers
  set first_count [dict size $first_stages]
  report [expr {$first_count > 0 && [llength $end_faults] == 0}] "chain ends" \
    "[llength $end_faults] on a first stage, of $first_count first stages" "none on a synchronizer's first stage"
  if {[llength $end_faults] > 0} {
    puts "      [short_list $end_faults]"
  }
}

} message]} {
  puts "FAIL  error: $message"
  puts "FLOORPLAN FAIL"
  exit 1
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
