#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of the head and top netlists
# ============================================================================
set -uo pipefail

usage() {
  echo "usage: checks/scan_shift.sh HEAD TOP [OUT]     netlists (.v) or databases (.odb)"
  echo "       checks/scan_shift.sh cases HEAD [OUT]"
  exit 2
}

threads=${THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

command=${1:-}
case $command in
  cases)
    [ $# -ge 2 ] || usage
    head_input=$2
    out=${3:-build/scanchk/scan}
    ;;
  ""|-*)
    usage
    ;;
  *)
    [ $# -ge 2 ] || usage
    head_input=$1
    top_input=$2
    out=${3:-build/scanchk/scan}
    ;;
esac
mkdir -p "$out"

for tool in verilator yosys tclsh openroad; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FAIL: $tool not found"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# A database is written out as a netlist first
netlist_of() {
  local input=$1 output=$2
  case $input in
    *.v)
      [ -f "$input" ] && echo "$input"
      ;;
    *.odb)
      [ -f "$input" ] || return 1
      printf 'read_db %s\nwrite_verilog %s\n' "$input" "$output" > "$output.tcl"
      rm -f "$output"
      openroad -no_init -no_splash -exit -threads "$threads" "$output.tcl" > "$output.log" 2>&1 \
        && [ -f "$output" ] && echo "$output"
      ;;
    *)
      return 1
      ;;
  esac
}

# Chain lengths and inversions from the netlists, one line a chain
trace_chains() {
  local dir=$1
  shift
  tclsh checks/scan_chains.tcl "$@" > "$dir/chains.txt" 2>&1
  local status=$?
  cat "$dir/chains.txt"
  return $status
}

# One level's Verilator build, then the shift with the traced figures. The
# latency in shifts is the flop count, since a lockup latch passes its bit in
# the low phase to the flop that takes it at the next edge. A chain that
# could not be traced is given length -1, and the bench reports what comes
# out of it.
simulate_level() {
  local level=$1 dir=$2
  shift 2
  local plusargs=() line length invert
  for chain in 0 1 2 3 4 5 6 7; do
    line=$(grep -E "^$level chain $chain  flops" "$dir/chains.txt")
    if [ -n "$line" ]; then
      read -r _ _ _ _ length _ _ _ invert _ <<< "$line"
    else
      length=-1
      invert=0
    fi
    plusargs+=("+length$chain=$length" "+invert$chain=$invert")
  done

  rm -rf "${dir:?}/$level"
  if ! verilator --binary --timing -fno-dfg --x-assign unique --x-initial unique \
         -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --timescale 1ns/1ps \
         -j "$threads" --build-jobs "$threads" --threads 1 \
         -Mdir "$dir/$level" --top-module scan_shift_tb -DDUT="$level" \
         "$out/asap7_cells.v" checks/models/ICGx1_ASAP7_75t_R.v checks/models/fakeram_256x128.v \
         rtl/macro/fakeregfile_64x64.sv "$@" checks/scan_shift_tb.sv \
         > "$dir/$level.build.log" 2>&1; then
    echo "SCAN FAIL $level: Verilator, see $dir/$level.build.log"
    return 1
  fi

  timeout 600 "$dir/$level/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" \
    > "$dir/$level.sim.log" 2>&1
  grep -E "^SCAN" "$dir/$level.sim.log" || echo "SCAN FAIL $level: no result, see $dir/$level.sim.log"
  grep -q "^SCAN PASS $level" "$dir/$level.sim.log"
}

# ----------------------------------------------------------------------------
# Cell models from the Liberty
# ----------------------------------------------------------------------------

start=$SECONDS
if ! FLOW_HOME=$flow_home OUT=$out/asap7_cells.v yosys -q -c checks/cell_models.tcl \
       > "$out/cell_models.log" 2>&1; then
  cat "$out/cell_models.log"
  echo "SCAN FAIL: no cell models"
  exit 1
fi

# ============================================================================
# Bad input
# ============================================================================

# One scan flop of the head gets its scan input tied low, which must fail
# its chain in the trace and in the shift.
if [ "$command" = cases ]; then
  mkdir -p "$out/cases"
  head=$(netlist_of "$head_input" "$out/cases/dcx_head.v") || { echo "SCAN FAIL: no head netlist"; exit 1; }
  copy=$out/cases/head_scan_cut.v
  if ! IN=$head OUT=$copy tclsh tests/cases/head_scan_cut.tcl > "$out/cases/head_scan_cut.log" 2>&1; then
    cat "$out/cases/head_scan_cut.log"
    echo "case head_scan_cut: the bad input could not be made"
    exit 1
  fi
  cat "$out/cases/head_scan_cut.log"
  trace_chains "$out/cases" "$copy"
  traced=$?
  simulate_level dcx_head "$out/cases" "$copy"
  shifted=$?
  seen=$(grep -m1 -E "^SCAN dcx_head chain .*FAIL" "$out/cases/dcx_head.sim.log")
  if [ $traced -ne 0 ] && [ $shifted -ne 0 ] && [ -n "$seen" ]; then
    echo "case head_scan_cut: fails as it must: $seen"
    exit 0
  fi
  echo "case head_scan_cut: NOT AS EXPECTED (trace $traced, shift $shifted)"
  exit 1
fi

# ============================================================================
# Head alone, then the top with the head beneath it
# ============================================================================

head=$(netlist_of "$head_input" "$out/dcx_head.v") || { echo "SCAN FAIL: no head netlist from $head_input"; exit 1; }
top=$(netlist_of "$top_input" "$out/amalfi_dcx.v") || { echo "SCAN FAIL: no top netlist from $top_input"; exit 1; }

status=0
trace_chains "$out" "$head" "$top" || status=1
simulate_level dcx_head "$out" "$head" || status=1
simulate_level amalfi_dcx "$out" "$head" "$top" || status=1

if [ $status -ne 0 ]; then
  echo "SCAN FAIL ($((SECONDS - start)) s)"
  exit 1
fi
echo "SCAN PASS: every chain of both levels ($((SECONDS - start)) s)"
