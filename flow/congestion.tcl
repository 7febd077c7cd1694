# ============================================================================
# congestion.tcl : trial global route of a placed level
# ============================================================================

source flow/common.tcl

load_design 3_place
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_stage 3_place_routed
