#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/refetch_room
mode=${1:-pass}
runs=8

# $1 folder, $2 root of the rtl/ and designs/ trees, $3 lanes
build_bench() {
  design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    "$2/designs/skb_top.json" "$2")
  mkdir -p "$1"
  verilator --binary --timing -Wno-fatal -j 2 --assert \
    -DSKB_LANES=$3 --top-module refetch_room_tb \
    --Mdir "$1" -o refetch_room_tb \
    $design \
    "$root"/tb/models/*.sv \
    "$root/tb/skb_tb_pkg.sv" \
    "$root/tb/dma_model.sv" \
    "$root/tb/register_host.sv" \
    "$root/tests/unit/refetch_room_tb.sv" > "$1/build.log" 2>&1 \
    || { cat "$1/build.log"; exit 1; }
}

# $1 folder; prints the summary lines and sets log and status
run_bench() {
  log="$1/run.log"
  status=0
  "$1/refetch_room_tb" +verilator+error+limit+1000 +seed=1 +runs=$runs > "$log" 2>&1 || status=$?
  grep -e '^refetch room: seed [0-9]*: [0-9]* SPILL_LINE' -e '^refetch room: seed [0-9]*: case not set up' \
    -e '^refetch room [A-Z]' "$log" | head -8 || true
}

case $mode in
pass)
  verdict=0
  for lanes in 8 16; do
    work="$build/lanes$lanes"
    build_bench "$work" "$root" $lanes
    run_bench "$work"
    if [ $status -ne 0 ] || ! grep -q '^refetch room PASSED' "$log"; then
      echo "refetch room FAILED at $lanes lanes, see $log"
      verdict=1
    else
      echo "refetch room PASSED at $lanes lanes"
    fi
  done
  exit $verdict
  ;;

fails)
  # The RTL of 7b9acac, before the mend, from git, must evict RESIDENT
  # tags while the demand refetch streams with the store nearly empty, at
  # both lane counts, in a case that was set up in full.
  work="$build/before"
  rm -rf "$work"
  mkdir -p "$work"
  git -C "$root" archive 7b9acac rtl designs | tar -x -C "$work"
  missing=""
  for lanes in 8 16; do
    build_bench "$work/lanes$lanes" "$work" $lanes
    run_bench "$work/lanes$lanes"
    if [ $status -eq 0 ] \
        || ! grep -q '^refetch room: seed [0-9]*: [0-9]* SPILL_LINE flits of [0-9]* tags .* while the demand refetch ran' "$log" \
        || grep -q '^refetch room: seed [0-9]*: case not set up' "$log" \
        || ! grep -q '^refetch room FAILED: ' "$log"; then
      missing="$missing $lanes"
    fi
  done
  if [ -n "$missing" ]; then
    echo "the RTL of 7b9acac did not fail on a needless eviction at lanes:$missing, see $work"
    exit 1
  fi
  echo "refetch room fails on the RTL of 7b9acac, as it must: RESIDENT tags are spilled while the demand refetch runs with segments free, at 8 and 16 lanes"
  ;;

*)
  echo "usage: $0 [pass|fails]"
  exit 1
  ;;
esac
