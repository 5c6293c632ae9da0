# Quoich-SKB skip-connection buffer

The skip buffer holds the encoder's skip tensors of one NPU core until the matching decoder layer adds them back.
It is built as four identical compression slices (`skb_slice`, hardened once and placed four times) under a shared top (`skb_top`), on ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C) with a restricted cell list.
Each slice compresses its 16 channels of every encoder beat to a zero mask and the nonzero bytes, stores the lines in eight 256x64 SRAMs, and expands and requantizes them against the decoder's activations.
The top keeps the lifetime, descriptor and segment tables, spills tensors to the NPU's DMA over a 256-bit credit link and brings them back before their decoder layer.

![routed skb_top](runs/pictures/skb_top_routed.png)

The routed 8-lane top with its four slices (run `top-route-10`, commit 292502b).
The die is 535.68 x 250.56 um, or 134,220 um2.
The full-rate derivative's routed top is `runs/pictures/skb_top_routed_x16.png` (run `top-x16-route-2`).

## Release 1.2

The block is built in two configurations from one RTL.
The 8-lane block (`skb_slice`, `skb_top`, no define) gives one 64-byte sum every two cycles, as the size requirement allows.
The full-rate derivative (`skb_slice_x16`, `skb_top_x16`, define `SKB_LANES=16`, `make TARGET-x16`, build folder `build/x16`) gives one sum every cycle.
Both carry the top's tensor change with a look-ahead (`doc/specification.rst`, Residency, Tensor change) and the unpacker's start-up fix (review rows X1 and X2).

All figures below come from one build folder laid out from scratch with the flow of commit 292502b (the RTL is that of c395210; nothing in the RTL has changed since): runs `slice-route-7`, `top-route-10`, `slice-x16-route-3` and `top-x16-route-2`.
The sign-off command ran as a whole on each of the four levels, one run at a time, with `--record`, and wrote `runs/signoff.csv`; each level's last whole run gave SIGNOFF PASS on the final files. The release bars (`make release`, `make release-x16`) then ran on the same build against that record, and the project's own checks ran on the same layouts (`make own-checks`, `make own-checks-x16`). `runs/release.rst` lists the runs in order.
Release 1.2 is complete, with its figures from the layouts of 292502b: all four levels give SIGNOFF PASS in a whole run and pass their release bars, with one listed miss of a unit bench (Status).

## Targets and results, 8 lanes

| target | specification | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `slice-route-7`, 292502b |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `top-route-10`, 292502b |
| core clock at SS, slice | 943 ps, setup and hold met | +12.3 ps setup at SS, +6.5 ps hold at FF | `slice-route-7` |
| core clock at SS, top | 943 ps, setup and hold met | +7.5 ps setup at SS, +6.9 ps hold at FF, with the slices' views | `top-route-10` |
| flat timing across both levels | met at SS and FF in both modes | functional: +4.4 ps setup and +18.0 ps hold at SS, +234.8 and +6.5 ps at FF; shift: +706.9 and +18.0 ps at SS, +836.2 and +6.5 ps at FF | `make flat-timing`, `top-route-10` |
| clock at port registers, flat | within 5% of the period (47.2 ps) of the mean | functional +39.4 ps at SS, +42.9 ps at FF; shift mode +42.0 and +49.5 ps (bar 500 ps) | `make flat-timing`, `top-route-10` |
| sum rate (8 lanes) | at least 0.99 of one sum every 16/`LANES` cycles | 1.000 (1,024 sums in 2,047 cycles) | sign-off bench, `slice-route-7` |
| refetch latency | at most 7 cycles | 7 cycles | unit benches `tests/unit`, 292502b |
| cells a slice | about 26,000 (estimate) | 29,963 synthesized, 35,548 placed | `slice-route-7` |
| top's own cells | about 17,000 (estimate) | 34,759 synthesized, 54,312 placed | `top-route-10` |
| slice utilization | 52% | 51.2% | `slice-route-7` |
| outline | top at most 134,500 um2, slice at most 23,500 um2 | 134,220 and 23,433 um2 | `top-route-10`, `slice-route-7` |
| channels, outline | at most 12 um, about twice as wide as tall | 9.936 um, 2.14 (83 floorplan checks pass) | `make check-floorplan-routed`, `top-route-10` |
| static IR drop | at most 3% a rail, both levels together | slice 0.29% fed at the top's M8 crossings (836 points a rail, matching the routed top); top 1.52% | `slice-route-7`, `top-route-10` |
| power at TT, workload | no target; an estimate, with 3.5 mW a 256x64 SRAM and 1 mW a top SRAM | slice 61.0 mW; block 272.0 mW with each slice counted by its own run | `slice-route-7`, `top-route-10` |
| bench coverage, mutants | 90% of lines and branches; mutants caught | slice run: 100% of lines and branches, mutants 100% (control draw 90%); top 99.5% of lines, 98.7% of branches, mutants 28 of 30 (control draw 75%) | `slice-route-7`, `top-route-10` |
| gate-level simulation | every bench run on the netlists | 22 of 22 slice runs; 24 of 24 top runs | `slice-route-7`, `top-route-10` |
| banned cells, SLVT share | 0, at most 28% | 0; SLVT 1.7% and 2.9% of the slice (synthesized, routed), 4.7% and 9.2% of the top | `scripts/check_cells.py` |
| scan shift, four-state check | chains shift, no unknown control output | 20 slice and 100 top chains, 64 bits past each; no unknown control output | `make scan-shift xcheck`, `top-route-10` |

