#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/tensor_change
mode=${1:-pass}

# $1 folder, $2 root of the rtl/ tree, $3 lanes
build_bench() {
  design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/skb_top.json" "$2")
  mkdir -p "$1"
  verilator --binary --timing -Wno-fatal -j 2 --assert \
    -DSKB_LANES=$3 --top-module tensor_change_tb \
    --Mdir "$1" -o tensor_change_tb \
    $design \
    "$root"/tb/models/*.sv \
    "$root/tb/skb_tb_pkg.sv" \
    "$root/tb/dma_model.sv" \
    "$root/tb/register_host.sv" \
    "$root/tests/unit/tensor_change_tb.sv" > "$1/build.log" 2>&1 \
    || { cat "$1/build.log"; exit 1; }
}

# $1 folder, $2 log name, then plusargs
run_bench() {
  folder=$1
  log=$2
  shift 2
  status=0
  "$folder/tensor_change_tb" "$@" > "$folder/$log" 2>&1 || status=$?
  grep -e '^case' -e '^tensor change' "$folder/$log" || true
  [ $status -eq 0 ] && grep -q '^tensor change PASSED' "$folder/$log"
}

# The copies run the case of consumer-layer order alone, which passes on
# the RTL as it is, and must fail its check of the first beat's take.
# $1 name, $2 file under rtl/, $3 sed script, $4 lines it must change
run_mutant() {
  work="$build/$1"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/"
  cp "$work/rtl/$2" "$work/original.sv"
  sed -i "$3" "$work/rtl/$2"
  diff "$work/original.sv" "$work/rtl/$2" > "$work/change.diff" || true
  cat "$work/change.diff"
  if [ "$(grep -c '^>' "$work/change.diff")" -ne "$4" ]; then
    echo "the change $1 should change $4 lines of $2"
    exit 1
  fi
  build_bench "$work" "$work" 16
  if run_bench "$work" "$1.log" +case=in_order; then
    echo "the tensor change check passed the RTL with $1, see $work/$1.log"
    exit 1
  fi
  if ! grep -q '^tensor change: case in_order: first beat of tag .* not 1 cycle later' "$work/$1.log" \
      || ! grep -q '^tensor change FAILED' "$work/$1.log"; then
    echo "the tensor change check did not fail on the first beat's take with $1, see $work/$1.log"
    exit 1
  fi
  echo "tensor change check fails with $1, as it must"
}

case $mode in
pass)
  failed=""
  for lanes in 16 8; do
    work="$build/lanes$lanes"
    build_bench "$work" "$root" $lanes
    if ! run_bench "$work" pass.log; then
      echo "tensor change check failed at $lanes lanes, see $work/pass.log"
      failed="$failed $lanes"
    fi
  done
  [ -z "$failed" ] || exit 1
  ;;

fails)
  # LOOK-AHEAD NEVER STARTS
  # Every change then takes the lookup path, so no first beat is taken one
  # cycle after its offer.
  run_mutant no_look_ahead top/chain_reader.sv \
    's/ahead_phase == AHEAD_IDLE \&\& ahead_may_start \&\& !start/1'"'"'b0 \&\& ahead_may_start \&\& !start/; s/if (ahead_may_start \&\& !start) begin/if (1'"'"'b0 \&\& ahead_may_start \&\& !start) begin/' 2

  # ANY STATE ELIGIBLE
  # The search then names the tag being read, or a free tag, instead of the
  # next RESIDENT one.
  run_mutant any_state top/prefetch_scheduler.sv \
    's/eligible\[t\] <= states\[3\*t +: 3\] == STATE/eligible[t] <= 1'"'"'b1/' 1
  ;;

*)
  echo "usage: $0 [pass|fails]"
  exit 1
  ;;
esac
