# ============================================================================
# ci_check.tcl : constraint, macro and supply checks after global placement
# ============================================================================

source flow/common.tcl
source flow/checks.tcl

load_design 3_1_place_gp

# A name that matches nothing stops here
read_constraints

set faults 0
incr faults [check_unconstrained]
incr faults [check_macros]
incr faults [check_supplies]

if {$faults > 0} {
  puts "ci-flow: FAIL, $faults faults"
  exit 1
}
puts "ci-flow: PASS"
