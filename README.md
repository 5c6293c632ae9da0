# Quoich-SKB skip-connection buffer

The skip buffer holds the encoder's skip tensors of one NPU core until the matching decoder layer adds them back.
It is built as four identical compression slices (`skb_slice`, hardened once and placed four times) under a shared top (`skb_top`), on ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C) with a restricted cell list.
Each slice compresses its 16 channels of every encoder beat to a zero mask and the nonzero bytes, stores the lines in eight 256x64 SRAMs, and expands and requantizes them against the decoder's activations.
The top keeps the lifetime, descriptor and segment tables, spills tensors to the NPU's DMA over a 256-bit credit link and brings them back before their decoder layer.

![routed skb_top](runs/pictures/skb_top_routed.png)

The routed top with its four slices (run `top-route-8`, commit 68cfcc3).
The die is 535.68 x 250.56 um, or 134,220 um2.

## Release 1.1

This is release 1.1 of the block. Its figures come from commit 68cfcc3: `make signoff SIGNOFF_FLAGS=--record` on a fresh clone rebuilt both levels from an empty build folder (runs `slice-route-5` and `top-route-8`), ran the whole sign-off of each level and the project's own checks, and wrote `runs/signoff.csv`, and `make release` then ran `signoff run --release` at each level on the same build (`runs/release.rst`).
Release 1.1 differs from release 1.0 (commit 2e89220) in the top's clock at the slices' clock pins and a slew repair in its ECO stage (`runs/port_skew.rst`); the slice's layout is the same.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with the release bars SIGNOFF PASS, 29 checks | `slice-route-5`, 68cfcc3 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with the release bars SIGNOFF PASS, 30 checks | `top-route-8`, 68cfcc3 |
| core clock at SS, slice | 943 ps, setup and hold met | +13.1 ps setup at SS, +7.4 ps hold at FF | `slice-route-5` |
| core clock at SS, top | 943 ps, setup and hold met | +15.1 ps setup at SS, +8.0 ps hold at FF, with the slices' views | `top-route-8` |
| flat timing across both levels | met at SS and FF in both modes | functional: +20.6 ps setup and +23.8 ps hold at SS, +237.9 and +8.0 ps at FF; shift passes at both corners | `make flat-timing`, `top-route-8` |
| clock at port registers, flat | within 5% of the period (47.2 ps) of the mean | worst -26.0 ps at SS (a slice's egress register), -32.0 ps at FF; each level alone: slice 19.1 ps, top 30.4 ps | `make flat-timing`, `top-route-8` |
| sum rate (8 lanes) | at least 0.99 of one sum every 16/`LANES` cycles | 0.995 (1,024 sums in 2,059 cycles) | bench `test=workload`, `top-route-8` |
| refetch latency | at most 7 cycles | 7 cycles | unit bench `tests/unit`, 68cfcc3 |
| cells a slice | about 26,000 (estimate) | 29,590 synthesized, 34,611 placed | `slice-route-5` |
| top's own cells | about 17,000 (estimate) | 33,054 synthesized, 53,271 placed | `top-route-8` |
| slice utilization | 52% | 51.0% | `slice-route-5` |
| outline | top at most 134,500 um2, slice at most 23,500 um2 | 134,220 and 23,433 um2 | `top-route-8`, `slice-route-5` |
| channels, outline | at most 12 um, about twice as wide as tall | 9.936 um, 2.14 | `make check-floorplan-routed`, `top-route-8` |
| banned cells, SLVT share | 0, at most 28% at each level | 0 barred; SLVT 2.7% of the routed slice, 5.4% of the routed top | `scripts/check_cells.py`, `slice-route-5` and `top-route-8` |
| static IR drop | at most 3% a rail, both levels together | slice 0.24% on each rail, fed at the top's M8 crossings; top 1.50% VDD, 1.52% VSS with each slice at its own power; 1.76% together | `slice-route-5`, `top-route-8` |
| bench coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | `top-route-8` |
| mutants | at least 26 of 30 at the top | 29 of 30, control draw 17 of 20 | `top-route-8` |
| gate-level simulation | every bench run on the netlists | 22 of 22 slice runs, 24 of 24 top runs | `slice-route-5`, `top-route-8` |
| scan shift, four-state check | every chain shifts, no unknown control output | 20 slice and 100 top chains pass; X check passes | `make own-checks`, 68cfcc3 |

`LANES` is 8, so the block gives one 64-byte sum every two cycles, as the size requirement allows (`runs/trial_synthesis.rst`).
The cell estimates of the requirements are exceeded; `doc/specification.rst` gives the size by unit and the reasons.
Nothing was cut or padded to meet the estimates.
Power in the sustained workload is 61.0 mW a slice and 271.4 mW for the whole block at the typical corner, 52.1 mW of each slice's in its SRAMs (sign-off's figure from the bench activity, `slice-route-5` and `top-route-8`).
Figures that pass through the SRAMs rest on their typical-only timing views and are estimates.

## Status

Both levels are signed off: SIGNOFF PASS at `skb_slice` and at `skb_top`, from one clean build, and the project's own checks pass on the same build (cell check, routed floorplan, slice feed points, scan shift, four-state check, unit benches and flat timing).
`signoff/pending` is empty.
`runs/` holds a record of each run that decided something.
The test command `.ci/run` passed 16 of 16 steps on a clean clone of 68cfcc3 with an empty HOME in 24 min 49 s, with the mutation check on 4 cores beside a sign-off run.
The RTL was frozen at commit 4e0e2ec; the changes since then carry their reason in the commit and in `doc/design_review.rst`.

Open items and known weaknesses:

- The slices' clock pins are delayed at the top by one fixed buffer each, chosen for the slice's present insertion delay. The slice's Liberty views carry no insertion delay, so a slice laid out again with another tree needs the buffer chosen again (`runs/port_skew.rst`).
- The one survivor of the main mutant draw (`requant_lanes.sv:164`) opens the lanes' low-half clock gate on a high pass too, and no port shows it. Three survivors of the control draw are outside what the specification defines (`clock_gate.sv:13` on a decoder input gate, `residency_control.sv:690`, `line_unpacker.sv:241`).
- The count of free segments is proved equal to the bitmap's population (`make formal`, all four slices, on the RTL of the freeze and the current RTL) under the rules that a segment is freed only while it is held and never by both free paths in one cycle. Those two rules are not proved; they rest on the segment table's assertions in every bench run.
- The interface gives 10 cycles from a head spill's last line to `enc_ready`, measured in the bench runs but not checked by the bench.
- The top keeps about 6,900 hold cells, most of them on input ports, from the minimum input delay of 0 against the mean clock arrival (`runs/hold_repair.rst`). The input ports are where setup is tightest.
- The Liberty views of both levels are written from the functional constraints. They carry the scan ports' arcs, and views written from the shift constraints came out the same within 0.01 ps, so one set serves both modes; `scan_en` has no arcs, since both modes hold it constant.
- The top's IR check counts each slice's current at the centre of its supply pins, which overstates the spread along the slice's straps; the grid was made dense enough for that reading to pass (`runs/top_ir.rst`).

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
