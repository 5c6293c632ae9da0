#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/queue_overflow

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -j 2 --assert \
  --x-initial unique --x-assign unique \
  --top-module queue_overflow_tb \
  --Mdir "$build" -o queue_overflow_tb \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/common/clock_gate.sv" \
  "$root/rtl/slice/data_queue.sv" \
  "$root/tests/unit/queue_overflow_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

# RANDOM STARTS
# Every register starts at random, or at all ones, as in a gate-level run.
# A full queue pushed before the first reset, or after a short reset pulse,
# must pass unreported.
for start in "+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2" \
    "+verilator+rand+reset+1"; do
  log="$build/pass.log"
  status=0
  "$build/queue_overflow_tb" $start > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || ! grep -q '^queue check PASSED' "$log"; then
    cat "$log"
    echo "queue check failed from the start $start (exit $status)"
    exit 1
  fi
done

# OVERFLOW AFTER RESET
# The same push after a reset must stop the run with the overflow check.
log="$build/overflow.log"
status=0
"$build/queue_overflow_tb" +verilator+rand+reset+2 +verilator+seed+1 +overflow > "$log" 2>&1 || status=$?
if [ $status -eq 0 ] || ! grep -q '^queue: a full queue was pushed before any reset' "$log" \
    || ! grep -q '^queue: a full queue was pushed after a reset pulse' "$log" \
    || [ "$(grep -c 'Assertion failed in .*u_queue\.overflow' "$log")" -ne 1 ]; then
  cat "$log"
  echo "the overflow check did not stop the run after reset (exit $status)"
  exit 1
fi
grep 'Assertion failed' "$log"
echo "queue check passes before any reset and fails once after it, as it must"
