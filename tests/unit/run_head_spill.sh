#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/head_spill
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
    -DSKB_LANES=$bench_lanes --top-module head_spill_tb \
    --Mdir "$bench_folder" -o head_spill_tb \
    $design \
    "$root"/tb/models/*.sv \
    "$root/tb/skb_tb_pkg.sv" \
    "$root/tb/dma_model.sv" \
    "$root/tb/register_host.sv" \
    "$root/tests/unit/head_spill_tb.sv" > "$bench_folder/build.log" 2>&1 \
    || { cat "$bench_folder/build.log"; exit 1; }
}

# cases with a decoder read running
reading_cases="reading reading_slow reading_slice2"

case $mode in
pass | strict)
  # LISTED MISS
  # With a read running, enc_ready can rise 11 cycles after the line when an
  # unpacker read holds off the first write into the new segment. The pass
  # mode lets exactly that form through and must still see it; the strict
  # mode judges every wait against 10 cycles and fails until the RTL is fixed.
  flags=+listed_miss
  if [ $mode = strict ]; then
    flags=
  fi

  # Both configurations run before the verdict, so that a miss at one
  # still shows the other's waits.
  failed=""
  listed=0
  for lanes in 8 16; do
    work="$build/lanes$lanes"
    build_bench "$work" "$root" $lanes
    log="$work/$mode.log"
    status=0
    "$work/head_spill_tb" $flags > "$log" 2>&1 || status=$?
    grep -e '^case' -e '^head spill' "$log"
    if [ $status -ne 0 ] || ! grep -q '^head spill PASSED' "$log"; then
      echo "head spill check failed at $lanes lanes (exit $status), see $log"
      failed="$failed $lanes"
      continue
    fi
    count=$(sed -n 's/^head spill PASSED: .* and \([0-9][0-9]*\) listed misses at 11;.*/\1/p' "$log")
    if [ -z "$count" ]; then
      echo "no count of listed misses in $log"
      failed="$failed $lanes"
      continue
    fi
    listed=$((listed + count))
  done
  if [ -n "$failed" ]; then
    exit 1
  fi
  if [ $mode = pass ] && [ $listed -eq 0 ]; then
    echo "the listed miss (enc_ready 11 cycles after the line with a read running) was not seen: take it off the list"
    exit 1
  fi
  if [ $mode = pass ]; then
    echo "head spill check passed with $listed listed misses at 11 cycles, each after a bank refusal with a read running"
  fi
  ;;

fails)
  # EARLY FREE
  # A copy of the RTL frees a spilled segment in the cycle that its last line
  # comes back from the slice, one cycle early. The writer then resumes 9
  # cycles after the flit, which the check must report.
  work="$build/early_free"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/"
  engine="$work/rtl/top/spill_engine.sv"
  cp "$engine" "$work/spill_engine.sv.orig"
  sed -i "s/if (reads == 3'd0 \&\& !(|sp_rd_valid) \&\& !free_valid)/if ((reads == 3'd0 || (reads == 3'd1 \&\& |sp_rd_valid)) \&\& !free_valid)/" \
    "$engine"
  if cmp -s "$engine" "$work/spill_engine.sv.orig"; then
    echo "the early free matched nothing in spill_engine.sv"
    exit 1
  fi
  build_bench "$work" "$work" 8
  log="$work/early_free.log"
  status=0
  "$work/head_spill_tb" +listed_miss > "$log" 2>&1 || status=$?
  grep -e '^case' -e '^head spill' "$log" | grep -v 'enc_ready rose' || true
  grep '^head spill: enc_ready rose' "$log" | head -3
  if [ $status -eq 0 ] || ! grep -q '^head spill: enc_ready rose .*, 9 cycles after .* not 10;' "$log" \
      || ! grep -q '^head spill FAILED: [1-9][0-9]* waits off 10 cycles' "$log"; then
    echo "the head spill check passed a segment freed one cycle early (exit $status), see $log"
    exit 1
  fi

  # each case with a read running must see the early free itself
  for name in $reading_cases; do
    if ! grep -q "^case $name: cycles from the last line to enc_ready (cycles:waits).* 9:[1-9]" "$log"; then
      echo "case $name passed a segment freed one cycle early, see $log"
      exit 1
    fi
  done
  echo "head spill check fails on a segment freed one cycle early, as it must, also with a read running"
  ;;

survivors)
  # LINK SHORTCUT AT 17 CLOSED SEGMENTS
  # A copy of the RTL that compares the closed count with bit 4 inverted
  # takes the LINK step's shortcut with 17 closed segments and reports link
  # 0 as the slice's new head. The next head spill of that slice then sends
  # the lines of segment 0, which the DMA model must refuse. The copies are
  # compiled without C++ optimization, which halves their build time.
  for lanes in 8 16; do
    work="$build/link_bit4/lanes$lanes"
    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$root/rtl" "$work/"
    engine="$work/rtl/top/spill_engine.sv"
    cp "$engine" "$work/original.sv"
    sed -i "s/if (closed_here == 7'd1 \&\&/if ((closed_here ^ 7'b0010000) == 7'd1 \&\&/" "$engine"
    diff "$work/original.sv" "$engine" > "$work/change.diff" || true
    cat "$work/change.diff"
    if [ "$(grep -c '^>' "$work/change.diff")" -ne 1 ]; then
      echo "the change of the LINK compare should change 1 line of spill_engine.sv"
      exit 1
    fi
    build_bench "$work" "$work" $lanes -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
    log="$work/link_bit4.log"
    status=0
    "$work/head_spill_tb" +listed_miss > "$log" 2>&1 || status=$?
    grep -e '^case .*: tag' -e '^BENCH FAIL' -e '^head spill' "$log" | grep -v 'enc_ready rose' | head -20 || true
    if [ $status -eq 0 ] || grep -q '^head spill PASSED' "$log" \
        || ! grep -q '^BENCH FAIL cycle [0-9]*: SPILL_LINE of tag 8 slice [0-3] line [0-9]* carries [0-9a-f]*, expected [0-9a-f]*$' "$log"; then
      echo "the head spill check did not refuse the lines of a wrong head at $lanes lanes (exit $status), see $log"
      exit 1
    fi
    echo "head spill check fails with the LINK compare's bit 4 inverted at $lanes lanes, as it must"
  done
  ;;

*)
  echo "usage: $0 [pass|strict|fails|survivors]"
  exit 1
  ;;
esac
