# ============================================================================
# resize.tcl : electrical repair and detailed placement of a level
# ============================================================================

source flow/common.tcl

load_design 3_1_place_gp
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_design
detailed_placement

global_connect
estimate_parasitics -placement
report_stage 3_2_place_resized
save_stage 3_2_place_resized
