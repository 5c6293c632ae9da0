Top sign-off, IR drop and flat timing
=====================================

The top was rebuilt from commit defdec1, with the receive buffer written as registers and the ECO stage of the run record *Top closure*, and went through ``signoff run`` whole (run ``top-route-3``).
The slice was the routed slice of run ``slice-route-1``, read through its LEF and Liberty views.

====================================  ===================  ===================
figure                                top-route-3          top-route-4
====================================  ===================  ===================
flow's worst setup slack, SS (ps)     +9.7                 +2.7
flow's worst hold slack, FF (ps)      +8.0                 +5.9
router markers                        0                    0
static IR drop, VDD                   3.13%                1.86%
static IR drop, VSS                   2.87%                1.19%
cells of the top (slices aside)       58,366               not counted
====================================  ===================  ===================

Run ``top-route-4`` differs only in the supply grid (commit bedd566) and was judged by sign-off's IR check, and by its slack, electrical, routing and grid checks, not by a whole run.
All of these passed, with setup at +0.2 ps at SS and hold at +7.3 ps, so the wider grid took most of the setup margin that the ECO stage had left.

Whole run on top-route-3
------------------------

Lock, size, structure, crossings, design, equivalence, RTL comparison, LVS, placement, grid, power, bench, coverage, parasitics, electrical, slack, corners, macros and routing passed.
Clocks, exceptions, constraints, SDC and the sum-rate goal passed as well, 24 checks in all, and the mutation check stands open at 24 of 30, as listed.
The verdict was SIGNOFF FAIL on gate-level simulation, IR drop, DRC and levels.
The levels check failed because the slice's whole run predates the change to ``dma_link.sv``, which the slice's bench reads, and it was not repeated.
The slack check passed in both modes at every corner.

The gate-level simulation failed in all 24 runs for one cause, at time 0:

::

    [0] %Error: line_unpacker.sv:470: Assertion failed in
        skb_top_tb.dut.u_g_slice[1].u_slice.u_read.u_line_unpacker.window_order

The check starts every register from an arbitrary state, and the slices stand in it as RTL with their assertions.
The assertions are disabled only while the slice's registered reset is low, and that register starts high in these runs, so they judge state that no reset has touched yet.
The same happens at the slice level with the top's RTL assertions around the slice's netlist.
Both stand in ``signoff/pending``.
The fix is to keep the assertions off until a reset has been seen, without adding logic to the netlists, and it was not made in this pass.

The DRC deck, which ran on 281 of the die's 1,404 windows, failed in two rules that stock blocks do not break:

::

    fail rule/M4.W.3: 1974 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         at (229.28, 236.16) in skb_top and 1971 more
    fail rule/M6.W.2: 1023 of 'Max. vertical width of M6 : 640nm' at (249.48, 118.58) in skb_top and 1020 more

The M6 markers lie at the supply grid's via stacks from M5 to M8 in the control column, whose M6 pads are as tall as the M8 strap above them.
Their via arrays have to be limited to the M6 width, and the wider M8 straps of ``top-route-4`` can only add to these markers.
The M4 markers lie along the control column's west edge near its north end, where the repeaters of slice 1 stand, and their cause was not found in this pass.
Both stand in ``signoff/pending``.
The deck took an hour on the top, so no second DRC run was made.

The IR check failed at 3.13% on VDD, against the top's share of 2%:

::

    fail drop/VDD: 3.1334 % (at most 2), 21.9 mV at u_residency_control.u_descriptor.u_sram.u_macro
    fail drop/VSS: 2.872 % (at most 2), 20.1 mV at u_residency_control.u_descriptor.u_sram.u_macro

The voltage map showed two causes.
The descriptor table draws its whole current through the core's M5 straps, which at a 5.4 um pitch cross the 6.08 um wide macro only once for each rail, each with one via stack to M8.
The four slices' supply pins sat at 15.5 mV (2.2%), which is the spreading in the 1.6 um M8 and M9 straps.
The fix gives the top SRAMs M5 straps of their own at 2.16 um, stacked to M8, and widens the M8 feed straps and the M9 bump straps to 2.0 um, the widest that the layers allow.
The M8 pitch over the slices stays at 10 um for each rail, as the slice's own IR run assumes.

Flat timing
-----------

``make flat-timing`` timed the routed top of ``top-route-3`` with the four routed slice netlists and their parasitics, at SS and FF in sessions of their own.

======  ==============  =============
corner  worst setup     worst hold
======  ==============  =============
SS      +12.7 ps        +20.7 ps
FF      +254.0 ps       +5.9 ps
======  ==============  =============

Its first run failed at -544.6 ps on ``sum_data[135]``, because the port budgets were applied against an ideal clock while the launch came through the slice's own tree.
The script now marks the tree as built before it reads the constraints, so the budgets stand against the mean arrival at every register of the block.
The flat run of ``top-route-4`` was not made.

Other checks
------------

- ``make check-floorplan-routed`` passed 83 of 83 items on the routed slice and top.
- ``make scan-shift-top`` shifted a pattern through all 100 chains of the placed top with the placed slices: passed.
- The cell check found 0 barred cells, with SLVT at 0.9% of the routed slice and 6.0% of the routed top.
