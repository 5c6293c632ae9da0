# Quoich-SKB skip-connection buffer

The skip buffer holds the encoder's skip tensors of one NPU core until the matching decoder layer adds them back.
It is built as four identical compression slices (`skb_slice`, hardened once and placed four times) under a shared top (`skb_top`), on ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C) with a restricted cell list.
Each slice compresses its 16 channels of every encoder beat to a zero mask and the nonzero bytes, stores the lines in eight 256x64 SRAMs, and expands and requantizes them against the decoder's activations.
The top keeps the lifetime, descriptor and segment tables, spills tensors to the NPU's DMA over a 256-bit credit link and brings them back before their decoder layer.

![routed skb_top](runs/pictures/skb_top_routed.png)

The routed 8-lane top with its four slices (run `top-route-11`, commit c043b8f).
The die is 535.68 x 250.56 um, or 134,220 um2.
The full-rate derivative's routed top is `runs/pictures/skb_top_routed_x16.png` (run `top-x16-route-3`).

## Release 1.3

The block is built in two configurations from one RTL.
The 8-lane block (`skb_slice`, `skb_top`, no define) gives one 64-byte sum every two cycles, as the size requirement allows.
The full-rate derivative (`skb_slice_x16`, `skb_top_x16`, define `SKB_LANES=16`, `make TARGET-x16`, build folder `build/x16`) gives one sum every cycle.
Both carry the top's tensor change with a look-ahead (`doc/specification.rst`, Residency, Tensor change) and the unpacker's start-up fix (review rows X1 and X2).

Release 1.3 mends six defects of release 1.2's RTL in both configurations: a head spill that could take link 0 as the next head and so put a segment in two chains, the next tensor's sums after extra decoder beats on a tensor that ends on a line, a buffer overrun in the unpacker when a read ends early during a stall, a victim claimed while a prefetch took free segments, register reads and acknowledges that meet `rst_n`, and an inbound flit without a credit that was credited back.
Each has a unit bench that fails on the RTL of release 1.2 (`make residency-race-fails read-ends-fails reset-meet-fails`) and passes on this one (`runs/release.rst`, Release 1.3).

All figures below come from one build folder laid out from scratch from commit c043b8f, whose flow is that of 292502b with the register port's new synchronizer constrained: runs `slice-route-8`, `top-route-11`, `slice-x16-route-4` and `top-x16-route-3`.
The sign-off command ran as a whole on the levels one at a time, with `--record`, which wrote their rows of `runs/signoff.csv`: `skb_slice`, `skb_top` and `skb_slice_x16` each gave SIGNOFF PASS.
The top's run took 180 minutes, most of it in the command's single-threaded constraint audit, so both tops' configurations now allow it five times the usual time-out (`patience = 5`, `runs/release.rst`, Release 1.3).
`skb_top_x16` passed the 23 checks that do not wait on that audit in a run with `--only`, and has not had a whole run on this layout; its rows in `runs/signoff.csv` are still those of release 1.2's layout.
Release 1.3 is therefore signed off at 8 lanes, and not yet at the derivative's top.
The project's own checks ran on the layouts of both configurations (`make own-checks` and its x16 twin, with the unit benches run by the test command on a clean clone).
The release bars (`make release`) have not been run on these layouts.
The top's final stage (`flow/skb_top/eco.tcl`) repairs timing on extracted wires as part of every build; no earlier ECO or metal patch stands outside the build.

## Targets and results, 8 lanes

