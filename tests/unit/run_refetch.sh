#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
mode=pass
if [ "$1" = survivors ]; then
  mode=survivors
  shift
fi

# $1 folder, $2 root of the rtl/ tree, $3 lanes
build_bench() {
  mkdir -p "$1"
  verilator --binary --timing -Wno-fatal -j 2 --assert \
    -GLANES=$3 --top-module read_path_tb \
    --Mdir "$1" -o read_path_tb \
    "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
    "$2/rtl/common/clock_gate.sv" \
    "$2/rtl/slice/prefix_counter.sv" \
    "$2/rtl/slice/offset_table.sv" \
    "$2/rtl/slice/read_sequencer.sv" \
    "$2/rtl/slice/line_unpacker.sv" \
    "$2/rtl/slice/expander.sv" \
    "$2/rtl/slice/requant_lane.sv" \
    "$2/rtl/slice/requant_lanes.sv" \
    "$2/rtl/slice/egress.sv" \
    "$2/rtl/slice/read_path.sv" \
    "$root/tests/unit/read_path_tb.sv" > "$1/build.log" 2>&1 \
    || { cat "$1/build.log"; exit 1; }
}

# $1 name, $2 file under rtl/, $3 sed script, $4 lane counts, $5 message
run_mutant() {
  work="$build/survivors/$1"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/"
  cp "$work/rtl/$2" "$work/original.sv"
  sed -i "$3" "$work/rtl/$2"
  diff "$work/original.sv" "$work/rtl/$2" > "$work/change.diff" || true
  cat "$work/change.diff"
  if [ "$(grep -c '^>' "$work/change.diff")" -ne 1 ]; then
    echo "the change $1 should change one line of $2"
    exit 1
  fi
  for lanes in $4; do
    build_bench "$work/lanes$lanes" "$work" $lanes
    log="$work/lanes$lanes/run.log"
    status=0
    "$work/lanes$lanes/read_path_tb" +verilator+error+limit+100 > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ] || ! grep -q "$5" "$log"; then
      echo "the read path bench did not fail with $1 at $lanes lanes (exit $status), see $log"
      exit 1
    fi
    grep -m 1 "$5" "$log"
  done
}

case $mode in
pass)
  for lanes in 16 8; do
    build_bench "$build/lanes$lanes" "$root" $lanes
    "$build/lanes$lanes/read_path_tb" "$@"
  done
  ;;

survivors)
  # LOW HALF CLOCKED IN BOTH PASSES
  # The sums stay right, because the extra load comes after the sum has
  # left, so only the count of low-half edges shows it. The gate exists
  # with eight lanes only.
  run_mutant low_half_both_passes slice/requant_lanes.sv \
    "s/advance & stage_valid\[2\] & ~stage_high\[2\]/advance \& stage_valid[2] \& 1'b1/" "8" \
    "the low-half result register was clocked"

  # GROUPS WAIT FOR A THIRD LINE
  run_mutant third_line_wait slice/line_unpacker.sv \
    "s/| (real_lines == 2'd2) |/| 1'b0 |/" "16 8" \
    "held hand-over: .* groups taken"

  # FIRST GROUP WAITS FOR A SECOND LINE
  run_mutant first_group_wait slice/line_unpacker.sv \
    "s/| (start & (window_count != 2'd0))/| 1'b0/" "16 8" \
    "refetch latency .* is over the limit of 7"

  # LINES KEPT OUT OF THE WINDOW IN A STALL
  # The sequencer counts on the window taking lines during a stall, so a
  # tensor handed over in one overruns the line buffer.
  run_mutant stall_hold_inverted slice/line_unpacker.sv \
    "s/assign hold = closing & stall;/assign hold = ~closing \& stall;/" "16 8" \
    "hand-over in a stall, window empty: [0-9]* wrong sums"

  echo "the read path bench fails on every changed copy, as it must"
  ;;
esac
