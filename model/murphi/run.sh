#!/usr/bin/env bash
# ============================================================================
# run.sh : generate, compile and check the Murphi models
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model}
threads=4
limit=300

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

failures=0
summary=""

# ============================================================================
# check NAME MODEL EXPECT [CONSTANT=value ...]
# ============================================================================
# EXPECT is "pass", or an extended regular expression that the verifier's
# error message must match. A broken variant that fails for another reason,
# or not at all, is a failure of the run.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  local log=$out/$name.log
  local result key value status start seconds states

  cp "$here/$model" "$source"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key *: " "$source"; then
      echo "$name: $model has no constant $key"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^\(  $key *: \)[^;]*;/\1$value;/" "$source"
  done

  if ! rumur --threads $threads "$source" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1 \
     || ! cc -std=c11 -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "$name: generation or compilation failed, see $out/$name.rumur.log and $name.cc.log"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout $limit "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states' "$log" | tail -1 | cut -d' ' -f1)

  if [ $status -eq 124 ]; then
    result="TIMEOUT"
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      result="pass"
    else
      result="FAIL"
    fi
  elif [ $status -ne 0 ] && grep -Eq "$expect" "$log"; then
    result="fails as expected"
  else
    result="FAIL (expected a failure matching: $expect)"
  fi

  case $result in
    pass|"fails as expected") ;;
    *) failures=$((failures + 1)) ;;
  esac
  summary+=$(printf '%-20s %-40s %9s %5s s  %s' "$name" "${*:-specified rules}" "${states:-?}" "$seconds" "$result")$'\n'
  echo "$name: $result"
}

# ============================================================================
# Messages model
# ============================================================================
check handover             handover.m pass
check handover_early       handover.m pass EARLY_REQUEST=true
check handover_reserve     handover.m 'invariant "one plane per slot" failed' \
      RESERVE_TARGET=false
check handover_live_slot   handover.m 'slot released in mid-frame|beat for a slot that is not live|slot holds two planes' \
      LIVE_SLOT_TAKEN=false
check handover_drop        handover.m 'liveness property "(owner request completes|all beats drain)" violated' \
      DROP_BY_ROUTE=false
check handover_drain       handover.m 'beat delivered without a credit|beat from before the core reset' \
      DRAIN_WINDOW=false
check handover_bist_drain  handover.m 'beat delivered without a credit|beat from before the core reset' \
      BIST_AFTER_DRAIN=false
check handover_off         handover.m 'no slot requested at a head that is off|head switched off with a live slot' \
      OFF_REFUSED=false
check handover_bist        handover.m 'head BIST started with a live slot|no live slot during head BIST' \
      BIST_REFUSED=false
check handover_in_use      handover.m 'no slot requested at a head that is off|head switched off with a live slot|head BIST started with a live slot|no live slot during head BIST|slot requested|beat for a slot' \
      IN_USE_BY_TABLE=false

# ============================================================================
# Arbiter pipeline model
# ============================================================================
check arbiter              arbiter.m pass
check arbiter_early        arbiter.m pass EARLY_REQUEST=true
check arbiter_stop         arbiter.m 'beat for a slot that is not live|slot released in mid-frame' \
      STOP_AT_GRANT=false
check arbiter_no_mask      arbiter.m 'credits in flight fit the slot|slot overflow' \
      STALE_MASK=false FE_SLACK=4 FE_WINDOW=6
check arbiter_mask_stage2  arbiter.m 'credits in flight fit the slot|slot overflow' \
      MASK_AT_GRANT=false FE_SLACK=4 FE_WINDOW=6
check arbiter_no_mask_fe   arbiter.m 'after fe_ready fell' \
      STALE_MASK=false
check arbiter_margin       arbiter.m 'credits in flight fit the slot|slot overflow' \
      MARGIN=2
check arbiter_fe_count     arbiter.m 'too many credits after fe_ready fell' \
      FE_SLACK=1
check arbiter_fe_window    arbiter.m 'credit too late after fe_ready fell' \
      FE_WINDOW=2

# ============================================================================
# Summary
# ============================================================================
echo
printf '%-20s %-40s %9s %7s  %s\n' run switches states time result
printf '%s' "$summary"
if [ $failures -ne 0 ]; then
  echo "run.sh: $failures check(s) failed"
  exit 1
fi
echo "run.sh: all checks gave the expected result"
