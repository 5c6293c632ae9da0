# Quoich-SKB skip-connection buffer

The skip buffer holds the encoder's skip tensors of one NPU core until the matching decoder layer adds them back.
It is built as four identical compression slices (`skb_slice`, hardened once and placed four times) under a shared top (`skb_top`), on ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C) with a restricted cell list.
Each slice compresses its 16 channels of every encoder beat to a zero mask and the nonzero bytes, stores the lines in eight 256x64 SRAMs, and expands and requantizes them against the decoder's activations.
The top keeps the lifetime, descriptor and segment tables, spills tensors to the NPU's DMA over a 256-bit credit link and brings them back before their decoder layer.

![routed skb_top](runs/pictures/skb_top_routed.png)

The routed 8-lane top with its four slices (run `top-route-12`, commit 75862fc).
The die is 535.68 x 250.56 um, or 134,220 um2.
The full-rate derivative's routed top is `runs/pictures/skb_top_routed_x16.png` (run `top-x16-route-4`).

## Release 1.3

The block is built in two configurations from one RTL.
The 8-lane block (`skb_slice`, `skb_top`, no define) gives one 64-byte sum every two cycles, as the size requirement allows.
The full-rate derivative (`skb_slice_x16`, `skb_top_x16`, define `SKB_LANES=16`, `make TARGET-x16`, build folder `build/x16`) gives one sum every cycle.
Both carry the top's tensor change with a look-ahead (`doc/specification.rst`, Residency, Tensor change) and the unpacker's start-up fix (review rows X1 and X2).

Release 1.3 mends six defects of release 1.2's RTL in both configurations: a head spill that could take link 0 as the next head and so put a segment in two chains, the next tensor's sums after extra decoder beats on a tensor that ends on a line, a buffer overrun in the unpacker when a read ends early during a stall, a victim claimed while a prefetch took free segments, register reads and acknowledges that meet `rst_n`, and an inbound flit without a credit that was credited back.
It mends a seventh in its own first RTL (c043b8f): a demand refetch that waited for a segment made the writer read as short of segments in that slice, so that `RESIDENT` tensors were evicted with the store nearly empty (75862fc).
Each has a unit bench that fails on the RTL before its mend (`make residency-race-fails read-ends-fails reset-meet-fails` on release 1.2's, `make refetch-room-fails` on 7b9acac's) and passes on this one (`runs/release.rst`, Release 1.3).

All figures below come from one build folder whose flow is that of 292502b with the register port's new synchronizer constrained.
The slices were laid out there from scratch from commit c043b8f (runs `slice-route-8` and `slice-x16-route-4`); the seventh mend changes only the top's RTL, so their layouts stand.
Both tops were laid out again from 75862fc (runs `top-route-12` and `top-x16-route-4`).
A slice is tested where it stands, by the top's bench, so its sign-off run counts the top's RTL among its inputs, and the top's `levels` check takes it only if it was made on the top's current RTL.
The sign-off command ran as a whole on the levels one at a time.
`skb_top` ran first on `top-route-12`, in 185 minutes, most of them in the command's single-threaded constraint audit (both tops' configurations allow it five times the usual time-out, `patience = 5`): 28 checks passed and `levels` failed, because the slice's run was still that of c043b8f.
`skb_slice` and `skb_slice_x16` then ran whole again on their unchanged layouts, with `--record`, and gave SIGNOFF PASS on 75862fc with the same figures as on c043b8f.
`skb_top` then ran whole again on the same files, with `--record`, and gave SIGNOFF PASS with 29 checks in 151 minutes; `runs/signoff.csv` holds its figures.
`skb_top_x16` then ran whole on `top-x16-route-4`, with `--record`, after its slice's run on 75862fc, and gave SIGNOFF PASS with 29 checks in 131 minutes; `runs/signoff.csv` holds its figures.
Release 1.3 is signed off at all four levels.
The project's own checks ran on the layouts of both configurations (`make own-checks` and its x16 twin, with the unit benches run by the test command on a clean clone).
The release bars (`make release`) have not been run on these layouts.
The top's final stage (`flow/skb_top/eco.tcl`) repairs timing on extracted wires as part of every build; no earlier ECO or metal patch stands outside the build.

## Targets and results, 8 lanes

