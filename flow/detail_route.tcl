# ============================================================================
# detail_route.tcl : detailed route of a level
# ============================================================================

source flow/common.tcl
source flow/pnr.tcl

load_design 5_1_grt
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

set drc_report [read [set channel [open $build_dir/reports/5_2_route_drc.rpt]]]
close $channel
puts "route: [regexp -all -line {^\s*violation type} $drc_report] violations left"

extract_routed $build_dir/5_2_route.spef
report_stage 5_2_route
report_clocks 5_2_route
save_stage 5_2_route
