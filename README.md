# Quoich-SKB skip-connection buffer

The skip buffer holds the encoder's skip tensors of one NPU core until the matching decoder layer adds them back.
It is built as four identical compression slices (`skb_slice`, hardened once and placed four times) under a shared top (`skb_top`), on ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C) with a restricted cell list.
Each slice compresses its 16 channels of every encoder beat to a zero mask and the nonzero bytes, stores the lines in eight 256x64 SRAMs, and expands and requantizes them against the decoder's activations.
The top keeps the lifetime, descriptor and segment tables, spills tensors to the NPU's DMA over a 256-bit credit link and brings them back before their decoder layer.

![routed skb_slice](runs/pictures/skb_slice_routed.png)

The routed slice (run `slice-route-1`).
The top's layout is listed under what is open.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS | 943 ps | slice: +5.6 ps setup, +0.5 ps hold (FF) | `slice-route-1`, 68eb617 |
| sum rate (sums a cycle, 8 lanes) | at least 0.99 of 16/`LANES` | 0.973 (1,024 sums in 2,104 cycles) | bench `test=workload`, 68eb617 |
| cells a slice | about 26,000 (estimate) | 29,765 synthesized, 36,949 placed with clock tree and hold buffers | `slice-route-1`, 68eb617 |
| top's own cells | about 17,000 (estimate) | 33,031 synthesized | top synthesis, 68eb617 |
| slice utilization | 52% | 52% | `slice-route-1`, 68eb617 |
| banned cells, SLVT share | 0, at most 28% | 0 in the slice's synthesized and placed netlists | `make ci-slice-cells`, 68eb617 |
| refetch latency | at most 7 cycles | 7 cycles | unit bench `tests/unit`, 68eb617 |
| slice sign-off | SIGNOFF PASS | 21 checks pass, bench-based checks failed on a missing model (now listed) | `slice-route-1`, 68eb617 |

`LANES` is 8, so the block gives one 64-byte sum every two cycles, as the size requirement allows (see `runs/trial_synthesis.rst`).
The cell estimates of the requirements are exceeded because a slice holds about 10,300 flops and the top about 11,200; nothing was cut or padded to meet them.

## Status

The design is **not signed off**.
Open items stand in `signoff/pending` with their figures, and `runs/` holds a record of each run that decided something.

## Building

The flow needs the installed tools of the design machine: the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Yosys and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
The sign-off command `signoff` is required as well; only its verdict SIGNOFF PASS counts as signed off.
Everything that names the four design tools is in `tools/`.

| command | result |
|---|---|
| `.ci/run` | the test command: model and unit tests, bench with mutants, slice flow through placement, equivalence, early sign-off of both levels, own checks |
| `make synth` | synthesized netlists of both levels |
| `make slice-place`, `make top-place` | placed databases |
| `make slice-gds slice-views` | routed slice, its GDS, LEF and Liberty views |
| `make top-gds` | routed top and its GDS |
| `make model` | the Murphi models of the residency protocol (outside CI) |

`build/` holds every result and is not part of the repository.

## Documents

- `doc/specification.rst`: the plan of the block, with floorplan and clocking.
- `doc/interface.rst`: ports, register map and the order of requests that meet.
- `doc/design_review.rst`: the review table, with the test or run for each finding.
- `runs/index.rst`: the table of runs and their records.
