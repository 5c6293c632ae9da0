#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/head_spill
mode=${1:-pass}

# $1 folder, $2 root of the rtl/ tree, $3 lanes
build_bench() {
  design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/skb_top.json" "$2")
  mkdir -p "$1"
  verilator --binary --timing -Wno-fatal -j 2 --assert \
    -DSKB_LANES=$3 --top-module head_spill_tb \
    --Mdir "$1" -o head_spill_tb \
    $design \
    "$root"/tb/models/*.sv \
    "$root/tb/skb_tb_pkg.sv" \
    "$root/tb/dma_model.sv" \
    "$root/tb/register_host.sv" \
    "$root/tests/unit/head_spill_tb.sv" > "$1/build.log" 2>&1 \
    || { cat "$1/build.log"; exit 1; }
}

case $mode in
pass)
  for lanes in 8 16; do
    work="$build/lanes$lanes"
    build_bench "$work" "$root" $lanes
    log="$work/pass.log"
    status=0
    "$work/head_spill_tb" > "$log" 2>&1 || status=$?
    grep -e '^case' -e '^head spill' "$log"
    if [ $status -ne 0 ] || ! grep -q '^head spill PASSED' "$log"; then
      echo "head spill check failed at $lanes lanes (exit $status), see $log"
      exit 1
    fi
  done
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
  "$work/head_spill_tb" > "$log" 2>&1 || status=$?
  grep -e '^case' -e '^head spill' "$log" | grep -v 'enc_ready rose' || true
  grep '^head spill: enc_ready rose' "$log" | head -3
  if [ $status -eq 0 ] || ! grep -q '^head spill: enc_ready rose .*, 9 cycles after .* not 10;' "$log" \
      || ! grep -q '^head spill FAILED: [1-9][0-9]* waits off 10 cycles' "$log"; then
    echo "the head spill check passed a segment freed one cycle early (exit $status), see $log"
    exit 1
  fi
  echo "head spill check fails on a segment freed one cycle early, as it must"
  ;;

*)
  echo "usage: $0 [pass|fails]"
  exit 1
  ;;
esac
