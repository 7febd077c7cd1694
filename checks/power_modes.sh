#!/usr/bin/env bash
# ============================================================================
# power_modes.sh : cell power by workload and SRAM enables
# ============================================================================
set -uo pipefail

usage() {
  echo "usage: checks/power_modes.sh HEAD.v TOP.v HEAD.spef TOP.spef [OUT]"
  echo "       checks/power_modes.sh cases HEAD.v TOP.v HEAD.spef TOP.spef [OUT]"
  echo "       checks/power_modes.sh breakdown HEAD.v TOP.v HEAD.spef TOP.spef RUNS [OUT]"
  echo "       checks/power_modes.sh breakdown-cases HEAD.v TOP.v HEAD.spef TOP.spef RUNS [OUT]"
  exit 2
}

threads=${THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

command=${1:-}
case $command in
  cases|breakdown|breakdown-cases) shift ;;
esac
[ $# -ge 4 ] || usage
head_netlist=$1
top_netlist=$2
head_spef=$3
top_spef=$4
if [ "$command" = breakdown ] || [ "$command" = breakdown-cases ]; then
  [ $# -ge 5 ] || usage
  saif_dir=$5
  out=${6:-build/power_breakdown}
else
  out=${5:-build/power_modes}
fi
mkdir -p "$out"

for tool in verilator yosys sta awk sed; do
  if ! command -v $tool > /dev/null; then
    echo "POWER_MODES FAIL: $tool not found"
    exit 1
  fi
done
for input in "$head_netlist" "$top_netlist" "$head_spef" "$top_spef"; do
  if [ ! -s "$input" ]; then
    echo "POWER_MODES FAIL: no input $input"
    exit 1
  fi
done

# Bars of the specification, in percent of full-load cell power
idle_bar=15
partial_bar=35

# Heads on and planes assigned in each run of tb/dcx_tb.sv
#     run        heads  planes
runs=(
  "full_load   f      ff"
  "idle        0      00"
  "partial     1      03"
)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Enable pins as the macros' Liberty and models name them
check_pins() {
  local lib=$flow_home/platforms/asap7/lib/NLDM
  local entry macro model pin
  for entry in "fakeram_256x128 checks/models/fakeram_256x128.v ce_in" \
               "fakeregfile_64x64 rtl/macro/fakeregfile_64x64.sv wen_in" \
               "fakeregfile_64x64 rtl/macro/fakeregfile_64x64.sv ren_in"; do
    read -r macro model pin <<< "$entry"
    if ! grep -q -E "^\s*pin\s*\(\s*$pin\s*\)" "$lib/$macro.lib" || ! grep -q -w "$pin" "$model"; then
      echo "SRAM_ENABLE FAIL: no pin $pin in $lib/$macro.lib or $model"
      return 1
    fi
  done
}

# Verilator build of the bench on both netlists, with the watch bound in.
# Netlist nets are named _N_, which Verilator leaves out of a trace unless
# told, and then the combinational cells get no activity. The banks take the
# bench's own model, which holds the package of its BIST fault.
build_bench() {
  local dir=$1 head=$2 top=$3 trace=${4-"--trace-saif --trace-underscore"}
  rm -rf "${dir:?}/bench"
  if ! verilator --binary --timing -fno-dfg --x-assign unique --x-initial unique $trace \
         -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --timescale 1ns/1ps \
         -j "$threads" --build-jobs "$threads" --threads 1 \
         -Mdir "$dir/bench" --top-module dcx_tb \
         "$out/asap7_cells.v" checks/models/ICGx1_ASAP7_75t_R.v \
         tb/fakeram_256x128.sv rtl/macro/fakeregfile_64x64.sv \
         "$head" "$top" \
         rtl/dcx_pkg.sv model/dcx_model_pkg.sv tb/dcx_fetch_settings.sv tb/dcx_watchdog.sv \
         tb/dcx_fetch_engine.sv tb/dcx_credit_monitor.sv tb/dcx_display_checker.sv \
         tb/dcx_ring_master.sv tb/dcx_tb.sv checks/power_modes_watch.sv \
         > "$dir/bench.build.log" 2>&1; then
    echo "POWER_MODES FAIL: Verilator, see $dir/bench.build.log"
    return 1
  fi
}

# One bench run. The SAIF writer states its duration from time 0, so the
# duration and every T0 are cut to the window before the SAIF is read. Only
# the bench's own scope is kept, because the packages come out as further
# top-level scopes, which OpenSTA refuses.
simulate() {
  local dir=$1 run=$2 heads=$3 planes=$4 trace=${5:-yes}
  local log=$dir/$run.sim.log
  timeout 1200 "$dir/bench/Vdcx_tb" +test=$run +period_ns=1.0 +power_heads=$heads +power_planes=$planes \
    +saif="$dir/$run.raw.saif" +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1
  if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "POWER_MODES FAIL: $run did not pass its bench, see $log"
    return 1
  fi

  local start end
  start=$(awk '/^POWER_WINDOW start/ {print $3}' "$log")
  end=$(awk '/^POWER_WINDOW end/ {print $3}' "$log")
  if [ -z "$start" ] || [ -z "$end" ]; then
    echo "POWER_MODES FAIL: $run gave no activity window, see $log"
    return 1
  fi
  [ "$trace" = yes ] || return 0
  if [ ! -s "$dir/$run.raw.saif" ]; then
    echo "POWER_MODES FAIL: $run gave no SAIF, see $log"
    return 1
  fi
  awk -v start="$start" '
    BEGIN { keep = 1 }
    /^\(DURATION / { sub(/[0-9]+/, substr($2, 1, length($2) - 1) - start) }
    /^ \(INSTANCE / { keep = ($2 == "dcx_tb") }
    !keep { if ($0 == " )") keep = 1; next }
    {
      line = $0
      while (match(line, /\(T0 [0-9]+\)/)) {
        value = substr(line, RSTART + 4, RLENGTH - 5) - start
        printf "%s(T0 %d)", substr(line, 1, RSTART - 1), value
        line = substr(line, RSTART + RLENGTH)
      }
      print line
    }' "$dir/$run.raw.saif" > "$dir/$run.saif" && rm -f "$dir/$run.raw.saif"
  echo "$run: window $start to $end ps, $(( (end - start) / 1000 )) ns"
}

# Enable verdict of one run from the watch lines
judge_enables() {
  local dir=$1 run=$2
  local log=$dir/$run.sim.log
  local watched failed unseen
  grep "^SRAM_ENABLE FAIL" "$log"
  watched=$(grep -c "^SRAM_WATCH " "$log")
  failed=$(grep -c "^SRAM_ENABLE FAIL" "$log")
  if [ "$watched" -ne 32 ]; then
    echo "SRAM_ENABLE FAIL: $run watched $watched pins, not the 32 of 24 macros"
    return 1
  fi

  # A pin of an enabled owner that never rose means a dead simulation
  unseen=$(awk '/^SRAM_WATCH / && $6 == "on" && $7 == 0 {print $2, $3}' "$log")
  awk -v run="$run" '/^SRAM_WATCH / {
      key = $6; pins[key]++; if ($7 > 0) seen[key]++; cycles[key] += $7 }
    END {
      printf "%s: %d pins of enabled owners, %d seen asserted (%d cycles); %d pins of disabled owners, %d asserted\n",
        run, pins["on"], seen["on"], cycles["on"], pins["off"], seen["off"] }' "$log"
  [ "$failed" -eq 0 ] || return 1
  if [ -n "$unseen" ]; then
    echo "SRAM_ENABLE FAIL: $run never asserted $unseen"
    return 1
  fi
}

# Power of one run at the typical corner, in mW
measure_power() {
  local dir=$1 run=$2 fixture=${3:-}
  local log=$dir/$run.sta.log
  if ! FLOW_HOME=$flow_home OUT=$dir RUN=$run SAIF=$dir/$run.saif FIXTURE=$fixture \
         HEAD_NETLIST=$head_netlist TOP_NETLIST=$top_netlist HEAD_SPEF=$head_spef TOP_SPEF=$top_spef \
         sta -no_init -no_splash -exit checks/power_modes.tcl > "$log" 2>&1; then
    echo "POWER_MODES FAIL: $run power analysis, see $log"
    return 1
  fi

  local annotated total macros count
  annotated=$(awk 'NF == 2 && $1 == "unannotated" {missing = $2} NF == 2 && $1 != "unannotated" {found += $2}
                   END {if (found + missing > 0) printf "%.1f", 100 * found / (found + missing)}' \
                "$dir/$run.annotation.rpt")
  total=$(awk '$1 == "Total" && NF == 6 {printf "%.4f", $5 * 1000}' "$dir/$run.power.rpt")
  macros=$(awk '$NF ~ /^fake|u_macro/ && NF >= 5 {sum += $4; count++} END {if (count) printf "%.4f %d", sum * 1000, count}' \
             "$dir/$run.macros.rpt")
  read -r macros count <<< "$macros"
  if [ -z "$total" ] || [ -z "$macros" ] || [ "${count:-0}" -ne 24 ] || [ -z "$annotated" ]; then
    echo "POWER_MODES FAIL: $run has no total, macro or annotation figure, see $dir/$run.*.rpt"
    return 1
  fi
  awk -v run="$run" -v total="$total" -v macros="$macros" -v annotated="$annotated" 'BEGIN {
      printf "%s: cells %.3f mW, macros %.3f mW, total %.3f mW, %.1f%% of pins annotated\n",
        run, total - macros, macros, total, annotated }'
  echo "$total $macros" > "$dir/$run.power"
  awk -v annotated="$annotated" 'BEGIN { exit !(annotated >= 95) }' || {
    echo "POWER_MODES FAIL: $run annotates $annotated% of pins, under 95%"
    return 1
  }
}

# Share of full-load cell power, and its verdict against a bar
ratio_line() {
  local dir=$1 run=$2 bar=$3
  awk -v run="$run" -v bar="$bar" '
    FNR == 1 && FILENAME ~ /full_load/ { full = $1 - $2 }
    FNR == 1 && FILENAME !~ /full_load/ { cells = $1 - $2 }
    END {
      if (full <= 0) { printf "%s - - - fail\n", run; exit }
      ratio = 100 * cells / full
      printf "%s %.2f %.3f %.3f %s\n", run, ratio, cells, full, ratio <= bar ? "pass" : "fail" }' \
    "$dir/full_load.power" "$dir/$run.power"
}

# Verdict of the runs given as "RUN BAR"
judge_power() {
  local dir=$1
  shift
  local pair run bar ratio cells full verdict over=""
  for pair in "$@"; do
    read -r run bar <<< "$pair"
    if [ ! -s "$dir/full_load.power" ] || [ ! -s "$dir/$run.power" ]; then
      echo "POWER_MODES FAIL: no cell power of full_load or $run"
      return 1
    fi
    read -r run ratio cells full verdict <<< "$(ratio_line "$dir" "$run" "$bar")"
    echo "$run: cells $ratio% of full load ($cells of $full mW, bar $bar%)"
    [ "$verdict" = pass ] || over="$over $run $ratio% over $bar%;"
  done
  if [ -n "$over" ]; then
    echo "POWER_MODES FAIL:${over%;}"
    return 1
  fi
}

# ============================================================================
# Breakdown by unit and clock tree
# ============================================================================

# The SAIFs of the three runs in a folder of an earlier check
check_saifs() {
  local dir=$1 run
  for run in full_load idle partial; do
    if [ ! -s "$dir/$run.saif" ]; then
      echo "POWER_BREAKDOWN FAIL: no input $dir/$run.saif"
      return 1
    fi
  done
}

# Groups of one run, in OUT/RUN.breakdown.tsv and .txt
breakdown_run() {
  local dir=$1 run=$2 saif=$3
  local log=$dir/$run.sta.log
  if ! FLOW_HOME=$flow_home OUT=$dir RUN=$run SAIF=$saif THREADS=1 \
         HEAD_NETLIST=$head_netlist TOP_NETLIST=$top_netlist HEAD_SPEF=$head_spef TOP_SPEF=$top_spef \
         sta -no_init -no_splash -exit checks/power_breakdown.tcl > "$log" 2>&1; then
    echo "POWER_BREAKDOWN FAIL: $run, see $log"
    return 1
  fi
  tail -n 1 "$log"
}

if [ "$command" = breakdown-cases ]; then
  missed=0
  mkdir -p "$out/cases"

  # A folder without SAIFs
  name=power_breakdown_no_saif
  mkdir -p "$out/cases/$name"
  rm -f "$out/cases/$name"/*.saif
  if seen=$(check_saifs "$out/cases/$name"); then
    echo "case $name: NOT AS EXPECTED, the missing SAIFs passed"
    missed=$((missed + 1))
  else
    echo "case $name: fails as it must: $seen"
  fi

  # The idle SAIF cut short, as a simulation stopped while writing leaves it
  name=power_breakdown_saif_cut
  mkdir -p "$out/cases/$name"
  if ! check_saifs "$saif_dir" > /dev/null; then
    echo "case $name: no SAIFs in $saif_dir to cut"
    missed=$((missed + 1))
  else
    sed -f tests/cases/$name.sed "$saif_dir/idle.saif" > "$out/cases/$name/idle.saif"
    if cmp -s "$out/cases/$name/idle.saif" "$saif_dir/idle.saif"; then
      echo "case $name: the bad input could not be made"
      missed=$((missed + 1))
    elif breakdown_run "$out/cases/$name" idle "$out/cases/$name/idle.saif" > "$out/cases/$name.txt"; then
      echo "case $name: NOT AS EXPECTED, the cut SAIF was broken down, see $out/cases/$name.txt"
      missed=$((missed + 1))
    else
      seen=$(grep -m1 -E "^Error: .*idle.saif line|pins annotated from" "$out/cases/$name/idle.sta.log")
      if [ -n "$seen" ]; then
        echo "case $name: fails as it must: $seen"
      else
        echo "case $name: NOT AS EXPECTED, no SAIF error in $out/cases/$name/idle.sta.log"
        missed=$((missed + 1))
      fi
    fi
  fi
  [ $missed -eq 0 ]
  exit $?
fi

if [ "$command" = breakdown ]; then
  start=$SECONDS
  check_saifs "$saif_dir" || exit 1

  # One thread each, three side by side when the cores allow
  failed=0
  if [ "$threads" -ge 3 ]; then
    for run in full_load idle partial; do
      breakdown_run "$out" $run "$saif_dir/$run.saif" > "$out/$run.breakdown.log" &
    done
    wait
  else
    for run in full_load idle partial; do
      breakdown_run "$out" $run "$saif_dir/$run.saif" > "$out/$run.breakdown.log"
    done
  fi
  for run in full_load idle partial; do
    cat "$out/$run.breakdown.log"
    grep -q "FAIL" "$out/$run.breakdown.log" && failed=1
  done
  if [ $failed -ne 0 ]; then
    echo "POWER_BREAKDOWN FAIL: a run has no breakdown"
    exit 1
  fi

  # Cell power by kind, the free-running clock being the clock cells with no
  # gate upstream
  for run in full_load idle partial; do
    awk -F'\t' -v run=$run 'NR > 1 && $2 != "macro" {
        cells += $10
        if ($2 == "logic") logic += $10
        if ($2 == "clock") clock += $10
        if ($2 == "clock" && ($4 == "free" || $4 == "ahead")) free += $10
      }
      END {
        printf "%-10s %9.3f %9.3f %9.3f %9.3f %9.1f%%\n", run, cells, logic, clock, free, 100 * free / cells }' \
      "$out/$run.breakdown.tsv"
  done > "$out/summary.txt"
  sed -i "1i Run         Cells mW  Logic mW  Clock mW   Free mW   Free share" "$out/summary.txt"
  cat "$out/summary.txt"
  echo "POWER_BREAKDOWN written to $out ($((SECONDS - start)) s)"
  exit 0
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

start=$SECONDS
check_pins || exit 1
if ! FLOW_HOME=$flow_home OUT=$out/asap7_cells.v yosys -q -c checks/cell_models.tcl \
       > "$out/cell_models.log" 2>&1; then
  cat "$out/cell_models.log"
  echo "POWER_MODES FAIL: no cell models"
  exit 1
fi

# ============================================================================
# Bad inputs
# ============================================================================

if [ "$command" = cases ]; then
  missed=0
  mkdir -p "$out/cases"

  # Bank 2 of the head has its chip enable tied high in a copy of the head
  # netlist, so the idle run must see it in every head
  name=sram_bank_enabled
  copy=$out/cases/$name.v
  sed -f tests/cases/$name.sed "$head_netlist" > "$copy"
  if cmp -s "$copy" "$head_netlist"; then
    echo "case $name: the bad input could not be made"
    missed=$((missed + 1))
  elif build_bench "$out/cases" "$copy" "$top_netlist" "" && simulate "$out/cases" idle 0 00 no > /dev/null; then
    judge_enables "$out/cases" idle > "$out/cases/$name.txt"
    status=$?
    seen=$(grep -m1 "^SRAM_ENABLE FAIL: dcx_tb.dut.u_head0.u_core.u_sched.g_bank\[2\].u_ram.u_macro ce_in" \
             "$out/cases/$name.txt")
    if [ $status -ne 0 ] && [ -n "$seen" ]; then
      echo "case $name: fails as it must: $seen"
    else
      echo "case $name: NOT AS EXPECTED (exit $status), see $out/cases/$name.txt"
      missed=$((missed + 1))
    fi
  else
    echo "case $name: the bad netlist did not run, see $out/cases"
    missed=$((missed + 1))
  fi

  # Every register clock pin toggling at the core clock in the idle run, as
  # if no clock gate closed. Full load comes from the good run in OUT.
  name=power_idle_ungated
  if [ ! -s "$out/full_load.power" ] || [ ! -s "$out/idle.saif" ]; then
    echo "case $name: no full_load or idle result in $out; run the check first"
    missed=$((missed + 1))
  else
    mkdir -p "$out/cases/$name"
    cp "$out/full_load.power" "$out/cases/$name/"
    ln -sf "$(realpath "$out/idle.saif")" "$out/cases/$name/idle.saif"
    if measure_power "$out/cases/$name" idle tests/cases/$name.tcl > "$out/cases/$name.txt"; then
      judge_power "$out/cases/$name" "idle $idle_bar" >> "$out/cases/$name.txt"
      status=$?
      seen=$(grep -m1 "^POWER_MODES FAIL: idle" "$out/cases/$name.txt")
      if [ $status -ne 0 ] && [ -n "$seen" ]; then
        echo "case $name: fails as it must: $seen"
      else
        echo "case $name: NOT AS EXPECTED (exit $status), see $out/cases/$name.txt"
        missed=$((missed + 1))
      fi
    else
      cat "$out/cases/$name.txt"
      echo "case $name: NOT AS EXPECTED, the power analysis failed"
      missed=$((missed + 1))
    fi
  fi
  [ $missed -eq 0 ]
  exit $?
fi

# ============================================================================
# Runs
# ============================================================================

if ! build_bench "$out" "$head_netlist" "$top_netlist"; then
  echo "POWER_MODES FAIL"
  exit 1
fi
echo "build: $((SECONDS - start)) s"

# The three runs side by side, one thread each
failed=0
for entry in "${runs[@]}"; do
  read -r run heads planes <<< "$entry"
  simulate "$out" "$run" "$heads" "$planes" > "$out/$run.window.txt" &
done
wait
for entry in "${runs[@]}"; do
  read -r run heads planes <<< "$entry"
  cat "$out/$run.window.txt"
  grep -q "FAIL" "$out/$run.window.txt" && failed=1
done
echo "simulation: $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Enables
# ----------------------------------------------------------------------------

enable_failed=0
for run in idle partial; do
  [ -s "$out/$run.sim.log" ] || { enable_failed=1; continue; }
  judge_enables "$out" "$run" || enable_failed=1
done
if [ $enable_failed -eq 0 ]; then
  echo "SRAM_ENABLE PASS: no macro of an off head or unassigned plane enabled in idle and partial;" \
       "head 0 banks and plane 0 and 1 buffers seen in partial"
else
  echo "SRAM_ENABLE FAIL: see the lines above"
fi

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

if [ $failed -ne 0 ]; then
  echo "POWER_MODES FAIL: a run did not complete"
  exit 1
fi

for entry in "${runs[@]}"; do
  read -r run heads planes <<< "$entry"
  measure_power "$out" "$run" > "$out/$run.power.txt" &
done
wait
for entry in "${runs[@]}"; do
  read -r run heads planes <<< "$entry"
  cat "$out/$run.power.txt"
  grep -q "FAIL" "$out/$run.power.txt" && failed=1
done
echo "power analysis: $((SECONDS - start)) s"
if [ $failed -ne 0 ]; then
  echo "POWER_MODES FAIL: a power figure is missing"
  exit 1
fi

if ! judge_power "$out" "idle $idle_bar" "partial $partial_bar"; then
  exit 1
fi
if [ $enable_failed -ne 0 ]; then
  exit 1
fi
echo "POWER_MODES PASS ($((SECONDS - start)) s)"
