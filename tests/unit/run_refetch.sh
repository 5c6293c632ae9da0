#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}

for lanes in 16 8; do
  mkdir -p "$build/lanes$lanes"
  verilator --binary --timing -Wno-fatal -j 2 --assert \
    -GLANES=$lanes --top-module read_path_tb \
    --Mdir "$build/lanes$lanes" -o read_path_tb \
    "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
    "$root/rtl/common/clock_gate.sv" \
    "$root/rtl/slice/prefix_counter.sv" \
    "$root/rtl/slice/offset_table.sv" \
    "$root/rtl/slice/read_sequencer.sv" \
    "$root/rtl/slice/line_unpacker.sv" \
    "$root/rtl/slice/expander.sv" \
    "$root/rtl/slice/requant_lane.sv" \
    "$root/rtl/slice/requant_lanes.sv" \
    "$root/rtl/slice/egress.sv" \
    "$root/rtl/slice/read_path.sv" \
    "$root/tests/unit/read_path_tb.sv" > "$build/lanes$lanes/build.log" 2>&1 \
    || { cat "$build/lanes$lanes/build.log"; exit 1; }
  "$build/lanes$lanes/read_path_tb" "$@"
done
