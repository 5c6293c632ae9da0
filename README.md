# Quoich-SKB skip-connection buffer

The skip buffer holds the encoder's skip tensors of one NPU core until the matching decoder layer adds them back.
It is built as four identical compression slices (`skb_slice`, hardened once and placed four times) under a shared top (`skb_top`), on ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C) with a restricted cell list.
Each slice compresses its 16 channels of every encoder beat to a zero mask and the nonzero bytes, stores the lines in eight 256x64 SRAMs, and expands and requantizes them against the decoder's activations.
The top keeps the lifetime, descriptor and segment tables, spills tensors to the NPU's DMA over a 256-bit credit link and brings them back before their decoder layer.

![routed skb_top](runs/pictures/skb_top_routed.png)

The routed top with its four slices (run `top-route-9`, commit c395210).
The die is 535.68 x 250.56 um, or 134,220 um2.

## Release 1.2, in progress

The block is built in two configurations from one RTL.
The 8-lane block (`skb_slice`, `skb_top`, no define) gives one 64-byte sum every two cycles, as the size requirement allows.
The full-rate derivative (`skb_slice_x16`, `skb_top_x16`, define `SKB_LANES=16`, `make TARGET-x16`, build folder `build/x16`) gives one sum every cycle.
Both carry the top's tensor change with a look-ahead (`doc/specification.rst`, Residency, Tensor change) and the unpacker's start-up fix (review rows X1 and X2).

The 8-lane figures below come from commit c395210: `make signoff SIGNOFF_FLAGS=--record` on a fresh clone rebuilt both levels (runs `slice-route-6` and `top-route-9`), ran the whole sign-off of each level and the project's own checks, and wrote `runs/signoff.csv` (`runs/release.rst`).
The top failed one item of its sign-off, `make release` has not been run, and the derivative has not had a whole sign-off, so release 1.2 is not complete.

## Targets and results, 8 lanes

