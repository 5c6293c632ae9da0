Hold repair: scan links by clock leaf, west column at the mean
==============================================================

Both levels were rebuilt with the flow of commit e78f571, which gave again the figures of runs ``slice-route-1`` and ``top-route-4``, and then with the changes below (runs ``slice-route-2`` and ``top-route-5``).
The routed slice carried 3,922 hold cells, and the routed top 9,428.
We counted them by the name that hold repair gives them (``hold*``) and traced each one to the pins it serves.

Cause
-----

Most of the slice's hold cells sat on scan links, and so did a third of the top's.
The chains were stitched after the first placement, by location, so neighbours in a chain were often clocked from different leaves of the tree, and mostly from different clock gates.

=================================================  ==============  ==============
scan links (flop to flop)                          skb_slice       skb_top
=================================================  ==============  ==============
links                                              10,452          11,154
links within one leaf                              3,758           6,196
links across leaves                                6,694           4,958
links across leaves that got hold cells            2,515           2,488
hold cells on those links                          2,880           2,689
hold cells on links within one leaf                0               0
=================================================  ==============  ==============

The tree is balanced well: the early arrivals at FF of two neighbours on different leaves differ by 0.0 ps at the median and 3.6 ps at the 90th percentile.
What the link has to cover is the 5% derate on the parts of the two branches that they do not share, which the timer counts in full (about 150 ps of branch each at FF).
A typical slice link, at FF, needs 20 ps more than the flop gives:

::

    u_banks.g_bank[1].g_macro[0].held[63] -> u_banks.bank_read_d1[0]/SI, fast corner, hold
      186.4  launch clock, through the bank 1 read gate
      221.3  capture clock, late, through clkbuf_leaf_72_clk
      -10.4  clock reconvergence pessimism
        8.0  uncertainty, 4.3 library hold time of SI
       39.6  clock to QN and wire, so +3.0 ps against a repair margin of 5 ps
       17.0  hold4468 (HB1xp67)

Between flops of one leaf the derates cancel, and no such link had a hold cell.

The SRAMs and the slices were not a cause.
The slice's SRAMs are hung on the register tree after it is built (59 to 64 hold cells on their inputs).
At the top, the two table SRAMs arrive at 286 ps at FF against a register mean of 312 ps, and the slices' clock pins at 124 to 129 ps, which with the slice's own 208 ps puts their registers next to the top's.
Paths out of the slices into top registers carry 5 to 11 hold cells.

At the top, the other large group is the input ports, whose minimum delay of 0 counts from the mean arrival with no shared branch (5,308 cells, of which 1,280 on the weight broadcast inputs).
The west column's leaves were still 13 ps after the mean at FF on extracted wires.
Its branch runs about 260 um from the root, and the tree builder had balanced it with single-load buffers standing at one place (``clkbuf_9_0_0_clk`` and ``clkbuf_10_0_0_clk`` at 2, 26 um).
Every weight broadcast input then needs that much more delay at FF, which costs about three times as much setup at SS, and those inputs set the top's worst setup slack.

Fix
---

- After the tree is built, ``flow/common/cts.tcl`` stitches each chain again in the order of the tree (``layout::restitch_by_clock_leaf`` in ``flow/common/scan_stitch.tcl``).
  The flops of one leaf go in a row, nearest first, and leaves under one branch follow each other.
  Each chain keeps its flops, its ports and its last flop, whose path to the scan output can share cells with logic, so its length and polarity stay as the chain list says.
  ``chains.tsv`` and ``chains.order`` are written again in the new order.
- At the top, ``layout::bring_to_mean`` (``flow/common/clock.tcl``) takes single-load buffers out of the branches that clock only a pass-through column, while the column stays later than the mean of all registers by more than half the buffer's delay at FF.
  On the placement estimate it took out ``clkbuf_9_0_0_clk`` (13.6 ps), which moved the west column from 9.8 ps after the mean to 2.7 ps before it.
  The east column was 5.1 ps before the mean and was left as it was.
- The ECO stage no longer takes out a delay cell that drives or reads a port.
  Hold repair sizes some port buffers to delay cells, and the first run of the new chains lost two ``sum_data`` port buffers that way (sign-off's ``port_buffers`` item failed).

Results
-------

Sign-off figures are from ``signoff run --only slack,electrical`` on each layout, the top with the views of the slice from the same column.
Cells are the routed netlist's without taps and fill.

==============================  ===============  ===============  ===============  ===============  ===============
figure                          slice before     slice after      top before       top, chains      top, final
==============================  ===============  ===============  ===============  ===============  ===============
hold cells                      3,922            1,970            9,428            7,672            7,912
on scan links                   2,889            189              2,730            79               88
from input ports                689              844              5,308            5,881            6,088
to output ports                 -                -                1,272            978              977
on register and macro paths     344              937              118              734              759
links within one leaf           3,758            8,666            6,196            10,115           10,115
placed cells                    36,949           35,075           55,424           53,415           54,047
setup at SS (ps)                +5.6             +40.5            +0.2             +1.9             +22.9
hold at FF (ps)                 +0.5             +8.4             +7.3             +7.3             +7.4
electrical                      pass             pass             pass             fail             pass
==============================  ===============  ===============  ===============  ===============  ===============

The column "top, chains" has the new chains without the west column's change and without the guard in the ECO stage.
The final run is the same with and without the guard, since its ECO stage found no surplus cell away from the ports.
Setup at SS rose by 22.7 ps at the top and 34.9 ps in the slice, and the top's worst setup end moved from the weight broadcast inputs to the DMA receive inputs.

The worst ends after the change:

::

    slice  setup/func/SS  0.040468 ns, sum_pop to u_read.u_egress.read_pointer$_SDFF_PP0_/D
    slice  hold/func/FF   0.008364 ns, enc_data[71] to u_ingress.enc_word_q[71]$_DFF_P_/D
    top    setup/func/SS  0.022925 ns, dma_rx_data[14] to u_dma_link.rx_data[14]$_DFF_P_/D
    top    hold/func/FF   0.007417 ns, u_passthrough.west_data[459]$_DFF_P_/QN to u_passthrough.west_data[349]$_DFF_P_/SI

Hold cells on register paths rose at both levels (in the slice on the expander's count registers and on the decoder queue into the unpacker, at the top on the stream control's encoder groups), and those on the inputs rose by a few hundred.
The trees are the same as before, so it comes from the repairs that follow.
The one end that we followed (``count_activation[48]`` in the slice) had one delay cell before and has two now, the second from the repair on the global routes, and it keeps 34.7 ps of hold slack at FF where one cell left 24.2.
We did not find why that repair pads more now.

What was not checked
--------------------

- ``make scan-shift`` passed on the placed netlists with the new chain lists, and again with the routed netlists of both levels in place of the placed ones.
  ``make check-floorplan`` and ``make check-floorplan-routed`` passed 83 of 83 items.
- ``make flat-timing`` on the final layouts: setup +17.2 ps and hold +23.2 ps at SS, setup +237.0 ps and hold +7.6 ps at FF.
- The cell check found 0 barred cells, with SLVT at 1.6% of the routed slice and 6.1% of the routed top.
- The whole sign-off, equivalence of the routed netlists, IR drop and DRC were not run on these layouts.
- The input ports' own hold cells (about 6,000 at the top) were left as they are.
  They come from a minimum input delay of 0 against a mean arrival that shares no branch with the port registers, so only a shorter tree would reduce them.
