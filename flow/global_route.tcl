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

# Incremental routing during repair stopped the top's run 06 at the first
# setup move with GRT-0228 (an edge usage of 65535). A level that sets
# grt_incremental_repair to 0 repairs on the first route's parasitics and is
# then routed again whole.
if {![info exists grt_incremental_repair]} {
  set grt_incremental_repair 1
}
if {$grt_incremental_repair} {
  global_route -start_incremental
}
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100

# Without incremental routing, hold repair legalized after every move and had
# not ended after 20 minutes on the top (run 06). The routed ECO repairs the
# top's hold instead, on extracted parasitics.
if {$grt_incremental_repair} {
  repair_timing -hold -hold_margin 6 -max_buffer_percent 20
}
detailed_placement
check_placement -verbose
if {$grt_incremental_repair} {
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_incremental.rpt
} else {
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/5_1_grt_incremental.rpt
}

estimate_parasitics -global_routing
global_connect
report_stage 5_1_grt
report_clocks 5_1_grt
save_stage 5_1_grt
