#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}
threads=${THREADS:-2}
limit=${LIMIT:-300}
passed=0
failed=0

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found (Debian package rumur)"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build"

# check NAME MODEL EXPECT [SWITCH...]
# EXPECT is "pass" or the text that the counterexample must report.
check() {
  name=$1 model=$2 expect=$3
  shift 3
  cp "$here/$model.m" "$build/$name.m"
  for edit in "$@"; do
    sed -i "$edit" "$build/$name.m"
  done
  if [ "$#" -gt 0 ] && cmp -s "$here/$model.m" "$build/$name.m"; then
    echo "FAIL  $name: switch not found in $model.m"
    failed=$((failed + 1))
    return
  fi

  rumur --threads "$threads" --deadlock-detection off --colour off \
        --output "$build/$name.c" "$build/$name.m" >"$build/$name.log" 2>&1 &&
  cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" >>"$build/$name.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL  $name: did not build, see $build/$name.log"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" >>"$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1)

  if [ $status -eq 124 ]; then
    echo "FAIL  $name: no result within $limit s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -a -q 'No error found' "$build/$name.log"; then
      echo "PASS  $name: $states, $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL  $name: $(grep -a -m 1 -E 'failed|violated|error' "$build/$name.log")"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -a -q "$expect" "$build/$name.log"; then
      echo "PASS  $name: caught, $expect"
      passed=$((passed + 1))
    else
      echo "FAIL  $name: expected a counterexample ($expect)"
      failed=$((failed + 1))
    fi
  fi
}

# MESSAGE PROTOCOL
check message message pass
check message_no_hold message "older write applied after newer" \
  's/SAME_LINE_HOLD   : true/SAME_LINE_HOLD   : false/'
check message_hold_any_age message 'liveness property "quiescence reachable" violated' \
  's/HOLD_AGE_ORDER   : true/HOLD_AGE_ORDER   : false/'
check message_release_at_send message "older data accepted after newer" \
  's/HOLD_TO_ACCEPT   : true/HOLD_TO_ACCEPT   : false/'
check message_no_reserve message "victim finds the drain buffer full" \
  's/DRAIN_RESERVE    : true/DRAIN_RESERVE    : false/'

# SLICE PIPELINE
check pipeline pipeline pass
check pipeline_victim_at_capture pipeline "newer write passes an older victim of its line" \
  's/VICTIM_AT_DECISION : true/VICTIM_AT_DECISION : false/'
check pipeline_write_first pipeline "victim read misses the newest data" \
  's/READ_BEFORE_WRITE  : true/READ_BEFORE_WRITE  : false/'
check pipeline_hit_keeps_entry pipeline "reservations match the lines in the pipe" \
  's/HIT_RELEASES       : true/HIT_RELEASES       : false/'
check pipeline_no_victim_check pipeline "victim finds staging full" \
  's/VICTIM_ENTRY_CHECK : true/VICTIM_ENTRY_CHECK : false/' \
  's/STAGE_VICTIMS : 2;/STAGE_VICTIMS : 1;/'

# REGISTER CROSSING
check reg_crossing reg_crossing pass
check reg_crossing_toggle reg_crossing "access replayed" \
  's/FOUR_PHASE  : true/FOUR_PHASE  : false/'
check reg_crossing_reset_pin reg_crossing 'liveness property "handshake returns to idle" violated' \
  's/CORE_BUSY   : true/CORE_BUSY   : false/'
check reg_crossing_sync_reset reg_crossing "refused access was carried out" \
  's/REG_SYNC_RESET  : false/REG_SYNC_RESET  : true/'
check reg_crossing_short_sweep reg_crossing "refused access was carried out" \
  's/SWEEP_EDGES : 4;/SWEEP_EDGES : 1;/'
check reg_crossing_strict_reset reg_crossing "core reset during access ended without reg_err" \
  's/STRICT_RESET_RULE : false/STRICT_RESET_RULE : true/'

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
