Full-rate slice: trial synthesis, outline and first layout
==========================================================

The derivative's slice is the slice RTL with ``SKB_LANES=16``, built with ``make slice-gds-x16 slice-views-x16`` into ``build/x16``.
Synthesis, the layout flow and its settings are those of the 8-lane slice except for the outline.

Trial synthesis
---------------

Both lane counts were synthesized from the same RTL (commit 549e365), with the same script and don't-use list.
The cells of each unit, counted by ``scripts/unit_size.py``:

==========================  ==============  ======  ===============  ======  ==========
unit (instance)             8 lanes, cells  flops   16 lanes, cells  flops   difference
==========================  ==============  ======  ===============  ======  ==========
``u_ingress``               4,581           2,483   4,860            2,483   +279
``u_compressor``            1,811           508     1,859            508     +48
``u_packer``                3,490           1,060   3,465            1,060   -25
``u_banks``                 1,905           520     1,904            520     -1
``u_read_sequencer``        217             68      216              68      -1
``u_line_unpacker``         7,356           2,376   7,353            2,375   -3
``u_expander``              2,212           645     2,194            645     -18
``u_requant_lanes``         4,100           843     6,910            1,258   +2,810
``u_egress``                412             262     414              262     +2
``u_control``               3,479           1,683   3,479            1,683   0
glue and the 8 SRAMs        35              0       51               0       +16
total                       29,598          10,448  32,705           10,862  +3,107
==========================  ==============  ======  ===============  ======  ==========

The second eight lanes account for 2,810 cells and 415 flops.
The ingress RTL does not depend on the lane count, yet it came out 279 cells larger at the same flop count. We did not look into why.
At 16 lanes the unpacker drops its pacing flop and otherwise keeps its size.
The synthesis estimate meets the 943 ps clock with 1 ps to spare, the latest path in lane 15's rounding add (``carry_row`` to ``rounded_q``).

Outline
-------

The slice was placed and routed once at 109.08 x 221.4 um, the outline that the estimate of the plan pointed to, and the outline was then derived from that routed layout as the 8-lane one was from its placement.
The core height stays 219.24 um, set by the two stacks of four macros and the south band for ingress, lanes and egress.

- Routed standard cells take 6,391 um2 (6,020 at placement, plus 371 from the clock tree, hold and timing repair).
- The eight macros with their taps take 5,735 um2.
- The total of 12,126 um2 needs a core of 23,319 um2 at 52%, which is 106.36 um wide.
- The core is rounded up to 106.92 um (99 x 1.08 um, as the 8-lane core is 96 x 1.08 um), which leaves 0.3 points for the cells that closure may still add.
- With 1.08 um of margin on each side the outline is 109.08 x 221.4 um.

=============================  ==============  ===============
figure                         8 lanes         16 lanes
=============================  ==============  ===============
outline (um)                   105.84 x 221.4  109.08 x 221.4
core (um2)                     22,731          23,441
utilization at placement       49.8%           50.1%
utilization routed             51.0%           51.7%
routed cells                   34,619          38,864
=============================  ==============  ===============

The macro columns, pin edges, the north pin span, the strap grid and the hold buffer strips are those of the 8-lane slice.
The datapath between the macro columns is 73.48 um wide, 3.24 um more than before.
The top follows the four slices. At first it grew by 12.96 um to 548.64 x 250.56 um with the same channels and control column, but the router then found no access to the pins of slices 1 and 3, which stood half an M5 track off (review row C13). The x16 top is therefore 549.288 x 250.56 um (2.19 to 1), with 10.152 um channels and a 72.792 um control column, so that every slice stands a multiple of 0.432 um from slice 0.

Layout and sign-off
-------------------

The first layout at this outline closed without a change to the flow settings.
The routed slice was checked with ``signoff run signoff/skb_slice_x16.toml -D build=build/x16``, one group set at a time, each with its own ``--out``.

=========================================  ===================  ===================
figure                                     flow                 sign-off
=========================================  ===================  ===================
WNS at placement, ideal clocks (ps)        +28.6                -
WNS / hold after the clock tree (ps)       +13.2 / +5.6         -
WNS / hold on global routes (ps)           +12.5 / +0.7         -
WNS / hold routed (ps)                     +9.3 / +8.2          +12.9 (SS) / +7.3 (FF)
clock skew / port skew (ps)                -                    36.0 / 22.5
router violations                          0                    0
=========================================  ===================  ===================

The groups timing, placement, macros, grid and routing passed (``--only timing,placement,macros,grid,routing,antenna``, 12 checks, 11 minutes), and so did logic (size, equivalence, RTL match, structure, crossings).
DRC passed on the 51 windows that the deck drew, with 23,159 markers in the eight rules that stock blocks break too, and LVS passed.
The clock tree has 774 buffers against 405 in the 8-lane slice, and hold repair added 2,486 cells against 2,066.

The bench and gate-level simulation fail in one run only, ``test=rates``, on the RTL and on both netlists alike:

::

    BENCH FAIL cycle 1581: read dense: 192 sums in 194 cycles with 16 lanes, below 0.99 of the goal

The workload run gives 1,024 sums in 1,065 cycles (0.962).
Both are the losses that review rows X2 and X1 found in the RTL at 16 lanes, and no layout setting touches them.

The slice's IR drop is fed at the crossings of the top's M8 straps with its own M5 straps, which ``scripts/slice_feed.py`` reads from the routed x16 top.
That top has only been placed, so ``signoff/skb_slice_x16.toml`` has no feed table yet.
The top's grid is complete from its grid stage on, and a table read from the placed x16 top has 836 VDD points (19 straps by 44 rows, as before) and 880 VSS points (one strap more, at x = 106.38 um).
With that table in a copy of the configuration in the build folder, the power and IR checks passed:

==========================  =============  =============
figure                      8 lanes        16 lanes
==========================  =============  =============
power, workload (mW)        61.0           63.0
IR drop VDD / VSS           0.24% / 0.24%  0.24% / 0.22%
==========================  =============  =============

The 8-lane figures are those of the release record, and the limit is 1%.

Top placement
-------------

The x16 top was taken through placement (``make top-place-x16``) on the views of this slice.
Its floorplan scripts find the slices, macros and pins by query, so only the outline changed.
``make check-floorplan-x16`` passed all 83 checks of both levels (channels 9.936 um, aspect 2.19, 49 M8 straps of each rail at 5 um).
The 8-lane top was placed from the same commit for comparison. These placements are of the first x16 outline, before the channels were widened.

=====================================  ================  ================
figure at placement                    8 lanes           16 lanes
=====================================  ================  ================
die (um)                               535.68 x 250.56   548.64 x 250.56
WNS / TNS, ideal clocks (ps)           +54.3 / 0         +69.2 / 0
gcell edges over adjusted capacity     1,031             1,472
=====================================  ================  ================

Every edge over its adjusted capacity still has free tracks.
The top's clock tree, routing and ECO were not run.