| target | specification | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `slice-route-8` (layout of c043b8f), 75862fc |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `top-route-12`, 75862fc |
| core clock at SS, slice | 943 ps, setup and hold met | +10.3 ps setup at SS, +6.9 ps hold at FF | `slice-route-8` |
| core clock at SS, top | 943 ps, setup and hold met | +36.4 ps setup at SS, +7.4 ps hold at FF, with the slices' views (slack check of that run) | `top-route-12` |
| flat timing across both levels | met at SS and FF in both modes | functional: +36.4 ps setup and +18.3 ps hold at SS, +256.7 and +6.9 ps at FF; shift: +734.7 and +18.3 ps at SS, +845.6 and +7.4 ps at FF | `make flat-timing`, `top-route-12` |
| clock at port registers, flat | within 5% of the period (47.2 ps) of the mean | functional +40.9 ps at SS, -24.0 ps at FF; shift mode +39.0 and -24.4 ps (bar 500 ps) | `make flat-timing`, `top-route-12` |
| sum rate (8 lanes) | at least 0.99 of one sum every 16/`LANES` cycles | 1.000 (1,024 sums in 2,047 cycles) | sign-off bench, `slice-route-8`, `top-route-12` |
| refetch latency | at most 7 cycles | 7 cycles | unit benches `tests/unit`, 75862fc |
| cells a slice | about 26,000 (estimate) | 29,703 synthesized, 34,667 placed | `slice-route-8` |
| top's own cells | about 17,000 (estimate) | 34,686 synthesized, 55,906 routed (taps and row ends aside) | `top-route-12` |
| slice utilization | 52% | 51.0% | `slice-route-8` |
| outline | top at most 134,500 um2, slice at most 23,500 um2 | 134,220 and 23,433 um2 | `top-route-12`, `slice-route-8` |
| channels, outline | at most 12 um, about twice as wide as tall | 9.936 um, 2.14 (83 floorplan checks pass) | `make check-floorplan-routed`, `top-route-12` |
| static IR drop | at most 3% a rail, both levels together | slice 0.29% fed at the top's M8 crossings (836 points a rail, matching the routed top); top 1.51% (VDD) and 1.52% (VSS) with each slice's current from its own run | `slice-route-8`, `top-route-12` |
| power at TT, workload | no target; an estimate, with 3.5 mW a 256x64 SRAM and 1 mW a top SRAM | slice 61.1 mW, block 273.0 mW | `slice-route-8`, `top-route-12` |
| bench coverage, mutants | 90% of lines and branches; mutants caught | slice run: 100% of lines and branches, mutants 100% (control draw 90%); top run: 99.5% of lines and 98.8% of branches, mutants 27 of 30 (control draw 15 of 20) | `slice-route-8`, `top-route-12` |
| gate-level simulation | every bench run on the netlists | 22 of 22 slice runs; 24 of 24 top runs | `slice-route-8`, `top-route-12` |
| banned cells, SLVT share | 0, at most 28% | 0; SLVT 1.2% and 3.0% of the slice (synthesized, routed), 4.5% and 11.9% of the top | `scripts/check_cells.py`, `top-route-12` |
| scan shift, four-state check | chains shift, no unknown control output | 20 slice and 100 top chains, 64 bits past each; no unknown control output | `make scan-shift xcheck`, `top-route-12` |

## Targets and results, full-rate derivative (16 lanes)

The derivative was laid out from the mended RTL and passes the project's own checks. The sign-off command has run whole on its slice and on its top, each with SIGNOFF PASS.

