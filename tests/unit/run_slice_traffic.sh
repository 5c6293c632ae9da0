#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/slice_traffic
mode=pass
if [ "$1" = fails ] || [ "$1" = survivors ]; then
  mode=$1
  shift
fi

# $1 lane count, $2 folder, $3 root of the rtl/ tree
build_bench() {
  folder=${2:-$build/lanes$1}
  sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/skb_slice.json" "${3:-$root}")
  mkdir -p "$folder"
  verilator --binary --timing -Wno-fatal -j 2 --assert \
    -DSKB_LANES=$1 --top-module slice_traffic_tb \
    --Mdir "$folder" -o slice_traffic_tb \
    "$root"/tb/models/*.sv $sources \
    "$root/tests/unit/slice_traffic_tb.sv" > "$folder/build.log" 2>&1 \
    || { cat "$folder/build.log"; exit 1; }
}

# PASSING RUNS
if [ $mode = pass ]; then
  for lanes in 16 8; do
    build_bench $lanes
    log="$build/lanes$lanes/run.log"
    status=0
    "$build/lanes$lanes/slice_traffic_tb" +verilator+seed+1 +verilator+error+limit+100 "$@" > "$log" 2>&1 || status=$?
    grep -e '^FIGURE' -e 'Error' -e 'Assertion' "$log" || true
    if [ $status -ne 0 ] || ! grep -q '^PASS' "$log"; then
      echo "slice traffic bench failed at $lanes lanes (exit $status), see $log"
      exit 1
    fi
  done
  exit 0
fi

# SURVIVING MUTANTS
# A copy of the RTL that clocks bank 0's read registers in every cycle.
# They load zero outside a read, which they hold anyway, so the sums and
# spill lines stay right and only the count of their clock edges shows it.
if [ $mode = survivors ]; then
  work="$build/survivors/read_clock_always"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/"
  cp "$work/rtl/slice/bank_control.sv" "$work/original.sv"
  sed -i "s/\.enable      (bank_read_d1\[bank\] || /.enable      (((bank == 0) ? 1'b1 : bank_read_d1[bank]) || /" \
    "$work/rtl/slice/bank_control.sv"
  diff "$work/original.sv" "$work/rtl/slice/bank_control.sv" > "$work/change.diff" || true
  cat "$work/change.diff"
  if [ "$(grep -c '^>' "$work/change.diff")" -ne 1 ]; then
    echo "the change read_clock_always should change one line of slice/bank_control.sv"
    exit 1
  fi
  message="bank 0 read registers clocked [0-9]* times, expected"
  for lanes in 16 8; do
    build_bench $lanes "$work/lanes$lanes" "$work"
    log="$work/lanes$lanes/run.log"
    status=0
    "$work/lanes$lanes/slice_traffic_tb" +verilator+seed+1 +verilator+error+limit+100 > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ] || ! grep -q "$message" "$log"; then
      echo "slice traffic bench did not fail with read_clock_always at $lanes lanes (exit $status), see $log"
      exit 1
    fi
    grep -m 1 "$message" "$log"
  done
  echo "slice traffic bench fails on the changed copy, as it must"
  exit 0
fi

# FAILING RUNS
# Each bad input must fail the 16-lane run with its own check: a latency
# bound of 6, an NPU that takes 95% of the sums in the window, write grants
# 40 cycles apart, a refetched line whose first group has the signs of its
# payload flipped, and groups sent five cycles after the space flag, one
# more than the top's loop, which overflow the decoder FIFO.
build_bench 16
for case in "latency:+latency_limit=6:refetch latency .* over the limit of 6" \
    "sum_ready:+window_ready_percent=95:sum rate .* is below 0.99" \
    "grants:+grant_delay=40:encoder rate .* is below 0.99" \
    "corrupt:+corrupt_refetch:sum [0-9]*: got" \
    "space_loop:+space_loop=5:u_dec_fifo.overflow"; do
  name=${case%%:*}
  rest=${case#*:}
  plusarg=${rest%%:*}
  message=${rest#*:}
  log="$build/lanes16/fail_$name.log"
  status=0
  "$build/lanes16/slice_traffic_tb" +verilator+seed+1 +verilator+error+limit+100 $plusarg > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] || ! grep -q "$message" "$log"; then
    grep -e '^FIGURE' -e 'Error' "$log" | head -20
    echo "slice traffic bench did not fail on $plusarg (exit $status), see $log"
    exit 1
  fi
  grep -m 1 "$message" "$log"
done
echo "slice traffic bench fails on all five bad inputs, as it must"
