Slice routing and first whole sign-off
======================================

The slice was taken from the netlist of commit 68eb617 through clock tree, routing and fill, and then through ``signoff run`` whole (run ``slice-route-1``).
It is the first routed layout of ``skb_slice`` that every layout check judged.

=================================  ==========  =============  ==========
figure                             placement   global route   routed
=================================  ==========  =============  ==========
worst setup slack, SS (ps)         +92.1       -7.8           +5.6
worst hold slack, FF (ps)          -           +3.9           +0.5
cells (fill and taps aside)        -           -              36,949
standard-cell area (um2)           -           -              6,088
utilization of the core            50%         -              52%
router violations                  -           -              0
=================================  ==========  =============  ==========

Placement uses ideal clocks, so its slack is an estimate.
The other figures are sign-off's, with propagated clocks, extracted parasitics and 5% OCV, except the global-route column, which is the flow's own report.

The clock tree has 783 buffers for 10,472 flops and the eight macros.
Hold repair at the slow and fast corners added 2,694 buffers, most of them on the scan links between flops that sit next to each other, and on the south input ports, whose budget leaves no hold margin.
The worst setup path is the ``sum_pop`` input into the egress buffer's ``full`` flop, the one port that the plan allows to reach logic.
The worst hold path is ``enc_data[2]`` into its ingress register at FF, with 0.5 ps to spare.

Sign-off passed lock, size, structure, design, placement, crossings, grid, LVS, equivalence, electrical, parasitics, slack, corners, macros, RTL, routing, exceptions, clocks, constraints, SDC and DRC.
A few report lines:

::

    setup/func/SS | 0.00561 ns (at least 0), sum_pop to u_read.u_egress.full$_SDFF_PP0_/D
    hold/func/FF  | 0.000516 ns (at least 0), enc_data[2] to u_ingress.enc_word_q[2]$_DFF_P_/D
    port_skew/func/SS/clk | 0.012778 ns (at most 0.04715); 0 of 1120 port registers over
    opens | 0 of 38893 signal nets open
    deck  | ran 258 rules

It failed the bench, power, IR, coverage, gate-level simulation and mutant checks for one cause.
The slice's bench is the top's bench with the slice where it stands, and the slice's design file did not list the models of the top's two SRAMs, so the bench did not build.
The design file now lists them.
The record check failed because ``runs/signoff.csv`` had no row for the slice yet.

Antennas were not judged, because the kit has no antenna rules.
The DRC deck ran on 51 of the die's 253 windows, as the command chooses, and 22,380 markers in 8 rules that stock blocks also break were not judged.
The LVS check traced the metal and vias of the GDS to the cells' pins, since the kit has no LVS deck, and the SRAMs were taken as their LEF pins.
The SRAM timing is typical only, so paths through the macros are estimates.
