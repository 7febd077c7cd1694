# ============================================================================
# repair_timing.tcl : setup repair at the slow corner after placement
# ============================================================================

source flow/common.tcl

load_design 3_2_place_resized
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
