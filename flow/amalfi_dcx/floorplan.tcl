# ============================================================================
# floorplan.tcl : amalfi_dcx outline, heads, ingress buffers, pins and taps
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set heads   [instances_of dcx_head]
set buffers [instances_of fakeregfile_64x64]
if {[llength $heads] != 4 || [llength $buffers] != 8} {
  error "floorplan: expected 4 heads and 8 ingress buffers, found [llength $heads] and [llength $buffers]"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four heads in a row with a channel on each side, and a 2:1 die
set head_master [[lindex $heads 0] getMaster]
set head_width  [ord::dbu_to_microns [$head_master getWidth]]
set head_height [ord::dbu_to_microns [$head_master getHeight]]

set die_width  [expr {ceil((4 * $head_width + 5 * $head_channel) / 0.216) * 0.216}]
set die_height [expr {ceil($die_width / 2 / 0.54) * 0.54}]
set strip_height [expr {$die_height - $head_channel - $head_height}]

puts [format "floorplan: head %.3f x %.3f um, die %.3f x %.3f um, strip %.3f um" \
  $head_width $head_height $die_width $die_height $strip_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Heads
# ----------------------------------------------------------------------------

# Head 0 to 3 from west to east, each under its own pin group. The exact
# place keeps the channels at 10 um, rounded to the 48 nm pitch of the M4 and
# M5 tracks. Off that grid the heads' pins are off the top's tracks, and the
# router found no access point on four head clock pins (DRT-0073).
set track_pitch 0.048
set head_x {}
foreach head $heads {
  set x [expr {$head_channel + [llength $head_x] * ($head_width + $head_channel)}]
  set x [expr {round($x / $track_pitch) * $track_pitch}]
  set y [expr {round($head_channel / $track_pitch) * $track_pitch}]
  place_macro -macro_name [$head getName] -location [list $x $y] \
    -orientation R0 -exact
  $head setPlacementStatus FIRM
  lappend head_x $x
}

# The channels hold only ring, test, clock and supply routes, so the rows
# beside and below the heads are removed and every cell goes to the strip.
# The ring pins, scan_en and test_mode sit in the middle of the south edge,
# 160 um below the strip. Without cells on the way, their wires reached 656 ps
# of slew. The channel between heads 1 and 2, and the south channel under
# those pins, keep rows for their repeaters. The scan pins sit at the west
# end of the south edge, since each chain enters head 0 on its west edge and
# the top's segment ends at the west end of the strip. The channel west of
# head 0 keeps rows for their repeaters too.
set strip_low    [expr {$head_channel + $head_height}]
set head_low     [ord::dbu_to_microns [[[lindex $heads 0] getBBox] yMin]]
set south_middle [expr {$die_width / 2}]
set south_from   [expr {$south_middle - 20.0}]
set south_to     [expr {$south_middle + 20.0}]
set middle_from  [ord::dbu_to_microns [[[lindex $heads 1] getBBox] xMax]]
set middle_to    [ord::dbu_to_microns [[[lindex $heads 2] getBBox] xMin]]
set west_from    $core_margin
set west_to      [expr {[ord::dbu_to_microns [[[lindex $heads 0] getBBox] xMin]] - 1.0}]

set channel_rows {}
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$y < $strip_low} {
    lappend channel_rows [list $y [$row getOrient] [$row getSite]]
    odb::dbRow_destroy $row
  }
}

set index 0
foreach entry $channel_rows {
  lassign $entry y orient site
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  if {$y + $row_height <= $head_low} {
    set spans [list [list $west_from $west_to] [list [expr {$south_from - 2.0}] [expr {$south_to + 2.0}]]]
  } else {
    set spans [list [list $west_from $west_to] [list $middle_from $middle_to]]
  }
  foreach span $spans {
    lassign $span from to
    set first [expr {int(ceil(($from - $core_margin) / $site_width))}]
    set last  [expr {int(floor(($to - $core_margin) / $site_width))}]
    odb::dbRow_create $block channel_row_$index $site \
      [ord::microns_to_dbu [expr {$core_margin + $first * $site_width}]] [ord::microns_to_dbu $y] \
      $orient HORIZONTAL [expr {$last - $first}] [$site getWidth]
    incr index
  }
}
puts "floorplan: $index channel rows for the south-edge ports"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each crossbar slice's registers stay in a band of the strip right above
# their own head. Synthesis names only the registers, and their logic follows
# them. The placer keeps other cells out of every region, so the regions take
# only part of the strip. The arbiter needs no region: its fetch pins and the
# eight planes already hold it in the middle, and a region of its own made
# global placement diverge (GPL-0307).
proc register_region {name box pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no register matches $pattern for region $name"
  }
  puts "floorplan: region $name holds $members registers"
}

set slice_band  20.0
set slice_north [expr {$strip_low + $slice_band}]
foreach x $head_x index {0 1 2 3} {
  register_region slice_$index [list $x $strip_low [expr {$x + $head_width}] $slice_north] \
    "^g_slice\\\[$index\\\]\\."
}

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

source flow/pins.tcl

proc plane_pins {plane} {
  return [concat pl${plane}_valid pl${plane}_sof pl${plane}_eol \
    [bus_bits pl${plane}_data 0 63] pl${plane}_ready]
}

proc pixel_pins {head} {
  return [concat px${head}_de px${head}_hsync px${head}_vsync [bus_bits px${head}_data 0 29]]
}

# North edge in the display pipe's order: for each head its two default
# planes and its pixel output, over the head's own width. The fetch group,
# clock and reset sit in the channel between heads 1 and 2.
set groups {}
foreach head $heads x $head_x index {0 1 2 3} {
  set pins [concat [plane_pins [expr {2 * $index}]] [plane_pins [expr {2 * $index + 1}]] \
    [pixel_pins $index]]
  lappend groups [list $pins $x [expr {$x + $head_width}]]
}
set middle_west [expr {[lindex $head_x 1] + $head_width}]
set middle_east [lindex $head_x 2]
set fetch [concat fc_valid [ports_matching {fc_plane\[[0-9]+\]}] fc_sof \
  [ports_matching {fe_ready\[[0-9]+\]}] clk rst_n]

foreach group $groups {
  lassign $group pins from to
  place_pin_row $pins north $pin_layer_vertical $from $to
}
place_pin_row $fetch north $pin_layer_vertical $middle_west $middle_east

# Ring and test controls in the middle of the south edge, scan at its west end
set south [concat ring_clk ring_rst_n [ports_matching {ring_in_.*}] \
  [ports_matching {ring_out_.*}] scan_en test_mode]
place_pin_row $south south $pin_layer_vertical $south_from $south_to
set scan [concat [ports_matching {scan_in\[[0-9]+\]}] [ports_matching {scan_out\[[0-9]+\]}]]
place_pin_row $scan south $pin_layer_vertical [expr {$west_from + 0.5}] $west_to
check_pins_placed

# ----------------------------------------------------------------------------
# Ingress buffers
# ----------------------------------------------------------------------------

# Each plane's buffer stands at the north of the strip, under its plane's
# pins, with its pin edge to the west facing the logic that writes and reads
# it across at least 15 um.
set core_north [expr {$die_height - $core_margin}]
set buffer_height [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getHeight]]
foreach buffer $buffers plane {0 1 2 3 4 5 6 7} {
  set x [expr {([pin_center pl${plane}_valid] + [pin_center pl${plane}_ready]) / 2}]
  place_macro -macro_name [$buffer getName] \
    -location [list $x [expr {$core_north - $buffer_height - 2.0}]] -orientation R0
  $buffer setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
