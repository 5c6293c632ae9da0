#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/read_ends
mode=${1:-pass}

# $1 folder, $2 root of the rtl/ tree, $3 lanes
build_bench() {
  design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/skb_top.json" "$2")
  mkdir -p "$1"
  verilator --binary --timing -Wno-fatal -j 2 --assert \
    -DSKB_LANES=$3 --top-module read_ends_tb \
    --Mdir "$1" -o read_ends_tb \
    $design \
    "$root"/tb/models/*.sv \
    "$root/tb/skb_tb_pkg.sv" \
    "$root/tb/dma_model.sv" \
    "$root/tb/register_host.sv" \
    "$root/tests/unit/read_ends_tb.sv" > "$1/build.log" 2>&1 \
    || { cat "$1/build.log"; exit 1; }
}

# A firing RTL assertion is a failure, but the run goes on so that the
# checks at the ports also report.
# $1 folder, $2 log name, then plusargs
run_bench() {
  folder=$1
  log=$2
  shift 2
  status=0
  "$folder/read_ends_tb" +verilator+error+limit+100000 "$@" > "$folder/$log" 2>&1 || status=$?
  grep '^read ends: case' "$folder/$log" | grep -v ' wrong sums$' | head -6 || true
  grep -e '^case' -e '^read ends PASSED' -e '^read ends FAILED' "$folder/$log" || true
  assertions=$(grep -c 'Assertion failed in read_ends_tb\.dut\.' "$folder/$log" || true)
  if [ "$assertions" -ne 0 ]; then
    echo "$assertions RTL assertion failures, the first:"
    grep -m 1 'Assertion failed in read_ends_tb\.dut\.' "$folder/$log"
  fi
  [ $status -eq 0 ] && [ "$assertions" -eq 0 ] && grep -q '^read ends PASSED' "$folder/$log"
}

case $mode in
pass)
  failed=""
  for lanes in 8 16; do
    work="$build/lanes$lanes"
    build_bench "$work" "$root" $lanes
    if run_bench "$work" pass.log; then
      echo "read ends check PASSED at $lanes lanes"
    else
      echo "read ends check FAILED at $lanes lanes, see $work/pass.log"
      failed="$failed $lanes"
    fi
  done
  [ -z "$failed" ] || exit 1
  ;;

fails)
  # RTL OF 593e17c
  # Both defects were shown on this RTL, so it comes from git. Each case
  # must fail on a wrong sum at the ports, not only on an assertion. The
  # early end loses a line at 16 lanes, so its case is judged there alone.
  work="$build/release_1_2"
  rm -rf "$work"
  mkdir -p "$work"
  git -C "$root" archive 593e17c rtl | tar -x -C "$work"
  missed=""
  for lanes in 8 16; do
    build_bench "$work/lanes$lanes" "$work" $lanes
    names="line_end short_extra"
    if [ $lanes -eq 16 ]; then
      names="$names early_end"
    fi
    for name in $names; do
      result="$work/lanes$lanes/$name.log"
      if run_bench "$work/lanes$lanes" $name.log +case=$name; then
        missed="$missed $name/$lanes"
        echo "case $name passed the RTL of 593e17c at $lanes lanes, see $result"
      elif ! grep -q "^read ends: case $name: sum [0-9]* of .* channels wrong" "$result"; then
        missed="$missed $name/$lanes"
        echo "case $name found no wrong sum on the RTL of 593e17c at $lanes lanes, see $result"
      else
        echo "case $name fails on the RTL of 593e17c at $lanes lanes, as it must"
      fi
    done
  done
  if [ -n "$missed" ]; then
    echo "expected failures not seen:$missed"
    exit 1
  fi
  echo "read ends check fails on the RTL of 593e17c in every expected case"
  ;;

*)
  echo "usage: $0 [pass|fails]"
  exit 1
  ;;
esac
