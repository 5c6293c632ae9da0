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
