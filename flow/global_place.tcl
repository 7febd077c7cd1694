# ============================================================================
# global_place.tcl : timing-driven global placement of a level
# ============================================================================

source flow/common.tcl

load_design 2_floorplan
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers

set place_options [list -timing_driven -density $place_density]
if {$place_routability_driven} {
  lappend place_options -routability_driven
}
global_placement {*}$place_options

# Regions guide global placement only. The legalizer keeps every other cell
# out of a region, including the anonymous logic of its own registers, so the
# regions are removed before it runs.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan.tcl

# The RTL chains the hardened blocks in the order of their names, and the
# level's own segment follows the last of them.
set hops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $synth_hard_blocks} {
    lappend hops [$inst getName]
  }
}
stitch_scan_chains $scan_chains clk ring_clk $scan_lockup [lsort -dictionary $hops]
global_connect

estimate_parasitics -placement
report_stage 3_1_place_gp
save_stage 3_1_place_gp
