Closure of the whole sign-off misses
====================================

The whole runs of ``slice-route-1`` and ``top-route-3`` left the slice open on gate-level simulation and the top failed on gate-level simulation, DRC and levels, with the mutation check open.
This record covers the fixes to gate-level simulation, DRC, the slice's IR feed and the top's setup margin, and the runs that checked them.
The hold repair has a record of its own (``hold_repair.rst``), and so has the mutation check (``top_mutants.rst``).

Gate-level simulation
---------------------

Sign-off's gate-level simulation starts every register from a random state.
All 22 slice runs and all 24 top runs failed at time 0, because the assertions of the level that stays RTL judged that state before any reset reached them:

::

    [0] %Error: line_unpacker.sv:470: Assertion failed in
        skb_top_tb.dut.u_g_slice[1].u_slice.u_read.u_line_unpacker.window_order

A flag set at the first low reset edge did not cure it.
The reset path itself starts at random (two synchronizer stages, the top's slice reset register and the slice's own), so a module can see one to three low edges, then a high one, before the real reset arrives.
Each module with assertions now counts low reset edges and checks from the fourth, and the bench's sum handshake and the DMA model's link checks wait for the reset as well.
The flag and the assertions stand under ``ifndef SYNTHESIS``, which synthesis and Yosys define and Verilator and the simulator do not, so both synthesized netlists and the equivalence references kept their checksums.

``tests/unit/run_queue_overflow.sh`` overfills a ``data_queue`` before any reset, after a two-edge reset pulse and after a real reset.
Only the last fires the overflow assertion, once; the original RTL fired before any reset, and the one-edge flag after the pulse.

DRC at the top
--------------

The top's DRC of ``top-route-3`` failed two rules that stock blocks do not break.

- M6.W.2 (1,023 markers): pdngen joined M5 to the 2 um M8 straps with one via array a crossing, whose M6 pad took the strap's height.
  Each row of cuts now gets its own M6 pad (``-split_cuts``, rows at 0.128 um, at most 13 rows), in the core, slice and SRAM grids.
- M4.W.3 (1,974 markers): pdngen gave each via onto a slice SRAM's supply pin an M4 pad of the pin's height, 96 nm, an even multiple of the M4 width.
  The SRAMs have no layout, so these pads stand alone in the top's GDS.
  The slice's own DRC passed with the same pads; why it did not mark them was not found.
  The slice's grid script replaces each such via with one cut on a minimum-width pad.

The deck checks a die of more than 36 windows of 10 um on a fifth of them, so 281 of the top's 1,404 windows were checked.
On the new grid (run ``top-drc-1``, the top of commit e78f571 with the grid changes) both rules were clean on those 281 windows, and no other rule outside the stock list failed.

Slice IR drop at the top's feed points
--------------------------------------

The slice's IR check took its supply from all of its M5 supply pins.
It now takes it at the 418 points a rail where the top's M8 straps, 10 um apart for each rail, cross the slice's M5 straps, which hold for all four slices because none is mirrored.

======================  =============  =============
figure                  VDD            VSS
======================  =============  =============
slice, at M8 crossings  0.38%          0.29%
top, slices as macros   1.86%          1.19%
sum (at most 3%)        2.24%          1.48%
======================  =============  =============

The top's figures are those of ``top-route-4``; the slice's are from its run on the grid with single-cut SRAM pin vias.

Setup at the top after the grid change
--------------------------------------

The first top routed with the new grid and the hold repair (``top-grid-1``) missed setup by 0.06 ps in sign-off:

::

    fail setup/func/SS: -6.1e-05 ns (at least 0), wb_in_data[7] to u_passthrough.west_data[7]$_DFF_P_/D

Extraction read the routed top 40 ps worse than global routing (-40.0 ps on a ``sum_data`` output path with three hold cells), and the ECO stage could take no hold cell out, because the paths' hold was tight.
The same layout with the old top grid gave +3.5 ps at extraction, so the grid change moved the placement and tree enough to lose the margin.
The repairs before routing aimed at 0 ps.

======================================  ===========  ===========  ===========
figure                                  margin 0     margin 20    margin 10
======================================  ===========  ===========  ===========
run                                     top-grid-1   top-grid-2   top-grid-3
flow's setup after the tree (ps)        +29.9        +12.3        +30.1
flow's setup at global route (ps)       -25.7        -57.5        -17.7
flow's setup on extracted wires (ps)    -40.0        -32.7        -41.6
flow's setup after the ECO stage (ps)   -0.3         -0.4         +10.8
sign-off setup at SS (ps)               -0.06        not run      +9.0
sign-off hold at FF (ps)                +7.2         +7.6 (flow)  +6.9
======================================  ===========  ===========  ===========

