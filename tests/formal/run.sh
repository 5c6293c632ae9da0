#!/usr/bin/env bash
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mode=${1:?proofs or fails}
work=${2:-$root/build/formal_$mode}
freeze=4e0e2ec

# Each proof folder holds a copy of the proofs and the tree rtl/ that they read
setup() {
  rm -rf "$1"
  mkdir -p "$1"
  cp "$here"/*.sby "$here"/*.sv "$here"/*.ys "$here"/*.py "$1"/
}

mutate() {
  cp "$1/$2" "$1/$2.orig"
  sed -i "$3" "$1/$2"
  if cmp -s "$1/$2" "$1/$2.orig"; then
    echo "the mutation of $2 matched nothing"
    exit 1
  fi
}

rm -rf "$work"
mkdir -p "$work"

case $mode in
proofs)
  # RTL OF THE FREEZE
  # The findings were shown on this RTL, so it comes from git; without the
  # history the run stops here.
  setup "$work/frozen"
  git -C "$root" archive -o "$work/frozen.tar" "$freeze" rtl
  tar -xf "$work/frozen.tar" -C "$work/frozen"
  cd "$work/frozen"

  # M2: no write reaches a slice's queue while two entries wait
  sby -f writer_queue.sby prove
  sby -f writer_queue.sby cover

  # M3: a take waits for a nonzero free count, and the count is the bitmap's population
  sby -f take_gate.sby
  sby -f free_map.sby prove
  sby -f free_map.sby cover

  # M1: the bytes field reaches no output, and a control signal does
  yosys -q bytes_cone.ys
  python3 bytes_cone.py
  if python3 bytes_cone.py u_packer.push_close; then
    echo "control cone reached no output"
    exit 1
  fi

  # RTL AS IT IS
  setup "$work/current"
  cp -r "$root/rtl" "$work/current/"
  cd "$work/current"

  # The assertions that replace the dead logic of M2 and M3, and the count
  # that the take now rests on
  sby -f writer_assertion.sby
  sby -f take_assertion.sby
  sby -f free_map.sby prove
  sby -f free_map.sby cover
  ;;

fails)
  # WRITER QUEUE
  # A table port that never stores an entry lets a slice's third close
  # reach its queue.
  setup "$work/writer"
  cp -r "$root/rtl" "$work/writer/"
  mutate "$work/writer" rtl/top/chain_writer.sv \
    "s/assign written_now = entry_grant && entry_address\[7:6\] == 2'(k);/assign written_now = 1'b0;/"
  cd "$work/writer"
  if sby -f writer_assertion.sby > sby.log; then
    echo "the writer's assertion was proved with a port that never stores"
    exit 1
  fi
  grep 'failed assertion .*no_third_write' sby.log

  # SEGMENT TAKE
  # A refetch that takes a segment without a free count.
  setup "$work/take"
  cp -r "$root/rtl" "$work/take/"
  mutate "$work/take" rtl/top/refetch_engine.sv \
    "s/allocate\[k\] = need_segment\[k\] && alloc_ready\[k\] && /allocate[k] = need_segment[k] \&\& /"
  cd "$work/take"
  if sby -f take_assertion.sby > sby.log; then
    echo "the take assertion was proved with a refetch that ignores the free count"
    exit 1
  fi
  grep 'failed assertion .*take_ready' sby.log

  # FREE COUNT
  # A free from a refetch that leaves the count as it was. The proof's depth
  # lets its base case reach the third cycle after reset, where the count
  # first differs from the bitmap.
  setup "$work/count"
  cp -r "$root/rtl" "$work/count/"
  mutate "$work/count" rtl/top/segment_table.sv \
    "s/count <= count - 7'(taken != '0) + 7'(rfree_valid\[k\])/count <= count - 7'(taken != '0)/"
  cd "$work/count"
  if sby -f free_map.sby prove > sby.log; then
    echo "the free count was proved with a free that leaves it as it was"
    exit 1
  fi
  grep 'failed assertion .*count_tree' sby.log

  echo "the three proofs fail on their mutated RTL, as they must"
  ;;

*)
  echo "unknown mode $mode"
  exit 1
  ;;
esac