## Targets and results, full-rate derivative (16 lanes)

| target | specification | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `slice-x16-route-3`, 292502b |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in a whole run on the final files | `top-x16-route-2`, 292502b |
| sum rate | `sum_beats / window_cycles` at least 0.99 | 0.994 (1,024 sums in 1,030 cycles); the goals `sum_rate` and `lanes` pass | sign-off bench, `top-x16-route-2` |
| lanes | 16 | 16 | sign-off bench |
| tensor change | about 3 cycles at most | 1 cycle at the port, 2 without a sum | `tests/unit/run_tensor_change.sh`, 292502b |
| core clock at SS, slice | 943 ps, setup and hold met | +39.6 ps setup at SS, +8.8 ps hold at FF | `slice-x16-route-3` |
| core clock at SS, top | 943 ps, setup and hold met | +6.8 ps setup at SS, +7.1 ps hold at FF, with the slices' views | `top-x16-route-2` |
| flat timing across both levels | met at SS and FF in both modes | functional: +4.8 ps setup and +21.9 ps hold at SS, +222.8 and +7.1 ps at FF; shift: +691.5 and +21.9 ps at SS, +827.7 and +7.1 ps at FF | `make flat-timing-x16`, `top-x16-route-2` |
| clock at port registers, flat | within 47.2 ps of the mean | functional +46.3 ps at SS (`u_passthrough.east_data[61]`), +33.2 ps at FF; shift mode -58.3 and -24.1 ps (bar 500 ps) | `make flat-timing-x16`, `top-x16-route-2` |
| slice outline, utilization | about 109 x 221 um at 52% | 109.08 x 221.4 um, 51.5% | `slice-x16-route-3` |
| top outline | about 548 x 251 um, channels at most 12 um, about 2:1 | 549.288 x 250.56 um, 10.152 um channels, 2.19 (83 floorplan checks pass) | `top-x16-route-2` |
| cells | estimates as the base | slice 32,425 synthesized, 38,314 placed; top 34,767 synthesized, 55,521 placed | `slice-x16-route-3`, `top-x16-route-2` |
| static IR drop | at most 3% a rail | slice 0.24% fed at the x16 top's M8 crossings (836 and 880 points, matching the routed top); top 1.55% (VDD) and 1.47% (VSS), each slice counted with its own run's 62.9 mW | `slice-x16-route-3`, `top-x16-route-2` |
| power at TT, workload | no target; an estimate, as the base | slice 62.9 mW; block 280.6 mW with each slice counted by its own run | `slice-x16-route-3`, `top-x16-route-2` |
| bench coverage, mutants | as the base | slice run: 100% of lines and branches, mutants 100% (control draw 90%); top 99.2% of lines, 98.7% of branches, mutants 28 of 30 (control draw 75%) | `slice-x16-route-3`, `top-x16-route-2` |
| gate-level simulation | every bench run on the netlists | 22 of 22 slice runs; 24 of 24 top runs | `slice-x16-route-3`, `top-x16-route-2` |
| banned cells, SLVT share | 0, at most 28% | 0; SLVT 1.5% and 2.6% of the slice, 4.8% and 9.3% of the top | `scripts/check_cells.py` |
| scan shift, four-state check | chains shift, no unknown control output | 20 slice and 100 top chains, 64 bits past each; no unknown control output | `make own-checks-x16` |

