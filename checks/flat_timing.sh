#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : setup and hold of both levels as one netlist
# ============================================================================
set -uo pipefail

usage() {
  echo "usage: checks/flat_timing.sh [HEAD.v TOP.v [OUT]]          each netlist beside its .spef"
  echo "       checks/flat_timing.sh cases [HEAD.v TOP.v [OUT]]"
  exit 2
}

command=${1:-}
if [ "$command" = cases ]; then
  shift
fi
[ $# -le 3 ] || usage
head_netlist=${1:-build/dcx_head/final.v}
top_netlist=${2:-build/amalfi_dcx/final.v}
out=${3:-build/flat_timing}
head_spef=${head_netlist%.v}.spef
top_spef=${top_netlist%.v}.spef
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# Two sessions run side by side, on two threads each
session_threads=2
session_timeout=3600

for tool in sta timeout /usr/bin/time; do
  if ! command -v $tool > /dev/null; then
    echo "FLAT_TIMING FAIL: $tool not found"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

failures=()
for file in "$head_netlist" "$top_netlist"; do
  if [ ! -f "$file" ]; then
    echo "FLAT_TIMING FAIL: no netlist $file"
    exit 1
  fi
done

# Without SPEF the sessions still run, so that the figures can be read, but
# the check fails
for file in "$head_spef" "$top_spef"; do
  [ -f "$file" ] || failures+=("no SPEF $file")
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session a mode and corner, so that no corner's clock latency
# leaks into another's
run_session() {
  local mode=$1 corner=$2 dir=$3 case_file=${4:-}
  rm -rf "$dir"
  mkdir -p "$dir"
  MODE=$mode CORNER=$corner OUT=$dir FLOW_HOME=$flow_home FLAT_CASE=$case_file \
    HEAD_NETLIST=$head_netlist TOP_NETLIST=$top_netlist HEAD_SPEF=$head_spef TOP_SPEF=$top_spef \
    /usr/bin/time -v -o "$dir/time.txt" \
    timeout "$session_timeout" sta -no_init -no_splash -threads "$session_threads" -exit checks/flat_timing.tcl \
    > "$dir/session.log" 2>&1
  echo $? > "$dir/status"
}

value() {
  awk -v key="$2" '$1 == key { $1 = ""; sub(/^ /, ""); print; exit }' "$1/result.txt" 2> /dev/null
}

is_number() {
  [[ $1 =~ ^-?[0-9]+(\.[0-9]+)?$ ]]
}

# Failures of one session, one a line
judge_session() {
  local dir=$1 name=$2
  local status
  status=$(cat "$dir/status" 2> /dev/null)
  if [ "$status" != 0 ] || [ "$(value "$dir" done)" != 1 ]; then
    echo "$name: session stopped (exit ${status:-none}), see $dir/session.log"
    return
  fi
  [ "$(value "$dir" heads)" = 4 ] || echo "$name: $(value "$dir" heads) head instances, not 4"
  [ "$(value "$dir" mean_arrival_calls)" -ge 1 ] 2> /dev/null || echo "$name: no at_mean_arrival in the constraints"
  [ "$(value "$dir" head_derates)" -ge 1 ] 2> /dev/null || echo "$name: no bank derate taken from the head's constraints"

  local key figure
  for key in sdc_unmatched unannotated partially_unannotated unconstrained loops check_setup_other; do
    figure=$(value "$dir" $key)
    if ! is_number "$figure"; then
      echo "$name: no figure $key"
    elif [ "$figure" != 0 ]; then
      echo "$name: $key $figure"
    fi
  done
  for key in setup hold; do
    figure=$(value "$dir" ${key}_slack_ps)
    if ! is_number "$figure"; then
      echo "$name: no $key slack"
    elif [[ $figure == -* ]]; then
      echo "$name: $key $figure ps ($(value "$dir" ${key}_class), $(value "$dir" ${key}_end))"
    fi
  done
}

peak_gb() {
  awk '/Maximum resident set size/ { printf "%.1f", $NF / 1048576 }' "$1/time.txt" 2> /dev/null
}

# ============================================================================
# Bad input
# ============================================================================

# One head's clock arrives 300 ps late, as if the top's tree had missed the
# head's insertion delay. Paths across the boundary must then fail.
if [ "$command" = cases ]; then
  dir=$out/cases/flat_head_clock_late
  run_session func WC "$dir" tests/cases/flat_head_clock_late.tcl
  seen=""
  for check in hold setup; do
    slack=$(value "$dir" ${check}_across_ps)
    if [ -z "$seen" ] && is_number "$slack" && [[ $slack == -* ]]; then
      seen="func WC: $check $slack ps across the boundary ($(value "$dir" ${check}_across_end))"
    fi
  done
  if [ "$(value "$dir" case)" = flat_head_clock_late ] && [ "$(value "$dir" done)" = 1 ] && [ -n "$seen" ]; then
    echo "case flat_head_clock_late: fails as it must: FLAT_TIMING FAIL: $seen"
    if [ -f "$out/func_WC/result.txt" ]; then
      echo "  across the boundary without the delay (func WC): setup $(value "$out/func_WC" setup_across_ps) ps, hold $(value "$out/func_WC" hold_across_ps) ps"
    fi
    exit 0
  fi
  echo "case flat_head_clock_late: NOT AS EXPECTED, see $dir/session.log"
  exit 1
fi

# ============================================================================
# Run
# ============================================================================

start=$SECONDS
mkdir -p "$out"
for mode in func shift; do
  run_session $mode WC "$out/${mode}_WC" &
  run_session $mode BC "$out/${mode}_BC" &
  wait
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

summary=$out/summary.txt
{
  echo "Flat timing of $top_netlist with four $head_netlist"
  echo "Parasitics: $top_spef, $head_spef"
  echo
  printf "%-6s %-6s %10s %-7s %10s %-7s %11s %13s %8s\n" \
    mode corner "setup ps" class "hold ps" class unannotated unconstrained "peak GB"
  for mode in func shift; do
    for corner in WC BC; do
      dir=$out/${mode}_$corner
      printf "%-6s %-6s %10s %-7s %10s %-7s %11s %13s %8s\n" $mode $corner \
        "$(value "$dir" setup_slack_ps)" "$(value "$dir" setup_class)" \
        "$(value "$dir" hold_slack_ps)" "$(value "$dir" hold_class)" \
        "$(value "$dir" unannotated)" "$(value "$dir" unconstrained)" "$(peak_gb "$dir")"
    done
  done

  echo
  echo "Worst slack by class (ps)"
  printf "%-6s %-6s %9s %9s %9s %9s %9s %9s\n" mode corner "setup top" head across "hold top" head across
  for mode in func shift; do
    for corner in WC BC; do
      dir=$out/${mode}_$corner
      printf "%-6s %-6s %9s %9s %9s %9s %9s %9s\n" $mode $corner \
        "$(value "$dir" setup_top_ps)" "$(value "$dir" setup_head_ps)" "$(value "$dir" setup_across_ps)" \
        "$(value "$dir" hold_top_ps)" "$(value "$dir" hold_head_ps)" "$(value "$dir" hold_across_ps)"
    done
  done

  echo
  echo "Mean clock arrival at the registers of each level (ps)"
  for mode in func shift; do
    for corner in WC BC; do
      dir=$out/${mode}_$corner
      awk -v name="$mode $corner" '$1 ~ /^arrival_/ { sub(/^arrival_/, "", $1); line = line "  " $1 " " $2 }
                                   END { printf "%-10s%s\n", name, line }' "$dir/result.txt" 2> /dev/null
    done
  done

  echo
  echo "Head registers against the top's (ps) and spread of the top's port registers, heads included"
  for mode in func shift; do
    for corner in WC BC; do
      dir=$out/${mode}_$corner
      awk -v name="$mode $corner" '$1 ~ /^offset_/ { sub(/^offset_/, "", $1); line = line "  " $1 " " $2 }
                                   $1 ~ /^port_spread_/ { sub(/^port_spread_/, "", $1); spread = spread "  spread " $1 " " $2 }
                                   END { printf "%-10s%s%s\n", name, line, spread }' "$dir/result.txt" 2> /dev/null
    done
  done
  for corner in WC BC; do
    dir=$out/func_$corner
    for clock in clk ring_clk; do
      echo "func $corner $clock port registers $(value "$dir" port_registers_$clock): earliest $(value "$dir" port_early_$clock), latest $(value "$dir" port_late_$clock)"
    done
  done

  echo
  echo "Constraints as read on the flat netlist"
  printf "%-6s %-6s %18s %12s %14s %18s\n" mode corner "mean arrival calls" "bank derate" "gates released" "bounded by max"
  for mode in func shift; do
    for corner in WC BC; do
      dir=$out/${mode}_$corner
      printf "%-6s %-6s %18s %12s %14s %18s\n" $mode $corner \
        "$(value "$dir" mean_arrival_calls)" "$(value "$dir" head_derates)" \
        "$(value "$dir" gates_released)" "$(value "$dir" bounded_by_max_delay)"
    done
  done

  echo
  echo "Worst endpoints"
  for mode in func shift; do
    for corner in WC BC; do
      dir=$out/${mode}_$corner
      for check in setup hold; do
        echo "$mode $corner $check: $(value "$dir" ${check}_end) from $(value "$dir" ${check}_start)"
      done
    done
  done
} > "$summary"
cat "$summary"
echo

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for mode in func shift; do
  for corner in WC BC; do
    while IFS= read -r line; do
      [ -n "$line" ] && failures+=("$line")
    done < <(judge_session "$out/${mode}_$corner" "$mode $corner")
  done
done

if [ ${#failures[@]} -gt 0 ]; then
  for line in "${failures[@]}"; do
    echo "FLAT_TIMING FAIL: $line"
  done | tee -a "$summary"
  exit 1
fi

worst_setup=$(for dir in "$out"/*_WC "$out"/*_BC; do echo "$(value "$dir" setup_slack_ps) $(basename "$dir")"; done | sort -g | head -1)
worst_hold=$(for dir in "$out"/*_WC "$out"/*_BC; do echo "$(value "$dir" hold_slack_ps) $(basename "$dir")"; done | sort -g | head -1)
echo "FLAT_TIMING PASS: worst setup ${worst_setup% *} ps (${worst_setup#* }), worst hold ${worst_hold% *} ps (${worst_hold#* }), every net annotated, no endpoint unconstrained ($((SECONDS - start)) s)" \
  | tee -a "$summary"
