#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset simulation of amalfi_dcx in Icarus
# ============================================================================
set -euo pipefail

design=${1:-designs/amalfi_dcx.json}
out=${2:-build/checks/reset_x}

mkdir -p "$out"

# RTL files from the design description
mapfile -t files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ ${#files[@]} -eq 0 ]; then
  echo "RESET_X FAIL: no RTL files in $design"
  exit 1
fi

# Cell and macro models of the project's own, since the kit's Verilog uses
# specify forms that Icarus rejects
models=(
  checks/models/ICGx1_ASAP7_75t_R.v
  checks/models/fakeram_256x128.v
  rtl/macro/fakeregfile_64x64.sv
)

iverilog -g2012 -gno-specify -o "$out/sim" -s reset_x_tb "${files[@]}" "${models[@]}" checks/reset_x_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "RESET_X FAIL: compile"; exit 1; }

timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log" | grep -E '^RESET_X' || true

grep -q '^RESET_X PASS' "$out/sim.log"
