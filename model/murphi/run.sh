#!/bin/bash
set -u
expect=$1
name=$2
model=$3
out=$4
shift 4

for tool in rumur cc sed timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "$name: FAIL, $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

sed -e '' "$@" "$model" > "$out/$name.m" || exit 1
rumur --quiet --threads "${MODEL_THREADS:-4}" --deadlock-detection off "$out/$name.m" -o "$out/$name.c" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
finding=$(grep -m 1 -E 'Assertion failed|invariant .* failed|liveness property .* violated' "$out/$name.log" | sed 's/^[[:space:]]*//')

# A time-out or a crash is never a result, whichever was expected.
if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
  result=pass
elif [ "$status" -eq 1 ] && [ -n "$finding" ]; then
  result=fail
else
  echo "$name: FAIL, no verdict (exit $status after $seconds s), see $out/$name.log"
  exit 1
fi

echo "$name: $result, ${states:-?} states, $seconds s${finding:+, $finding}"
if [ "$result" != "$expect" ]; then
  echo "$name: FAIL, expected $expect"
  exit 1
fi
