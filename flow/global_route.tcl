# ============================================================================
# global_route.tcl : global route and repair on its parasitics
# ============================================================================

source flow/common.tcl
source flow/pnr.tcl

load_design 4_cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 6 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_incremental.rpt

estimate_parasitics -global_routing
global_connect
report_stage 5_1_grt
report_clocks 5_1_grt
save_stage 5_1_grt