## Status

- 8 lanes: SIGNOFF PASS at `skb_slice` and at `skb_top`, each in one whole run on the final files of this build, and the project's own checks pass (flat timing, port-register clock, scan shift, four-state check, cell check, floorplan, slice feed points, unit benches with one listed miss, below).
- Derivative: SIGNOFF PASS at `skb_slice_x16` and at `skb_top_x16`, each in one whole run on the final files. The x16 top's first whole run had failed `levels` alone (the slice's GDS had been streamed again after the slice's run); its second passed all 29 checks. Its own checks pass.
- `make release` passed at both 8-lane levels (`SIGNOFF PASS skb_slice: 29 passed`, record 18 of 18; `SIGNOFF PASS skb_top: 30 passed`, record 20 of 20), each command in a run of its own on this build. `make release-x16` passed at the slice (28 passed, record 18 of 18); the x16 top's first release run failed `record` alone, on a power figure recorded by the first whole run without the slices' power, and its repeat against the renewed record passed (`SIGNOFF PASS skb_top_x16: 30 passed`, record 21 of 21).
- `make handoff` collected the views of both configurations from this build (runs `slice-route-7`, `top-route-10`, `slice-x16-route-3`, `top-x16-route-2`; manifest commit 78a727c).
- The test command `.ci/run` passed 21 of 21 steps on a clean clone of 292502b with an empty HOME in 60 min, on three cores beside the sign-off runs. It runs the bench with coverage and mutants, the early sign-off and the four-state check for both configurations; the unit benches, proofs, slice placement, equivalence and scan checks are run for the 8-lane block, and the unit benches run at 16 and 8 lanes. The head-spill bench's new cases ran in `make ci-unit head-spill-fails` on a clean clone of 78a727c with an empty HOME (both pass, with the listed miss), not yet within a whole `.ci/run`.
- GDS files carry write dates, so a layout streamed again needs a new run of the slice before the top's `levels` check passes; the stream does not yet write fixed dates.

Open items and known weaknesses:

- The look-ahead names the next tag by consumer layer only. Tags of one layer read in another order than their numbers, reads out of layer order, the first tensor of a new frame whose layer is below the last one, and tensors too short for the look-ahead to finish take the lookup path (7 cycles from the offer to `dec_ready`).
- The free-count proof assumes two free rules that are not proved; they rest on the segment table's assertions in every bench run.
- The top keeps several thousand hold cells, most on input ports, from the minimum input delay of 0 against the mean clock arrival (`runs/hold_repair.rst`).
- The top's IR check counts each slice's current at the centre of its supply pins (`runs/top_ir.rst`).
- Missed: the interface's 10 cycles from a head spill's last line to `enc_ready`. With a decoder read running, `enc_ready` can rise 11 cycles after the line, at 8 and at 16 lanes, when an unpacker read of the same bank holds off the slice's first write into the new segment for a cycle: 6 of 261 judged waits in `tests/unit/run_head_spill.sh` (4 of 133 at 8 lanes, 2 of 128 at 16), each after one bank refusal. The bench tells inside the top whether a wait ended on a segment freed by the spill or by the read, and judges every wait for the spill's segments. Its normal run lets exactly this form through as a listed miss (`signoff/pending`) and fails if the miss is no longer seen; `make head-spill-strict` judges every wait against 10 cycles and fails. The RTL is unchanged in release 1.2, because a fix in the slice's bank arbitration or space flag needs both configurations laid out and signed off again.
- The prefetch search accepts only layers at or above `LAYER` current and within the distance, while the interface states the window modulo 256 (`doc/interface.rst` notes the departure).
- Flat timing leaves little margin: +4.4 ps (8 lanes) and +4.8 ps (x16) of setup at SS, and the x16 top's port registers reach +46.3 ps of the 47.2 ps bar at SS.
- Surviving mutants of the top are listed in the sign-off record (`runs/release.rst`); the look-ahead's survivors of the bench are killed by `make tensor-change-fails`, and the unpacker's by the read path unit bench.
- The DRC deck runs on a fifth of each top's windows (281 of 1,404 at 8 lanes), as in every top run.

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