A margin of 10 ps was kept.
At 20 ps the repairs after the tree upsized more and left global routing 40 ps worse, which we did not follow further.

Clean build and whole runs
--------------------------

``make signoff`` was started on a fresh clone of commit eca4d52 with an empty build folder.
It synthesized and laid out the slice (run ``slice-route-3``) and ran the slice's whole sign-off, which passed every check but the record of figures:

::

    FAIL  record       16 of 18 items passed, 0 s
            fail setup_slack_ns: 0.040468, recorded as 0.00561 (within 0.0189)
            fail wire_length_um: 3.0248e+05, recorded as 2.702e+05 (within 5.4e+03)
    SIGNOFF FAIL skb_slice (not signed off): 28 passed; failed: record

The figures of ``runs/signoff.csv`` were those of ``slice-route-1``, and the hold repair had since moved the slack and the wiring, so ``make signoff`` stopped there.
The slice's whole run was repeated in the same build with ``--record``, which writes the run's figures to the record:

::

    PASS  gatesim      22 of 22 items passed, 1083 s
    PASS  drc          3 of 3 items passed, 1105 s
    PASS  mutants      2 of 2 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 1171 s
    SIGNOFF PASS skb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top was then built in the same folder (run ``top-route-6``, the layout of ``top-grid-3``) and the project's own checks ran on both levels (``make own-checks``): the cell check, the routed floorplan check (83 of 83), the scan shift through all 20 slice and 100 top chains, the four-state check, the unit benches and flat timing passed.
Flat timing in every mode and corner:

======  ========  ============  ===========  ===================================
mode    corner    worst setup   worst hold   port registers of clk, worst
======  ========  ============  ===========  ===================================
func    SS        +24.4 ps      +22.2 ps     -36.3 ps from the mean (bar 47.2)
func    FF        +242.0 ps     +7.1 ps      +23.6 ps
shift   SS        +713.7 ps     +22.2 ps     -40.2 ps (bar 500)
shift   FF        +832.2 ps     +7.1 ps      +24.1 ps
======  ========  ============  ===========  ===================================

The port-register part of ``scripts/flat_timing.tcl`` was seen to fail once with its bar set to 10 ps (``flat timing: FAILED at fast in func mode``).
``make handoff`` then collected the views of both levels from the same build, and the cell check on the hand-off netlists found 0 barred cells (SLVT 1.6% and 6.9%).

The top's whole run (``top-route-6``) passed 28 checks, among them DRC on the new grid, LVS, equivalence, gate-level simulation (24 runs), bench, coverage, mutants (26 of 30), slack (+9.0 ps at SS, +6.9 ps at FF), clocks, crossings and levels, and failed only on static IR drop:

::

    FAIL  ir           0 of 2 items passed, 1114 s
            fail drop/VDD: 2.0876 % (at most 2), 14.6 mV at u_residency_control.u_descriptor.u_sram.u_macro (234.592, 81.024)
            fail drop/VSS: 2.5317 % (at most 2), 17.7 mV at g_slice[1].u_slice (178.092, 147.426)
    PASS  drc          3 of 3 items passed, 1889 s
    PASS  mutants      2 of 2 items passed, 1988 s
    SIGNOFF FAIL skb_top (not signed off): 28 passed; failed: ir

The IR figures of ``top-route-4`` (1.86% and 1.19%) came from partial runs, which leave the slices' own power out, so the whole run is the first to count it.

- VDD: the split via stacks weakened the feed of the descriptor table's SRAM.
  Its M5 straps at 1.08 um in place of 2.16 um gave 1.80% with the slices counted on the layout of ``top-drc-1``.
  On the current flow the same grid (``top-grid-4``) met timing (+14.8 ps) but broke a slew limit by 6 ps (``u_dma_link.landed_data[825]``, 0.326 ns against 0.32), so it was not kept.
- VSS: the worst point is a slice's supply pin.
  The top's check sees a slice as its LEF, so each slice's 61 mW spreads along the slice's M5 straps between the top's M8 crossings, 10 um apart for each rail.
  In OpenROAD's own solver, M8 at 5 um for each rail took the drop to 9.3 mV (1.3%); it needs narrower M8 straps and new feed points for the slice, and is not built.

Both rows stand in ``signoff/pending``.

The maps ``runs/pictures/skb_slice_ir.png`` and ``runs/pictures/skb_top_ir.png`` show each rail's drop (VDD left, VSS right) of the two whole runs, drawn by ``scripts/ir_map.py`` from the IR check's voltage files.