| target | specification | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `slice-route-8`, c043b8f |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `top-route-11`, c043b8f |
| core clock at SS, slice | 943 ps, setup and hold met | +10.3 ps setup at SS, +6.9 ps hold at FF | `slice-route-8` |
| core clock at SS, top | 943 ps, setup and hold met | +11.4 ps setup at SS, +7.0 ps hold at FF, with the slices' views | `top-route-11` |
| flat timing across both levels | met at SS and FF in both modes | functional: +9.3 ps setup and +22.0 ps hold at SS, +253.7 and +6.9 ps at FF; shift: +741.7 and +22.0 ps at SS, +847.8 and +7.0 ps at FF | `make flat-timing`, `top-route-11` |
| clock at port registers, flat | within 5% of the period (47.2 ps) of the mean | functional +33.0 ps at SS, +30.4 ps at FF; shift mode +33.1 and +33.4 ps (bar 500 ps) | `make flat-timing`, `top-route-11` |
| sum rate (8 lanes) | at least 0.99 of one sum every 16/`LANES` cycles | 1.000 (1,024 sums in 2,047 cycles) | sign-off bench, `slice-route-8`, `top-route-11` |
| refetch latency | at most 7 cycles | 7 cycles | unit benches `tests/unit`, 7d6aa43 |
| cells a slice | about 26,000 (estimate) | 29,703 synthesized, 34,667 placed | `slice-route-8` |
| top's own cells | about 17,000 (estimate) | 34,396 synthesized, 54,922 routed (taps and row ends aside) | `top-route-11` |
| slice utilization | 52% | 51.0% | `slice-route-8` |
| outline | top at most 134,500 um2, slice at most 23,500 um2 | 134,220 and 23,433 um2 | `top-route-11`, `slice-route-8` |
| channels, outline | at most 12 um, about twice as wide as tall | 9.936 um, 2.14 (83 floorplan checks pass) | `make check-floorplan-routed`, `top-route-11` |
| static IR drop | at most 3% a rail, both levels together | slice 0.29% fed at the top's M8 crossings (836 points a rail, matching the routed top); top 1.51% (VDD) and 1.52% (VSS) with each slice's current from its own run | `slice-route-8`, `top-route-11` |
| power at TT, workload | no target; an estimate, with 3.5 mW a 256x64 SRAM and 1 mW a top SRAM | slice 61.1 mW, block 272.5 mW | `slice-route-8`, `top-route-11` |
| bench coverage, mutants | 90% of lines and branches; mutants caught | slice run: 100% of lines and branches, mutants 100% (control draw 90%); top run: 99.5% of lines and 98.8% of branches, mutants 28 of 30 (control draw 15 of 20) | `slice-route-8`, `top-route-11` |
| gate-level simulation | every bench run on the netlists | 22 of 22 slice runs; 24 of 24 top runs | `slice-route-8`, `top-route-11` |
| banned cells, SLVT share | 0, at most 28% | 0; SLVT 1.2% and 3.0% of the slice (synthesized, routed), 4.8% and 7.9% of the top | `scripts/check_cells.py` |
| scan shift, four-state check | chains shift, no unknown control output | 20 slice and 100 top chains, 64 bits past each; no unknown control output | `make scan-shift xcheck`, `top-route-11` |

## Targets and results, full-rate derivative (16 lanes)

The derivative was laid out from the mended RTL and passes the project's own checks. The sign-off command has run whole on its slice, and on its top only with `--only`, leaving out the five checks that wait on the constraint audit.
Rows from that run or from the flow's own reports say so; the sign-off figures of the release 1.2 layouts (`slice-x16-route-3`, `top-x16-route-2`, still in `runs/signoff.csv`) are not repeated here.

