# ============================================================================
# floorplan.tcl : floorplan, power grid and scan swap of a level
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/scan.tcl

load_design 1_synth
read_constraints

# Synthesis buffers are left to the repair after placement
remove_buffers

source flow/$level/floorplan.tcl
source flow/$level/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

swap_scan_flops
connect_gate_test_enables

# One tie cell for each load
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
global_connect

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------

if {[check_macros] > 0} {
  error "floorplan: illegal macro placement"
}
if {[check_supplies] > 0} {
  error "floorplan: unconnected supply"
}

report_stage 2_floorplan
save_stage 2_floorplan
