#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/arithmetic

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -j 2 \
  --top-module arithmetic_tb \
  --Mdir "$build" -o arithmetic_tb \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/common/clock_gate.sv" \
  "$root/rtl/slice/prefix_counter.sv" \
  "$root/rtl/slice/requant_lane.sv" \
  "$root/tests/unit/arithmetic_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }
"$build/arithmetic_tb" "$@"
