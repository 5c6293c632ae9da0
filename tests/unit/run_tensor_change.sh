#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/tensor_change
mode=${1:-pass}

# $1 folder, $2 root of the rtl/ tree, $3 lanes, then further verilator options
build_bench() {
  bench_folder=$1
  bench_tree=$2
  bench_lanes=$3
  shift 3
  design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/skb_top.json" "$bench_tree")
  mkdir -p "$bench_folder"
  verilator --binary --timing -Wno-fatal -j 2 --assert "$@" \
    -DSKB_LANES=$bench_lanes --top-module tensor_change_tb \
    --Mdir "$bench_folder" -o tensor_change_tb \
    $design \
    "$root"/tb/models/*.sv \
    "$root/tb/skb_tb_pkg.sv" \
    "$root/tb/dma_model.sv" \
    "$root/tb/register_host.sv" \
    "$root/tests/unit/tensor_change_tb.sv" > "$bench_folder/build.log" 2>&1 \
    || { cat "$bench_folder/build.log"; exit 1; }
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

# Each copy runs one case, which passes on the RTL as it is, and must fail
# it with the given message. The copies are compiled without C++
# optimization, which halves their build time.
quick_build="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"
first_beat='^tensor change: case in_order: first beat of tag .* not 1 cycle later'

# $1 name, $2 file under rtl/, $3 sed script, $4 lines it must change,
# $5 lanes, $6 case, $7 pattern of the failure
run_mutant() {
  work="$build/$1/lanes$5"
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
  build_bench "$work" "$work" $5 $quick_build
  if run_bench "$work" "$1.log" +case=$6; then
    echo "the tensor change check passed the RTL with $1 at $5 lanes, see $work/$1.log"
    exit 1
  fi
  if ! grep -q "$7" "$work/$1.log" || ! grep -q '^tensor change FAILED' "$work/$1.log"; then
    echo "the tensor change check did not fail as expected with $1 at $5 lanes, see $work/$1.log"
    exit 1
  fi
  echo "tensor change check fails with $1 at $5 lanes, as it must"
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
    's/ahead_phase == AHEAD_IDLE \&\& ahead_may_start \&\& !start/1'"'"'b0 \&\& ahead_may_start \&\& !start/; s/if (ahead_may_start \&\& !start) begin/if (1'"'"'b0 \&\& ahead_may_start \&\& !start) begin/' 2 \
    16 in_order "$first_beat"

  # ANY STATE ELIGIBLE
  # The search then names the tag being read, or a free tag, instead of the
  # next RESIDENT one.
  run_mutant any_state top/prefetch_scheduler.sv \
    's/eligible\[t\] <= states\[3\*t +: 3\] == STATE/eligible[t] <= 1'"'"'b1/' 1 \
    16 in_order "$first_beat"
  ;;

survivors)
  for lanes in 8 16; do
    # LOOK-AHEAD SEARCH TAKES ANY STATE
    # Only the look-ahead's search, the prefetch scheduler's instance with
    # STATE RESIDENT, is changed. It then names tags that are not RESIDENT,
    # so the look-ahead never starts.
    run_mutant ahead_any_state top/prefetch_scheduler.sv \
      's/eligible\[t\] <= states\[3\*t +: 3\] == STATE$/eligible[t] <= (STATE == 3'"'"'d2 || states[3*t +: 3] == STATE)/' 1 \
      $lanes in_order "$first_beat"

    # NO DESCRIPTOR REQUEST FOR THE LOOK-AHEAD
    # The look-ahead then waits in its descriptor step until the next
    # tensor starts.
    run_mutant no_ahead_request top/chain_reader.sv \
      's/if (ahead_phase == AHEAD_IDLE \&\& ahead_may_start \&\& !start) begin/if (1'"'"'b0 \&\& !start) begin/' 1 \
      $lanes in_order "$first_beat"

    # DECODER INPUT GATE OF GROUP 2 HELD OPEN
    # The spare loads reach no port, so only the count of gated edges shows them.
    run_mutant open_decoder_gate top/stream_control.sv \
      's/\.enable      (dec_ready),/.enable      (k == 2 || dec_ready),/' 1 \
      $lanes in_order '^tensor change: group 2 decoder input register clocked [0-9]* times by cycle [0-9]*, for [0-9]* loads'
  done
  ;;

*)
  echo "usage: $0 [pass|fails|survivors]"
  exit 1
  ;;
esac
