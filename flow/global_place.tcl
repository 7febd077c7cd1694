# ============================================================================
# global_place.tcl : timing-driven global placement of a level
# ============================================================================

source flow/common.tcl

load_design 2_floorplan
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

global_connect
estimate_parasitics -placement
report_stage 3_1_place_gp
save_stage 3_1_place_gp
