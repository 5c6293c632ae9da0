#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/reset_meet
mode=${1:-pass}
release=593e17c

# $1 folder, $2 root of the rtl/ tree, $3 lanes
build_bench() {
  design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/skb_top.json" "$2")
  mkdir -p "$1"
  verilator --binary --timing -Wno-fatal -j 2 --assert \
    -DSKB_LANES=$3 --top-module reset_meet_tb \
    --Mdir "$1" -o reset_meet_tb \
    $design \
    "$root"/tb/models/*.sv \
    "$root/tb/skb_tb_pkg.sv" \
    "$root/tests/unit/reset_meet_tb.sv" > "$1/build.log" 2>&1 \
    || { cat "$1/build.log"; exit 1; }
}

# $1 folder, $2 log name, then plusargs
run_bench() {
  folder=$1
  log=$2
  shift 2
  status=0
  "$folder/reset_meet_tb" "$@" > "$folder/$log" 2>&1 || status=$?
  grep '^reset meet: cycle' "$folder/$log" | head -3 || true
  grep -e '^reset meet' "$folder/$log" | grep -v '^reset meet: cycle' || true
  [ $status -eq 0 ] && grep -q '^reset meet PASSED' "$folder/$log"
}

case $mode in
pass)
  failed=""
  for lanes in 8 16; do
    work="$build/lanes$lanes"
    build_bench "$work" "$root" $lanes
    if run_bench "$work" pass.log; then
      echo "reset meet check PASSED at $lanes lanes"
    else
      echo "reset meet check FAILED at $lanes lanes, see $work/pass.log"
      failed="$failed $lanes"
    fi
  done
  [ -z "$failed" ] || exit 1
  ;;

fails)
  # RTL OF THE RELEASE
  # Its register port shows a read cut by rst_n with cleared data, gives
  # the repeat's acknowledge to the next request or raises it with reg_req
  # low, and its receive buffer stores a flit sent before the first credit
  # and credits it back.
  work="$build/release"
  rm -rf "$work"
  mkdir -p "$work"
  git -C "$root" archive "$release" rtl | tar -x -C "$work"
  missing=""
  for lanes in 8 16; do
    build_bench "$work/lanes$lanes" "$work" $lanes
    folder="$work/lanes$lanes"
    if run_bench "$folder" reads.log +case=reads; then
      missing="$missing reads@$lanes"
    elif ! grep -q '^reset meet: cycle .*: PARAM read returned 00000000' "$folder/reads.log" \
        || ! grep -q '^reset meet: cycle .*: ID read returned 000000\(08\|10\)' "$folder/reads.log"; then
      missing="$missing reads@$lanes"
    else
      echo "release RTL at $lanes lanes: PARAM reads cleared and ID reads with PARAM's value, and the check fails, as it must"
    fi
    if run_bench "$folder" reads_late.log +case=reads_late; then
      missing="$missing reads_late@$lanes"
    elif ! grep -q '^reset meet: cycle .*: reg_ack rose while reg_req was low' "$folder/reads_late.log"; then
      missing="$missing reads_late@$lanes"
    else
      echo "release RTL at $lanes lanes: a second acknowledge meets a low reg_req, and the check fails, as it must"
    fi
    if run_bench "$folder" credits.log +case=credits; then
      missing="$missing credits@$lanes"
    elif ! grep -q '^reset meet: cycle .*: [0-9]* dma_rx_credit pulses after link-up, not 8' "$folder/credits.log"; then
      missing="$missing credits@$lanes"
    else
      echo "release RTL at $lanes lanes: the flit without a credit is credited, and the check fails, as it must"
    fi
  done
  if [ -n "$missing" ]; then
    echo "the release RTL passed these checks:$missing, see $work"
    exit 1
  fi
  echo "reset meet checks fail on the release RTL, as they must"
  ;;

*)
  echo "usage: $0 [pass|fails]"
  exit 1
  ;;
esac
