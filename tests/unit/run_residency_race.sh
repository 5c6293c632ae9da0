#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/residency_race
mode=${1:-pass}

# $1 folder, $2 root of the rtl/ tree, $3 lanes
build_bench() {
  design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/skb_top.json" "$2")
  mkdir -p "$1"
  verilator --binary --timing -Wno-fatal -j 2 --assert \
    -DSKB_LANES=$3 --top-module residency_race_tb \
    --Mdir "$1" -o residency_race_tb \
    $design \
    "$root"/tb/models/*.sv \
    "$root/tb/skb_tb_pkg.sv" \
    "$root/tb/dma_model.sv" \
    "$root/tb/register_host.sv" \
    "$root/tests/unit/residency_race_tb.sv" > "$1/build.log" 2>&1 \
    || { cat "$1/build.log"; exit 1; }
}

# RUNS
# Each entry is case:first seed:runs:windows. A run of two_chains delays the
# close against the head spill by its seed modulo 48, so 96 runs sweep the
# delay twice, and the case stops once two runs have met the race window
# (0 keeps every run). The error limit lets the DMA model's own checks go
# on, and the bench still fails on them.
runs="two_chains:1:96:2 needless_eviction:1:4:0"

# $1 folder; prints the failure lines and sets windows and failed
run_all() {
  windows=0
  failed=""
  for run in $runs; do
    name=${run%%:*}
    rest=${run#*:}
    seed=${rest%%:*}
    rest=${rest#*:}
    count=${rest%%:*}
    target=${rest#*:}
    log="$1/${name}_$seed.log"
    status=0
    "$1/residency_race_tb" +verilator+error+limit+1000 +case=$name +seed=$seed +runs=$count +windows=$target \
      > "$log" 2>&1 || status=$?
    grep -e '^residency race: [a-z ]*: seed' -e '^residency race [A-Z]' "$log" | head -8 || true
    if [ $status -ne 0 ] || ! grep -q '^residency race PASSED' "$log"; then
      failed="$failed $name"
    fi
    if [ $name = two_chains ]; then
      hits=$(sed -n 's/^residency race: \([0-9][0-9]*\) of [0-9]* runs entered the race window$/\1/p' "$log")
      windows=$((windows + ${hits:-0}))
    fi
  done
}

case $mode in
pass)
  verdict=0
  for lanes in 8 16; do
    work="$build/lanes$lanes"
    build_bench "$work" "$root" $lanes
    run_all "$work"
    if [ -z "$failed" ] && [ $windows -eq 0 ]; then
      failed=" two_chains (no run met a head spill of the only closed segment in the cycle of a close)"
    fi
    if [ -n "$failed" ]; then
      echo "residency race FAILED at $lanes lanes:$failed, see $work"
      verdict=1
    else
      echo "residency race PASSED at $lanes lanes, $windows runs in the race window"
    fi
  done
  exit $verdict
  ;;

fails)
  # The RTL of release 1.2, from git, must fail both checks at both lane
  # counts: a head spill that links a refetched segment into the writer's
  # chain, and a victim claimed while a prefetch takes segments.
  work="$build/release"
  rm -rf "$work"
  mkdir -p "$work"
  git -C "$root" archive 593e17c rtl | tar -x -C "$work"
  missing=""
  for lanes in 8 16; do
    build_bench "$work/lanes$lanes" "$work" $lanes
    run_all "$work/lanes$lanes"
    logs="$work/lanes$lanes"
    if ! grep -q '^residency race: two chains: seed [0-9]*: SPILL_LINE of tag 11 .* not its own (line [0-9]* of tag 10)' \
        "$logs"/two_chains_*.log \
        || ! grep -q '^residency race FAILED: two chains' "$logs"/two_chains_*.log; then
      missing="$missing two_chains@$lanes"
    fi
    if ! grep -q '^residency race: needless eviction: seed [0-9]*: [0-9]* SPILL_LINE flits while the prefetch ran' \
        "$logs/needless_eviction_1.log" \
        || ! grep -q '^residency race FAILED: needless eviction' "$logs/needless_eviction_1.log"; then
      missing="$missing needless_eviction@$lanes"
    fi
  done
  if [ -n "$missing" ]; then
    echo "the release RTL passed checks that it must fail:$missing, see $work"
    exit 1
  fi
  echo "residency race checks fail on the release RTL, as they must: a SPILL_LINE of tag 11 carries a line of tag 10 (two chains), and a RESIDENT tag is spilled while the prefetch runs (needless eviction), at 8 and 16 lanes"
  ;;

*)
  echo "usage: $0 [pass|fails]"
  exit 1
  ;;
esac