| target | specification | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `slice-route-6`, c395210 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, electrical fails one item (port `dec_tag[4]` meets logic with no buffer between) | `top-route-9`, c395210 |
| core clock at SS, slice | 943 ps, setup and hold met | +12.3 ps setup at SS, +6.5 ps hold at FF | `slice-route-6` |
| core clock at SS, top | 943 ps, setup and hold met | +11.0 ps setup at SS, +7.2 ps hold at FF, with the slices' views | `top-route-9` |
| flat timing across both levels | met at SS and FF in both modes | not run on this build (the make run stops at the top's failing check, before the own checks); release 1.1 passed | `make flat-timing`, `top-route-9` |
| clock at port registers, flat | within 5% of the period (47.2 ps) of the mean | not run on this build; the script-chosen delay gave +30.6 ps at SS and -32.3 ps at FF on `top-clock-6` | `make flat-timing`, `top-route-9` |
| sum rate (8 lanes) | at least 0.99 of one sum every 16/`LANES` cycles | 1.000 (1,024 sums in 2,047 cycles) | bench `test=workload`, c395210 |
| refetch latency | at most 7 cycles | 7 cycles | unit benches `tests/unit`, c395210 |
| cells a slice | about 26,000 (estimate) | 29,963 synthesized, 35,548 placed | `slice-route-6` |
| top's own cells | about 17,000 (estimate) | 34,759 synthesized, 57,575 placed | `top-route-9` |
| slice utilization | 52% | 51.2% | `slice-route-6` |
| outline | top at most 134,500 um2, slice at most 23,500 um2 | 134,220 and 23,433 um2 | `top-route-9`, `slice-route-6` |
| channels, outline | at most 12 um, about twice as wide as tall | 9.936 um, 2.14 | `make check-floorplan-routed`, `top-route-9` |
| static IR drop | at most 3% a rail, both levels together | slice 0.29% fed at the top's M8 crossings; top 1.52% | `slice-route-6`, `top-route-9` |
| bench coverage, mutants | 90% of lines and branches; mutants caught | slice run: 100% of lines and branches, mutants 100% (control draw 90%); top 99.5% of lines, 98.7% of branches, mutants 28 of 30 (control draw 15 of 20) | `slice-route-6`, `top-route-9` |
| gate-level simulation | every bench run on the netlists | 22 of 22 slice runs; 24 of 24 top runs | `slice-route-6`, `top-route-9` |

## Targets and results, full-rate derivative (16 lanes)

| target | specification | measured | run, commit |
|---|---|---|---|
| sum rate | `sum_beats / window_cycles` at least 0.99 | 0.994 (1,024 sums in 1,030 cycles); every rate check of the bench passes (192 sums in 192 cycles each) | bench at 16 lanes, c395210 |
| lanes | 16 | 16 | bench, c395210 |
| tensor change | about 3 cycles at most | 1 cycle at the port, 2 without a sum | `tests/unit/run_tensor_change.sh`, c395210 |
| bench, coverage, mutants | as the base | bench 16 of 16 runs; 99.2% of lines, 98.7% of branches; mutants 28 of 30, control draw 75% | `.ci/run` step `ci-bench-x16`, c395210 |
| core clock at SS, slice | 943 ps | +25.2 ps setup, +8.9 ps hold (flow's final report) | `slice-x16-route-2` |
| core clock at SS, top | 943 ps | +13.2 ps setup at SS, +7.2 ps hold at FF (sign-off's slack, corners, parasitics and electrical checks pass) | `top-x16-route-1`, `signoff run --only` |
| slice outline, utilization | about 109 x 221 um at 52% | 109.08 x 221.4 um, 52% (flow) | `slice-x16-route-2` |
| top outline | about 548 x 251 um, channels at most 12 um, about 2:1 | 549.288 x 250.56 um, 10.152 um channels, 2.19 | `top-x16-route-1` |
| cells | estimates as the base | slice 32,433 synthesized, 38,314 routed; top 34,773 synthesized, 57,714 routed | `slice-x16-route-2`, `top-x16-route-1` |
| banned cells, SLVT share | 0, at most 28% | 0; SLVT 2.6% of the slice, 7.6% of the top | `scripts/check_cells.py` |
| sign-off | SIGNOFF PASS at both levels | not run as a whole. Slice: every group up to the bench passed in a run on `slice-x16-route-2` that was stopped before gate-level simulation, and gate-level simulation (22 of 22), IR and DRC then passed in a run of their own; coverage, mutants, levels and the record were not run at this level. Top: setup, hold, corners, parasitics and electrical pass; the other checks were not run. The early sign-off of both levels passes in CI. | `signoff run --only`, see Status |

The x16 layouts were built in the working build folder from files equal to commit c395210 in everything that the design and the flow read; they are not from the clean build.

## Status

- 8 lanes: SIGNOFF PASS at `skb_slice`; SIGNOFF FAIL at `skb_top` on one electrical item: the input `dec_tag[4]` reaches logic with no buffer between. The tag pins now feed the look-ahead's compare at the pins, and the layout's repair left this one port without its buffer; the cause is not yet found and fixed, and the project's own checks (flat timing, scan shift, routed floorplan, slice feed points) were therefore not run on this build.
- Derivative: the bench with coverage and mutants and the early sign-off of both levels pass in CI. Both levels route with setup and hold met in the flow's own reports. The whole sign-off of `skb_slice_x16` and `skb_top_x16`, their flat timing and own checks, and `make release` for both configurations have not been run. They are the open work of release 1.2.
- The test command `.ci/run` passed 21 of 21 steps on a clean clone of c395210 with an empty HOME in 47 min, on 5 cores beside the sign-off run. It runs the bench with coverage and mutants, the early sign-off and the four-state check for both configurations; the unit benches, proofs, slice placement, equivalence and scan checks are run for the 8-lane block, and the unit benches run at 16 and 8 lanes.

Open items and known weaknesses:

- The look-ahead names the next tag by consumer layer only. Tags of one layer read in another order than their numbers, reads out of layer order, the first tensor of a new frame whose layer is below the last one, and tensors too short for the look-ahead to finish take the lookup path (7 cycles from the offer to `dec_ready`).
- The free-count proof assumes two free rules that are not proved; they rest on the segment table's assertions in every bench run.
- The top keeps several thousand hold cells, most on input ports, from the minimum input delay of 0 against the mean clock arrival (`runs/hold_repair.rst`).
- The top's IR check counts each slice's current at the centre of its supply pins (`runs/top_ir.rst`).
- The interface's 10 cycles from a head spill's last line to `enc_ready` are checked by `tests/unit/run_head_spill.sh` in cases without a running read. With a read running, a segment freed by the read cannot be told at the ports from one freed by the spill, so those waits are not judged.
- The prefetch search accepts only layers at or above `LAYER` current and within the distance, while `doc/interface.rst` states the window modulo 256.
- Surviving mutants of the top are listed in the sign-off record (`runs/release.rst`); the look-ahead's survivors of the bench are killed by `make tensor-change-fails`, and the unpacker's by the read path unit bench.

## Building

The flow needs the installed tools of the design machine: the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA, Verilator, KLayout, Yosys, ImageMagick for the pictures, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
The sign-off command `signoff` is required as well, and only its verdict SIGNOFF PASS counts as signed off.
Everything that names the four design tools is in `tools/`.

| command | result |
|---|---|
| `.ci/run` | the test command: model and unit tests, proofs, bench with coverage and mutants, slice flow through placement, equivalence, early sign-off of both levels, floorplan, X and scan checks |
| `make synth` | synthesized netlists of both levels |
| `make slice-gds slice-views` | routed slice, its GDS, LEF and Liberty views |
| `make top-gds` | routed top and its GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make release` | the sign-off command with the release bars at each level, against that record |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the cell-list script in `build/handoff`, the derivative's views in `build/handoff/x16`, with a manifest (`X16_SLICE_RUN` and `X16_TOP_RUN` name the derivative's runs) |
| `make unit-size` | cells and flops of each unit, synthesized and routed |
| `make TARGET-x16` | any target above for the full-rate derivative (16 lanes): `designs/*_x16.json`, `signoff/*_x16.toml` and its own outline, in `build/x16` |
| `make model` | the Murphi models of the residency protocol (outside CI) |
| `make formal` | the proofs behind review findings M1 to M3 on the RTL of the freeze, taken from git, and of the assertions that replaced that logic and the free count, on the current RTL (needs sby and Yosys) |
| `make formal-fails` | the assertion and free-count proofs on mutated RTL, which must fail |

`build/` holds every result and is not part of the repository.

## Documents

- `doc/specification.rst`: the plan of the block, with floorplan and clocking.
- `doc/interface.rst`: ports, register map and the order of requests that meet.
- `doc/design_review.rst`: the review table, with the test or run for each finding.
- `doc/integration.rst`: notes for chip integration.
- `runs/index.rst`: the table of runs and their records.
