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
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

# Extraction drops the router's patches, so the database is written first.
save_stage 5_2_route

set drc_file $build_dir/reports/5_2_route_drc.rpt
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route: $violations violations left"

extract_routed $build_dir/5_2_route.spef
report_stage 5_2_route
report_clocks 5_2_route