| target | specification | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `slice-x16-route-4`, c043b8f |
| top sign-off | SIGNOFF PASS | not complete: 23 checks pass in a run with `--only` (bench, gatesim, coverage, mutants 28 of 30, slack, ir, power, lvs, drc, levels among them); `routing`, `clocks`, `sdc`, `constrained` and `exceptions` not run | `top-x16-route-3`, c043b8f |
| sum rate, lanes | `sum_beats / window_cycles` at least 0.99; 16 lanes | 0.994 (1,024 sums in 1,030 cycles), lanes 16; bench, coverage and mutants pass | `make ci-bench-x16` (the sign-off bench alone), 7d6aa43 |
| tensor change | about 3 cycles at most | 1 cycle at the port, 2 without a sum | `tests/unit/run_tensor_change.sh`, 7d6aa43 |
| core clock at SS, slice | 943 ps, setup and hold met | +18.5 ps setup at SS, +6.2 ps hold at FF | `slice-x16-route-4` |
| core clock at SS, top | 943 ps, setup and hold met | +26.5 ps setup at SS, +7.2 ps hold at FF, with the slices' views (slack check of the `--only` run); IR 1.55% (VDD) and 1.47% (VSS) | `top-x16-route-3` |
| flat timing across both levels | met at SS and FF in both modes | functional: +13.6 ps setup and +21.6 ps hold at SS, +232.4 and +7.2 ps at FF; shift: +715.8 and +21.6 ps at SS, +837.1 and +7.2 ps at FF | `make flat-timing-x16`, `top-x16-route-3` |
| clock at port registers, flat | within 47.2 ps of the mean | functional +29.7 ps at SS, +23.3 ps at FF; shift mode +30.4 and +24.8 ps (bar 500 ps) | `make flat-timing-x16`, `top-x16-route-3` |
| slice outline, utilization | about 109 x 221 um at 52% | 109.08 x 221.4 um, 51% (flow's report) | `slice-x16-route-4` |
| top outline | about 548 x 251 um, channels at most 12 um, about 2:1 | 549.288 x 250.56 um, 10.152 um channels, 2.19 (83 floorplan checks pass) | `make check-floorplan-routed-x16`, `top-x16-route-3` |
| cells | estimates as the base | slice 32,464 synthesized, 37,913 routed; top 34,234 synthesized, 57,030 routed (taps and row ends aside) | `scripts/check_cells.py` |
| slice IR drop | at most 1% (the slice's share) | 0.24% (VDD) and 0.24% (VSS), fed at 836 and 880 points that match the x16 top's M8 crossings | `slice-x16-route-4`, `make check-slice-feed-x16` |
| banned cells, SLVT share | 0, at most 28% | 0; SLVT 1.3% and 3.2% of the slice, 5.0% and 12.3% of the top | `scripts/check_cells.py` |
| scan shift, four-state check | chains shift, no unknown control output | 20 slice and 100 top chains, 64 bits past each; no unknown control output | `make scan-shift-x16 xcheck-x16` |

## Status

- 8 lanes: SIGNOFF PASS at `skb_slice` (`slice-route-8`, 28 checks) and at `skb_top` (`top-route-11`, 29 checks), each in one whole run on the final files of this build. The project's own checks pass on both levels: flat timing, port-register clock, scan shift, four-state check, cell check, floorplan and slice feed points.
- Derivative: SIGNOFF PASS at `skb_slice_x16` (`slice-x16-route-4`, 27 checks) in one whole run. `skb_top_x16` (`top-x16-route-3`) has not had a whole run: 23 checks pass in a run with `--only`, and `routing`, `clocks`, `sdc`, `constrained` and `exceptions`, which wait on the three-hour constraint audit, are still to run. A whole run was started after the 8-lane top's and stopped after 68 minutes, before its audit ended, so that this work could land. The project's own checks pass on both levels.
- The sign-off command's constraint audit of a top runs on one thread and searches from each of its 3,449 ports twice; one search takes 1.1 to 2.1 s on this machine, so a whole top run takes about three hours (180 minutes for `skb_top`), against 70 to 86 minutes at release 1.2.
- The test command `.ci/run` ran on a clean clone of 3de2f0b with an empty HOME and passed each of the 23 of its 26 steps that ended before this was written, the mutant copies (`survivors-top-fails`, `survivors-slice-fails`) and both sign-off benches with coverage and mutants among them; `ci-early-slice-x16`, `ci-early-top-x16` and `xcheck-x16` were still to run, and `ci-early-top-x16` had passed on its own on the same configuration. It runs the benches of release 1.2's defects on that RTL, which fail there as they must.
- `make handoff` has not been run on this build; the hand-off of release 1.2 (manifest commit 78a727c) holds release 1.2's RTL.
- GDS files carry write dates, so a layout streamed again needs a new run of the slice before the top's `levels` check passes; the stream does not yet write fixed dates.

Open items and known weaknesses:

- The look-ahead names the next tag by consumer layer only. Tags of one layer read in another order than their numbers, reads out of layer order, the first tensor of a new frame whose layer is below the last one, and tensors too short for the look-ahead to finish take the lookup path (7 cycles from the offer to `dec_ready`).
- The free-count proof assumes two free rules that are not proved; they rest on the segment table's assertions in every bench run.
- The top keeps several thousand hold cells, most on input ports, from the minimum input delay of 0 against the mean clock arrival (`runs/hold_repair.rst`).
- The top's IR check counts each slice's current at the centre of its supply pins (`runs/top_ir.rst`).
- Missed: the interface's 10 cycles from a head spill's last line to `enc_ready`. With a decoder read running, `enc_ready` can rise 11 cycles after the line, at 8 and at 16 lanes, when an unpacker read of the same bank holds off the slice's first write into the new segment for a cycle: 6 of 261 judged waits in `tests/unit/run_head_spill.sh` (4 of 133 at 8 lanes, 2 of 128 at 16), each after one bank refusal. The bench tells inside the top whether a wait ended on a segment freed by the spill or by the read, and judges every wait for the spill's segments. Its normal run lets exactly this form through as a listed miss (`signoff/pending`) and fails if the miss is no longer seen; `make head-spill-strict` judges every wait against 10 cycles and fails. A fix lies in the slice's bank arbitration or space flag.
- The prefetch search accepts only layers at or above `LAYER` current and within the distance, while the interface states the window modulo 256 (`doc/interface.rst` notes the departure).
- A register access whose `reg_ack` rises within three `clk` plus three `reg_clk` cycles of the falling `rst_n` may have been performed before the reset took effect, so such a write can be cleared by it (`doc/interface.rst`, Requests that meet). The two synchronizers make this window.
- The early-end case of `tests/unit/run_read_ends.sh` showed the release 1.2 defect only at 16 lanes, and only in a few of its 16 rounds; at 8 lanes it is judged but did not show the defect.
- A demand refetch that wants a segment still makes the writer read as short in that slice, and so can claim a victim or start a head spill while the slice has free segments (the interface allows a demand refetch to evict).
- The head spill's race of `tests/unit/run_residency_race.sh` is met in one pinned run a lane count (seed 2 at 8 lanes, the second run from seed 1 at 16), because its window depends on the whole history of the run.
- Ten mutants outlived the top-level testbench in the mutation checks of release 1.3. Eight now fail a unit bench (`make survivors-top-fails survivors-slice-fails`), three of them only by a count of gated clock edges inside the design; the settle counter's and the unpacker pad-load mutants have no check, the first being equal from reset and the second reaching no output (`runs/survivors.rst`).
- The DRC deck runs on a fifth of each top's windows (281 of 1,404 at 8 lanes), as in every top run.

## Building

The flow needs the installed tools of the design machine: the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA, Verilator, KLayout, Yosys, ImageMagick for the pictures, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
The sign-off command `signoff` is required as well, and only its verdict SIGNOFF PASS counts as signed off.
Everything that names the four design tools is in `tools/`.

| command | result |
|---|---|
| `.ci/run` | the test command: model and unit tests, proofs, bench with coverage and mutants, slice flow through placement, equivalence, early sign-off of both levels, floorplan, X and scan checks, the benches of release 1.2's defects on that RTL, and copies of the RTL with the mutants that outlived the testbench, all of which must fail |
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
