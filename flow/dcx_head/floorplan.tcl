# ============================================================================
# floorplan.tcl : dcx_head outline, line-buffer banks, pins and taps
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * \
                [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

set banks {}
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend banks [list [$inst getName] $inst]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}

# Bank order follows the instance names, bank 0 first
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 line-buffer banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_area   [expr {4 * [master_area $bank_master]}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Taps: two end caps per row plus one tap every 25 um, with the rows beside
# the banks split in two.
set routed_area [expr {($cell_area + $scan_area) * (1.0 + $routed_growth)}]
set tap_master  [$db findMaster TAPCELL_ASAP7_75t_L]
set row_height  0.27

proc head_core {area} {
  global aspect_max
  set width [expr {sqrt($area / $aspect_max)}]
  return [list $width [expr {$area / $width}]]
}

set core_area [expr {($routed_area + $bank_area) / $target_utilization}]
lassign [head_core $core_area] core_width core_height
set rows      [expr {$core_height / $row_height}]
set bank_rows [expr {($bank_height + 2.0) / $row_height}]
set taps      [expr {$rows * (2 + $core_width / 25.0) + 2 * $bank_rows}]
set tap_area  [expr {$taps * [master_area $tap_master]}]
set core_area [expr {($routed_area + $bank_area + $tap_area) / $target_utilization}]
lassign [head_core $core_area] core_width core_height

# The two bank pairs and their channels set the least width
set width_min [expr {4 * $bank_width + 2 * $bank_channel_min}]
if {$core_width < $width_min} {
  set core_width  $width_min
  set core_height [expr {$core_area / $core_width}]
}

# Two rows and four sites as the grid of the outline, widened until the
# rounded outline keeps the aspect
set core_width [expr {ceil($core_width / 0.216) * 0.216}]
while {1} {
  set core_height [expr {ceil($core_area / $core_width / 0.54) * 0.54}]
  set aspect [expr {$core_height / $core_width}]
  if {$aspect <= $aspect_max + 1e-9} {
    break
  }
  set core_width [expr {$core_width + 0.216}]
}
if {$aspect < 1.0} {
  error "floorplan: aspect 1:[format %.2f $aspect] is wider than tall"
}

puts [format "floorplan: cells %.1f um2, scan %.1f um2, routed estimate %.1f um2" \
  $cell_area $scan_area $routed_area]
puts [format "floorplan: banks %.1f um2, taps %.1f um2, core %.3f x %.3f um, aspect 1:%.2f" \
  $bank_area $tap_area $core_width $core_height $aspect]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Line-buffer banks
# ----------------------------------------------------------------------------

# Two mirrored pairs along the south edge. Banks 0 and 2 are flipped so that
# their pins face east, banks 1 and 3 keep their pins to the west, and each
# pair faces a channel for its address and data logic.
set core_west  $core_margin
set core_east  [expr {$core_margin + $core_width}]
set core_south $core_margin
set channel    [expr {floor(($core_width - 4 * $bank_width) / 2 * 1000) / 1000}]

set bank_places [list \
  [list $core_west MY] \
  [list [expr {$core_west + $bank_width + $channel}] R0] \
  [list [expr {$core_west + 2 * $bank_width + $channel}] MY] \
  [list [expr {$core_east - $bank_width}] R0]]

foreach bank $banks place $bank_places {
  lassign $place x orientation
  place_macro -macro_name [$bank getName] -location [list $x $core_south] \
    -orientation $orientation
  $bank setPlacementStatus FIRM
}

# Report the placed channels, which the track snap may have moved
set edges {}
foreach bank $banks {
  set box [$bank getBBox]
  lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
set channel_west [expr {[lindex $edges 2] - [lindex $edges 1]}]
set channel_east [expr {[lindex $edges 6] - [lindex $edges 5]}]
puts [format "floorplan: bank channels %.3f and %.3f um" $channel_west $channel_east]
if {min($channel_west, $channel_east) < $bank_channel_min} {
  error "floorplan: a bank channel is below $bank_channel_min um"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pins.tcl

set lanes [expr {[bus_width xb_data] / 64}]
set slots [bus_width xb_ready]
set level_bits [expr {[bus_width fl_level] / $slots}]
set wait_bits  [expr {[bus_width fl_wait] / $slots}]
set size_bits  [expr {[bus_width fl_size] / $slots}]

# North edge, west to east: the crossbar lanes, clock and reset, the slot
# status that returns to the arbiter, then the pixel output, which the top
# takes on to its north edge east of the head's planes.
set north {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {bus width} {xb_valid 1 xb_slot 2 xb_sof 1 xb_eol 1 xb_data 64} {
    if {[port_exists $bus]} {
      lappend north {*}[bus_bits $bus [expr {$width * $lane}] [expr {$width * $lane + $width - 1}]]
    }
  }
}
lappend north clk rst_n
for {set slot 0} {$slot < $slots} {incr slot} {
  lappend north [bit_name xb_ready $slot] [bit_name sl_active $slot] [bit_name sl_live $slot]
  lappend north {*}[bus_bits fl_size [expr {$size_bits * $slot}] \
    [expr {$size_bits * $slot + $size_bits - 1}]]
  lappend north {*}[bus_bits fl_level [expr {$level_bits * $slot}] \
    [expr {$level_bits * $slot + $level_bits - 1}]]
  lappend north {*}[bus_bits fl_wait [expr {$wait_bits * $slot}] \
    [expr {$wait_bits * $slot + $wait_bits - 1}]]
}
lappend north sl_frame hd_on hd_bist_start hd_bist_busy hd_bist_fail
lappend north px_de px_hsync px_vsync {*}[ports_matching {px_data\[[0-9]+\]}]

# Ring and scan cross the west and east edges above the banks, so that they
# hop from head to head across the channel.
set west [concat ring_clk ring_rst_n [ports_matching {ring_in_.*}] \
  scan_en test_mode [ports_matching {scan_in\[[0-9]+\]}]]
set east [concat [ports_matching {ring_out_.*}] [ports_matching {scan_out\[[0-9]+\]}]]

set side_low  [expr {$core_south + $bank_height + 5.0}]
set side_high [expr {$die_height - 5.0}]
place_pin_row $north north $pin_layer_vertical 2.0 [expr {$die_width - 2.0}]
place_pin_row $west  west  $pin_layer_horizontal $side_low $side_high
place_pin_row $east  east  $pin_layer_horizontal $side_low $side_high
check_pins_placed
