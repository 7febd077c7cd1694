#!/usr/bin/env bash
# ============================================================================
# bist_netlist.sh : memory BIST on the top and head netlists together
# ============================================================================
set -uo pipefail

usage() {
  echo "usage: checks/bist_netlist.sh HEAD TOP [OUT]          netlists (.v) or databases (.odb)"
  echo "       checks/bist_netlist.sh cases HEAD TOP [OUT]"
  exit 2
}

threads=${THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

command=${1:-}
if [ "$command" = cases ]; then
  shift
fi
[ $# -ge 2 ] || usage
head_input=$1
top_input=$2
out=${3:-build/scanchk/bist}
mkdir -p "$out"

for tool in verilator yosys openroad patch; do
  if ! command -v $tool > /dev/null; then
    echo "BIST FAIL: $tool not found"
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

# Verilator build with the given macro models, then the run. Power-up state
# is random, so that no result rests on flops or words starting at 0.
run_bist() {
  local dir=$1 models=$2
  rm -rf "${dir:?}/bist"
  if ! verilator --binary --timing -fno-dfg --x-assign unique --x-initial unique \
         -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --timescale 1ns/1ps \
         -j "$threads" --build-jobs "$threads" --threads 1 \
         -Mdir "$dir/bist" --top-module bist_netlist_tb \
         "$out/asap7_cells.v" checks/models/ICGx1_ASAP7_75t_R.v \
         "$models/checks/models/fakeram_256x128.v" "$models/rtl/macro/fakeregfile_64x64.sv" \
         "$head" "$top" checks/bist_netlist_tb.sv \
         > "$dir/bist.build.log" 2>&1; then
    echo "BIST FAIL: Verilator, see $dir/bist.build.log"
    return 1
  fi

  timeout 600 "$dir/bist/Vbist_netlist_tb" +verilator+rand+reset+2 +verilator+seed+7 \
    > "$dir/bist.sim.log" 2>&1
  grep -E "^BIST" "$dir/bist.sim.log" || echo "BIST FAIL: no result, see $dir/bist.sim.log"
  grep -q "^BIST PASS" "$dir/bist.sim.log"
}

# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

start=$SECONDS
head=$(netlist_of "$head_input" "$out/dcx_head.v") || { echo "BIST FAIL: no head netlist from $head_input"; exit 1; }
top=$(netlist_of "$top_input" "$out/amalfi_dcx.v") || { echo "BIST FAIL: no top netlist from $top_input"; exit 1; }

# Cell models from the Liberty
if ! FLOW_HOME=$flow_home OUT=$out/asap7_cells.v yosys -q -c checks/cell_models.tcl \
       > "$out/cell_models.log" 2>&1; then
  cat "$out/cell_models.log"
  echo "BIST FAIL: no cell models"
  exit 1
fi

# ============================================================================
# Bad input
# ============================================================================

# Copies of both macro models with a stuck bit must fail every BIST on every
# macro
if [ "$command" = cases ]; then
  models=$out/cases/models
  rm -rf "$models"
  mkdir -p "$models/checks/models" "$models/rtl/macro"
  cp checks/models/fakeram_256x128.v "$models/checks/models/"
  cp rtl/macro/fakeregfile_64x64.sv "$models/rtl/macro/"
  if ! patch -s -d "$models" -p0 < tests/cases/bist_stuck_bits.patch > "$out/cases/bist_stuck_bits.log" 2>&1; then
    cat "$out/cases/bist_stuck_bits.log"
    echo "case bist_stuck_bits: the bad input could not be made"
    exit 1
  fi
  run_bist "$out/cases" "$models"
  status=$?
  seen=$(grep -m1 -E "^BIST FAIL: .* 00ff0f04 after; BIST_FAIL 0000000f 0000000f 0000000f 0000000f" \
           "$out/cases/bist.sim.log")
  if [ $status -ne 0 ] && [ -n "$seen" ]; then
    echo "case bist_stuck_bits: fails as it must: $seen"
    exit 0
  fi
  echo "case bist_stuck_bits: NOT AS EXPECTED (exit $status), see $out/cases/bist.sim.log"
  exit 1
fi

# ============================================================================
# Run
# ============================================================================

if ! run_bist "$out" .; then
  echo "BIST FAIL ($((SECONDS - start)) s)"
  exit 1
fi
echo "BIST PASS: 8 ingress buffers and 16 banks ($((SECONDS - start)) s)"