| target | specification | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `slice-x16-route-4` (layout of c043b8f), 75862fc |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `top-x16-route-4`, 75862fc |
| sum rate, lanes | `sum_beats / window_cycles` at least 0.99; 16 lanes | 0.994 (1,024 sums in 1,030 cycles), lanes 16; bench, coverage and mutants pass | sign-off bench, `top-x16-route-4` |
| tensor change | about 3 cycles at most | 1 cycle at the port, 2 without a sum | `tests/unit/run_tensor_change.sh`, 75862fc |
| core clock at SS, slice | 943 ps, setup and hold met | +18.5 ps setup at SS, +6.2 ps hold at FF | `slice-x16-route-4` |
| core clock at SS, top | 943 ps, setup and hold met | +12.7 ps setup at SS, +7.3 ps hold at FF, with the slices' views (slack check of the whole run); IR 1.55% (VDD) and 1.47% (VSS) | `top-x16-route-4` |
| flat timing across both levels | met at SS and FF in both modes | functional: +8.8 ps setup and +21.6 ps hold at SS, +239.1 and +7.3 ps at FF; shift: +736.4 and +21.6 ps at SS, +846.0 and +7.3 ps at FF | `make flat-timing-x16`, `top-x16-route-4` |
| clock at port registers, flat | within 47.2 ps of the mean | functional +41.9 ps at SS, +25.0 ps at FF; shift mode +37.5 and +24.9 ps (bar 500 ps) | `make flat-timing-x16`, `top-x16-route-4` |
| slice outline, utilization | about 109 x 221 um at 52% | 109.08 x 221.4 um, 51% (flow's report) | `slice-x16-route-4` |
| top outline | about 548 x 251 um, channels at most 12 um, about 2:1 | 549.288 x 250.56 um, 10.152 um channels, 2.19 (83 floorplan checks pass) | `make check-floorplan-routed-x16`, `top-x16-route-4` |
| cells | estimates as the base | slice 32,464 synthesized, 37,913 routed; top 34,778 synthesized, 53,803 routed (taps and row ends aside) | `scripts/check_cells.py`, `top-x16-route-4` |
| slice IR drop | at most 1% (the slice's share) | 0.24% (VDD) and 0.24% (VSS), fed at 836 and 880 points that match the x16 top's M8 crossings | `slice-x16-route-4`, `make check-slice-feed-x16` |
| banned cells, SLVT share | 0, at most 28% | 0; SLVT 1.3% and 3.2% of the slice, 5.0% and 8.3% of the top | `scripts/check_cells.py`, `top-x16-route-4` |
| scan shift, four-state check | chains shift, no unknown control output | 20 slice and 100 top chains, 64 bits past each; no unknown control output | `make scan-shift-x16 xcheck-x16` |

## Status

- 8 lanes: SIGNOFF PASS at `skb_slice` (`slice-route-8`, 28 checks) and at `skb_top` (`top-route-12`, 29 checks), each in a whole run on the RTL of 75862fc, the slice's first. The project's own checks pass on both levels: flat timing, port-register clock, scan shift, four-state check, cell check, floorplan and slice feed points.
- Derivative: SIGNOFF PASS at `skb_slice_x16` (`slice-x16-route-4`, 27 checks) and at `skb_top_x16` (`top-x16-route-4`, 29 checks), each in a whole run on the RTL of 75862fc, the slice's first. The project's own checks pass on both levels.
- The sign-off command's constraint audit of a top runs on one thread and searches from each of its 3,449 ports twice; one search takes 1.1 to 2.1 s on this machine, so a whole top run takes two and a half to three hours (151 minutes for the passing run of `skb_top` on `top-route-12` and 131 for that of `skb_top_x16` on `top-x16-route-4`, each with little else on the machine; 185 minutes for the 8-lane run before them, beside other work), against 70 to 86 minutes at release 1.2.
- The test command `.ci/run` passed 27 of 27 steps on a clean clone of fe39d15 with an empty HOME, in 128 minutes of steps on ten cores at low priority beside the sign-off runs; `ci-unit` with the new benches took 19 minutes, `refetch-room-fails` 3, and both sign-off benches with coverage and mutants about 30 each. Later commits change only documents, pictures and the run names of the hand-off manifest. It runs the benches of release 1.2's defects on that RTL and the demand refetch's bench on 7b9acac's, which fail there as they must.
- `make handoff` ran on this build at commit 09012a4 and wrote release 1.3's views of both configurations to `build/handoff` (56 files, `MANIFEST.tsv` naming `slice-route-8`, `top-route-12`, `slice-x16-route-4` and `top-x16-route-4`); its four GDS files have the SHA-256 that the passing sign-off runs read, and it laid nothing out again (the SPEF files and boundary constraints of each level were written for it from the signed-off databases).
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
- The head spill's race of `tests/unit/run_residency_race.sh` is reached by holding one encoder beat for a swept delay of 0 to 47 cycles, with the DMA at three credits, and only a delay of 23 meets it (at both lane counts). A change that moves the race outside that range, or lets the spill's reads meet the writer's lines again, loses the window, and the bench then fails as not set up. Since the mend of the demand refetch the case no longer has a demand refetch streaming while the tensor is written, because the writer is then no longer short of segments.
- Eleven mutants outlived the top-level testbench in the mutation checks of release 1.3, ten on c043b8f and one more (the unpacker's hold, S6) in `top-route-12`. Nine now fail a unit bench (`make survivors-top-fails survivors-slice-fails`), three of them only by a count of gated clock edges inside the design; the settle counter's and the unpacker pad-load mutants have no check, the first being equal from reset and the second reaching no output (`runs/survivors.rst`).
- The DRC deck runs on a fifth of each top's windows (281 of 1,404 at 8 lanes), as in every top run.

## Building

The flow needs the installed tools of the design machine: the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA, Verilator, KLayout, Yosys, ImageMagick for the pictures, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
The sign-off command `signoff` is required as well, and only its verdict SIGNOFF PASS counts as signed off.
Everything that names the four design tools is in `tools/`.

| command | result |
|---|---|
| `.ci/run` | the test command: model and unit tests, proofs, bench with coverage and mutants, slice flow through placement, equivalence, early sign-off of both levels, floorplan, X and scan checks, the benches of release 1.2's defects on that RTL and of the demand refetch's eviction on the RTL of 7b9acac, and copies of the RTL with the mutants that outlived the testbench, all of which must fail |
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
