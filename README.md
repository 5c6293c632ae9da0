# Quoich-SKB skip-connection buffer

The skip buffer holds the encoder's skip tensors of one NPU core until the matching decoder layer adds them back.
It is built as four identical compression slices (`skb_slice`, hardened once and placed four times) under a shared top (`skb_top`), on ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C) with a restricted cell list.
Each slice compresses its 16 channels of every encoder beat to a zero mask and the nonzero bytes, stores the lines in eight 256x64 SRAMs, and expands and requantizes them against the decoder's activations.
The top keeps the lifetime, descriptor and segment tables, spills tensors to the NPU's DMA over a 256-bit credit link and brings them back before their decoder layer.

![routed skb_top](runs/pictures/skb_top_routed.png)

The routed top with its four slices (run `top-route-6`, commit eca4d52).
The die is 535.68 x 250.56 um, or 134,220 um2.

## Targets and results

The figures come from one clean build of commit eca4d52: `make signoff` rebuilt both levels from an empty build folder (runs `slice-route-3` and `top-route-6`), and the whole sign-off of each level was then run with `--record` (see `runs/closure.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `slice-route-3`, eca4d52 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, static IR drop fails (2.09% VDD, 2.53% VSS against 2%), now listed in `signoff/pending` (`runs/closure.rst`) | `top-route-6`, eca4d52 |
| core clock at SS, slice | 943 ps, setup and hold met | +40.5 ps setup at SS, +8.4 ps hold at FF | `slice-route-3`, eca4d52 |
| core clock at SS, top | 943 ps, setup and hold met | +9.0 ps setup at SS, +6.9 ps hold at FF, with the slices' views | `top-route-6`, eca4d52 |
| flat timing across both levels | met at SS and FF in both modes | functional: +24.4 ps setup and +22.2 ps hold at SS, +242.0 and +7.1 ps at FF; shift: +713.7 and +22.2 ps at SS, +832.2 and +7.1 ps at FF | `make flat-timing`, `top-route-6` |
| clock at port registers, flat | within 5% of the period of the mean | worst -36.3 ps against 47.2 ps (SS, functional) | `make flat-timing`, `top-route-6` |
| sum rate (8 lanes) | at least 0.99 of one sum every 16/`LANES` cycles | 0.995 (1,024 sums in 2,059 cycles) | bench `test=workload`, `slice-route-3` |
| refetch latency | at most 7 cycles | 7 cycles | unit bench `tests/unit`, eca4d52 |
| cells a slice | about 26,000 (estimate) | 29,765 synthesized, 35,067 routed | `slice-route-3` |
| top's own cells | about 17,000 (estimate) | 33,155 synthesized, 53,676 routed | `top-route-6` |
| slice utilization | 52% | 51.3% | sign-off figures, `slice-route-3` |
| channels, outline | at most 12 um, about twice as wide as tall | 9.936 um, 2.14 | `make check-floorplan-routed`, `top-route-6` |
| banned cells, SLVT share | 0, at most 28% at each level | 0 barred; SLVT 1.6% of the routed slice, 6.9% of the routed top | `scripts/check_cells.py`, `slice-route-3` and `top-route-6` |
| static IR drop | at most 3% a rail, both levels together | slice 0.38% VDD, 0.29% VSS, fed at the top's M8 crossings; top 2.09% VDD, 2.53% VSS against its 2%, so the top is over its share | `slice-route-3`, `top-route-6` |
| bench coverage | 90% of lines and branches | passed; 99.4% of lines, 98.8% of branches in the coverage check of the same bench | `top-route-6`, eca4d52 |
| mutants | at least 26 of 30 at the top | 26 of 30, control draw 17 of 20 | `top-route-6`, eca4d52 |
| scan shift, four-state check | every chain shifts, no unknown control output | 20 slice and 100 top chains pass; X check passes | `make own-checks`, eca4d52 |

`LANES` is 8, so the block gives one 64-byte sum every two cycles, as the size requirement allows (`runs/trial_synthesis.rst`).
The cell estimates of the requirements are exceeded; `doc/specification.rst` gives the size by unit and the reasons.
Nothing was cut or padded to meet the estimates.
Power in the sustained workload is 61.4 mW a slice at the typical corner, 52.1 mW of it in the SRAMs (sign-off's figure from the bench activity, `slice-route-3`).
Figures that pass through the SRAMs rest on their typical-only timing views and are estimates.

## Status

The design is **not signed off**: the slice is (SIGNOFF PASS), the top is not, on static IR drop.
Every open item stands in `signoff/pending` with its figure and cause, and `runs/` holds a record of each run that decided something.
The RTL was frozen at commit 4e0e2ec; the changes since then carry their reason in the commit and in `doc/design_review.rst`.

Open items and known weaknesses:

- The top's IR drop is over its 2% share on both rails (`signoff/pending`): the split via stacks that cured M6.W.2 weakened the feed of the top's SRAMs, and each slice's current spreads along its M5 straps between M8 crossings 10 um apart. Denser SRAM straps and M8 at 5 um for each rail are the fixes in view.
- The three pieces of RTL that served no function (review findings M1 to M3) are removed in the working RTL: the bytes-in-last-line field of a segment close, the chain writer's third queued entry and a redundant flag in the segment table. The slice's north edge has 6 pins fewer, so the layouts, sign-off runs and figures above, all of commit eca4d52, predate the removal, and both levels must be laid out and signed off again. Synthesized, the slice has 29,598 cells (10,448 flops) and the top 33,060 (11,078 flops), and both netlists are proved equal to the RTL.
- With the removal the mutation check catches 29 of 30 (control draw 17 of 20). The one survivor of the main draw (`requant_lanes.sv:164`) only opens a clock gate one cycle too many, and no port shows it.
- The interface gives 10 cycles from a head spill's last line to `enc_ready`, measured in the bench runs but not checked by the bench.
- The top keeps about 6,000 hold cells on its input ports, from the minimum input delay of 0 against the mean clock arrival (`runs/hold_repair.rst`).
- The slice's Liberty views are written for the functional mode only.
- The CI run takes about 26 minutes, over its aim of 20, mostly in the mutation check.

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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the cell-list script in `build/handoff`, with a manifest |
| `make unit-size` | cells and flops of each unit, synthesized and routed |
| `make model` | the Murphi models of the residency protocol (outside CI) |
| `make formal` | the proofs behind review findings M1 to M3 on the RTL of the freeze, taken from git, and of the assertions that replaced that logic (needs sby and Yosys) |
| `make formal-fails` | the same assertion proofs on mutated RTL, which must fail |

`build/` holds every result and is not part of the repository.

## Documents

- `doc/specification.rst`: the plan of the block, with floorplan and clocking.
- `doc/interface.rst`: ports, register map and the order of requests that meet.
- `doc/design_review.rst`: the review table, with the test or run for each finding.
- `doc/integration.rst`: notes for chip integration.
- `runs/index.rst`: the table of runs and their records.
