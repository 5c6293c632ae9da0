# Quoich-SKB skip-connection buffer

The skip buffer holds the encoder's skip tensors of one NPU core until the matching decoder layer adds them back.
It is built as four identical compression slices (`skb_slice`, hardened once and placed four times) under a shared top (`skb_top`), on ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C) with a restricted cell list.
Each slice compresses its 16 channels of every encoder beat to a zero mask and the nonzero bytes, stores the lines in eight 256x64 SRAMs, and expands and requantizes them against the decoder's activations.
The top keeps the lifetime, descriptor and segment tables, spills tensors to the NPU's DMA over a 256-bit credit link and brings them back before their decoder layer.

![routed skb_top](runs/pictures/skb_top_routed.png)

The routed top with its four slices (run `top-route-3`, before the supply grid was widened).
The die is 535.68 x 250.56 um, or 134,220 um2.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, slice | 943 ps, setup and hold met | +5.6 ps setup, +0.5 ps hold (FF) | `slice-route-1`, 68eb617 |
| core clock at SS, top | 943 ps, setup and hold met | +17.0 ps setup at SS, +7.9 ps hold at FF, in sign-off with the slices' views | `top-route-3`, defdec1 |
| flat timing across both levels | met at SS and FF | setup +12.7 ps and hold +20.7 ps at SS, setup +254 ps and hold +5.9 ps at FF | `make flat-timing`, `top-route-3` |
| sum rate (8 lanes) | at least 0.99 of one sum every 16/`LANES` cycles | 0.995 (1,024 sums in 2,059 cycles) | bench `test=workload`, 4e0e2ec |
| refetch latency | at most 7 cycles | 7 cycles | unit bench `tests/unit`, 4e0e2ec |
| cells a slice | about 26,000 (estimate) | 29,765 synthesized, 36,949 placed | `slice-route-1`, 68eb617 |
| top's own cells | about 17,000 (estimate) | 33,161 synthesized, 58,366 placed | `top-route-3`, defdec1 |
| slice utilization | 52% | 51.8% routed, fill aside | `make check-floorplan-routed`, `slice-route-1` |
| channels, outline | at most 12 um, about twice as wide as tall | 9.936 um, 2.14 | `make check-floorplan-routed`, `top-route-3` |
| banned cells, SLVT share | 0, at most 28% at each level | 0 barred; SLVT 0.9% of the routed slice, 6.0% of the routed top | `scripts/check_cells.py` on the routed netlists, `slice-route-1` and `top-route-3` |
| static IR drop, top | at most 2% a rail | 1.86% VDD, 1.19% VSS | `top-route-4`, bedd566 |
| bench coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | `signoff run --only coverage`, 40aec4f |
| slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, gate-level simulation open | `slice-route-1`, 68eb617 |
| top sign-off | SIGNOFF PASS | not passed: gate-level simulation, mutants and DRC (M4.W.3, M6.W.2) open, IR drop 3.13% fixed afterwards to 1.86% (`top-route-4`, bedd566); see `runs/top_signoff.rst` | `top-route-3`, defdec1 |

`LANES` is 8, so the block gives one 64-byte sum every two cycles, as the size requirement allows (`runs/trial_synthesis.rst`).
The cell estimates of the requirements are exceeded.
A slice holds about 10,500 flops and the top about 11,200, and the top's layout adds about 4,200 pass-through repeaters, 3,500 north repeaters and 12,900 hold buffers, most of them on scan links.
Nothing was cut or padded to meet the estimates.
Figures that pass through the SRAMs rest on their typical-only timing views and are estimates.

## Status

The design is **not signed off**.
Every open item stands in `signoff/pending` with its figure and cause, and `runs/` holds a record of each run that decided something.
The RTL is frozen at commit 4e0e2ec.
Later changes to it come as patches of an ECO.

## Building

The flow needs the installed tools of the design machine: the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA, Verilator, KLayout, Yosys, ImageMagick for the pictures, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
The sign-off command `signoff` is required as well, and only its verdict SIGNOFF PASS counts as signed off.
Everything that names the four design tools is in `tools/`.

| command | result |
|---|---|
| `.ci/run` | the test command: model and unit tests, bench with coverage and mutants, slice flow through placement, equivalence, early sign-off of both levels, floorplan, X and scan checks |
| `make synth` | synthesized netlists of both levels |
| `make slice-gds slice-views` | routed slice, its GDS, LEF and Liberty views |
| `make top-gds` | routed top and its GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the cell-list script in `build/handoff`, with a manifest |
| `make unit-size` | cells and flops of each unit, synthesized and routed |
| `make model` | the Murphi models of the residency protocol (outside CI) |

`build/` holds every result and is not part of the repository.

## Documents

- `doc/specification.rst`: the plan of the block, with floorplan and clocking.
- `doc/interface.rst`: ports, register map and the order of requests that meet.
- `doc/design_review.rst`: the review table, with the test or run for each finding.
- `doc/integration.rst`: notes for chip integration.
- `runs/index.rst`: the table of runs and their records.
