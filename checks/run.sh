#!/usr/bin/env bash
# ============================================================================
# run.sh : runs the layout checks and their bad-input cases
# ============================================================================
set -uo pipefail

# Inputs come from the arguments alone
unset ODB NETLIST SETUP STAGE

threads=${THREADS:-4}
out=build/checks
mkdir -p "$out/cases"

usage() {
  echo "usage: checks/run.sh floorplan LEVEL floorplan|global|placed|routed [ODB]"
  echo "       checks/run.sh slvt|gated LEVEL [ODB or netlist.v]"
  echo "       checks/run.sh cases"
  exit 2
}

openroad_script() {
  openroad -no_init -no_splash -exit -threads "$threads" "$@"
}

# A check's whole output goes to its log, and its verdict lines to the terminal
run_check() {
  local check=$1 log=$2
  openroad_script "checks/$check.tcl" > "$log" 2>&1
  local status=$?
  grep -v -E '^\[(INFO|WARNING)' "$log"
  return $status
}

input_variable() {
  case $1 in
    *.v) echo NETLIST ;;
    *)   echo ODB ;;
  esac
}

# ----------------------------------------------------------------------------
# Single checks
# ----------------------------------------------------------------------------

command=${1:-}
case $command in
  floorplan)
    [ $# -ge 3 ] || usage
    export LEVEL=$2 STAGE=$3
    [ $# -ge 4 ] && export ODB=$4
    run_check floorplan "$out/floorplan_${LEVEL}_$STAGE.log"
    exit $?
    ;;
  slvt|gated)
    [ $# -ge 2 ] || usage
    level=$2
    input=${3:-build/$level/3_place.odb}
    script=$([ "$command" = slvt ] && echo slvt_share || echo gated_flops)
    export LEVEL=$level
    export "$(input_variable "$input")=$input"
    run_check "$script" "$out/${command}_$level.log"
    exit $?
    ;;
  cases)
    ;;
  *)
    usage
    ;;
esac

# ============================================================================
# Bad inputs
# ============================================================================

# Each case writes a damaged copy of a good database or setting, and the
# check must then fail on the named line. The unstitched copy is also run
# as a floorplan, the one stage at which open chains are allowed.
head=${HEAD_ODB:-build/dcx_head/3_place.odb}
top=${TOP_ODB:-build/amalfi_dcx/3_place.odb}
top_stage=${TOP_STAGE:-placed}

#     case                    check      level       stage        expect  line
cases=(
  "head_bank_rotated         floorplan  dcx_head    placed       fail    FAIL  bank orientations"
  "head_pin_wrong_edge       floorplan  dcx_head    placed       fail    FAIL  pins on the east edge"
  "head_core_shrunk          floorplan  dcx_head    placed       fail    FAIL  utilization"
  "head_layers_setting       floorplan  dcx_head    placed       fail    FAIL  setting signal_layers"
  "head_chain_end_sync       floorplan  dcx_head    placed       fail    FAIL  chain ends"
  "head_chain_clock          floorplan  dcx_head    placed       fail    FAIL  chain clocks"
  "head_unstitched           floorplan  dcx_head    placed       fail    FAIL  scan chains"
  "head_unstitched           floorplan  dcx_head    floorplan    pass    SKIP  scan chains"
  "top_heads_swapped         floorplan  amalfi_dcx  $top_stage   fail    FAIL  heads west to east"
  "top_clock_pins_moved      floorplan  amalfi_dcx  $top_stage   fail    FAIL  north pin order"
  "top_chain_head_order      floorplan  amalfi_dcx  $top_stage   fail    FAIL  chain order"
  "top_channel_row           floorplan  amalfi_dcx  $top_stage   fail    FAIL  rows outside keep-outs"
  "slvt_swapped              slvt_share dcx_head    -            fail    SLVT FAIL"
  "gated_bypassed            gated_flops dcx_head   -            fail    GATED FAIL"
)

missed=0
for entry in "${cases[@]}"; do
  read -r name check level stage expect line <<< "$entry"
  base=$([ "$level" = dcx_head ] && echo "$head" || echo "$top")
  log=$out/cases/${name}_$stage.log

  # Damaged copy
  if [ "$name" = head_layers_setting ]; then
    copy=$out/cases/$name/setup.tcl
  else
    copy=$out/cases/$name.odb
  fi
  if ! IN=$base OUT=$copy openroad_script "tests/cases/$name.tcl" > "$out/cases/$name.build.log" 2>&1; then
    echo "case $name ($stage): the bad input could not be made, see $out/cases/$name.build.log"
    missed=$((missed + 1))
    continue
  fi

  # Check on the copy
  if [ "$name" = head_layers_setting ]; then
    LEVEL=$level STAGE=$stage ODB=$base SETUP=$copy openroad_script "checks/$check.tcl" > "$log" 2>&1
  else
    LEVEL=$level STAGE=$stage ODB=$copy openroad_script "checks/$check.tcl" > "$log" 2>&1
  fi
  status=$?

  seen=$(grep -m1 -F "$line" "$log")
  if [ "$expect" = fail ] && [ $status -ne 0 ] && [ -n "$seen" ]; then
    echo "case $name ($stage): fails as it must: $seen"
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && [ -n "$seen" ]; then
    echo "case $name ($stage): passes with the scan skipped: $seen"
  else
    echo "case $name ($stage): NOT AS EXPECTED (exit $status), see $log"
    missed=$((missed + 1))
  fi
done

if [ $missed -gt 0 ]; then
  echo "CASES FAIL: $missed of ${#cases[@]} not as expected"
  exit 1
fi
echo "CASES PASS: ${#cases[@]} of ${#cases[@]}"
