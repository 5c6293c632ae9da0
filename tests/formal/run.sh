#!/usr/bin/env bash
# Proofs behind review findings M1 to M3. Run from this folder; the work
# folders and bytes_cone.json (about 200 MB) are left here.
set -eu
cd "$(dirname "$0")"

# M2: no write reaches a slice's queue while two entries wait
sby -f writer_queue.sby prove
sby -f writer_queue.sby cover

# M3: a take waits for a nonzero free count (the population step is not proved)
sby -f take_gate.sby

# M1: the bytes field reaches no output, and a control signal does
yosys -q bytes_cone.ys
python3 bytes_cone.py
if python3 bytes_cone.py u_packer.push_close; then
  echo "control cone reached no output"
  exit 1
fi
