Clock arrival at port registers, flat
=====================================

Flat timing of release 1.0 (``make flat-timing`` on ``top-route-7``) put a slice's egress register 50.2 ps before the mean clock arrival of the block's port registers at SS in the functional mode, against a bar of 47.2 ps (5% of the period).
Each level passed sign-off's own port skew check alone (slice 19.1 ps, top 30.0 ps).

::

   port registers of clk: 3887, mean arrival 1076.5 ps, worst -50.2 ps at g_slice[1].u_slice/u_read.u_egress.g_entry[1].stored_data[57]$_DFF_P_/CLK (at most 47.2)

Cause
-----

The top's tree is balanced to the top's own registers and takes each slice's clock pin as a plain sink, so the slice's own insertion delay is left out of the balance.
The slices' registers then stand early against the top's, and the slice whose leaf comes earliest (slice 1, 193.6 ps at its pin) falls out of the window.
A slice's port registers spread from about 19 ps before to 30 ps after their own mean, so the slices' pins must come 25 to 35 ps later for the whole spread to sit inside the bar.

Fix
---

After the tree, the top puts one buffer between each slice's leaf and its clock pin (``layout::delay_block_clocks`` in ``flow/common/clock.tcl``, top setting ``block_clock_delay``).
The buffer is placed at the leaf and legalised beside it, since the slice reaches up to the core's top edge and leaves no room at its pin, and the wire of about 50 um to the pin stays as before.
Setup and hold repair come after it, so the slice-to-top paths are repaired with the new arrival.

We timed the candidate cells in OpenSTA on the routed top by swapping the buffer, with the slices by their Liberty views.
The delay from the buffer's input to the slice's clock pin, for slices 0 to 3:

=====================  ================  ================
buffer                 added at SS (ps)  added at FF (ps)
=====================  ================  ================
BUFx4_ASAP7_75t_R      62, 57, 55, 52    33, 30, 29, 27
BUFx6f_ASAP7_75t_R     41, 38, 36, 35    23, 20, 20, 18
BUFx12f_ASAP7_75t_R    35, 32, 31, 31    21, 18, 18, 17
BUFx12f_ASAP7_75t_L    29, 26, 26, 25    19, 17, 17, 16
=====================  ================  ================

BUFx12f_ASAP7_75t_R, the cell of the tree's own leaves, gives the delay that centres the slices and keeps the clock on RVT.

The first trial named the new net like its buffer.
The sign-off command's parasitics check then found the four nets without parasitics, and the flat timing had read them without wire delay as well, so its figures (+28.1 ps at SS) were not kept.
With the nets named apart, BUFx4 made slice 0 late by 57.9 ps and cost 7.8 ps of setup.

The layout with BUFx12f failed sign-off's electrical check on one pin, ``u_dma_link.landed_data[832]$_DFF_P_/D`` at 0.325 ns against 0.32 ns.
The net runs about 300 um on M6 and M7 from slice 3's crossing repeater across slice 2 to the DMA link, and it is kept from repair because the slices' north nets are laid out by script.
Three such nets were above 290 ps, all outputs of slice 3.
The ECO rounds now free the nets kept from repair whose loads see more than 290 ps on the extracted wires, and repair_design buffers them with a 7% slew margin (four buffers in the first round).

Results
-------

=============================  ===============  ===============  ================  ==================
figure                         ``top-route-7``  BUFx4            BUFx12f, ECO      ``top-route-8``
=============================  ===============  ===============  ================  ==================
port registers, SS             -50.2 ps         +57.9 ps         -26.0 ps          -26.0 ps
port registers, FF             -27.4 ps         +42.4 ps         -32.0 ps          -32.0 ps
flat setup, SS                 +23.6 ps         -7.8 ps          +20.6 ps          +20.6 ps
flat hold, FF                  +7.2 ps          +7.0 ps          +8.0 ps           +8.0 ps
slice pins at SS               193.6-214.9 ps   237.8-271.5 ps   222.5-239.8 ps    222.5-239.8 ps
=============================  ===============  ===============  ================  ==================

The middle two columns are builds of the working tree, timed by ``make flat-timing`` and by ``signoff run --only timing`` (slack, electrical, parasitics and corners passed on the last one).
``top-route-8`` is the clean build of commit 68cfcc3, whose routed DEF is the same file as that of the last working-tree build, with the whole sign-off in ``release.rst``.
Sign-off's own port skew check of the top reads 30.4 ps there (30.0 ps in ``top-route-7``), its setup slack +15.1 ps and its hold slack +8.0 ps.

Delay derived from the slice's insertion delay
----------------------------------------------

The specification asks that the delay follow each slice's own tree, so the cell is no longer fixed in the top's settings.
When the slice's views are written, each corner's session also writes ``insertion_<corner>.txt`` into the slice's layout folder.
It holds the count, mean, least and most late clock latency from the slice's clock pin to its port registers, found from the timed paths of its data ports as the flat timing finds them.
The top's tree stage depends on the slow and fast files, so a new slice reruns it.

After the tree is built and the constraints are read with propagated clocks, ``layout::delay_block_clocks`` in ``flow/common/clock.tcl`` does the following:

- It takes the mean late clock arrival at the top's own port registers at SS and FF.
- It puts each candidate of ``block_clock_candidates`` (BUFx4, BUFx6f and BUFx12f in R and L, and chains of two R cells) at the leaf in front of all four slices' clock pins, estimates the wires and reads each pin's arrival. No buffer is a candidate too.
- For each slice it predicts the mean arrival at the slice's port registers as the pin's arrival plus the slice's mean insertion delay, and keeps the candidate whose larger miss of SS and FF from the top's mean is smallest.
- It legalises the chosen buffers and logs every candidate and the choice.

The names keep the rule above (``clock_delay_<slice>_<k>`` and ``clknet_delay_<slice>_<k>``).

A first run chose by SS alone (``top-clock-5``).
Its flat timing put slices 0 and 2 late at FF by 14.7 and 16.0 ps on average, because the top's tree and the slice's scale apart between the corners, so the choice now compares both corners (``top-clock-6``).
The slice's insertion delay to its 1,110 port registers is 341.7 ps at SS (327.9 to 355.6) and 197.7 ps at FF (187.0 to 210.1).
The top's 2,689 port registers have a mean arrival of 596.1 ps at SS and 343.2 ps at FF after the tree.
The choices of ``top-clock-6``, with the predicted miss of the slice's port registers from that mean, after legalising:

=====  ===========================  ==========  ==========  ===========  ===========
slice  chain                        pin at SS   pin at FF   miss at SS   miss at FF
=====  ===========================  ==========  ==========  ===========  ===========
0      BUFx12f_ASAP7_75t_R          246.0 ps    153.3 ps    -8.3 ps      +7.9 ps
1      BUFx6f_ASAP7_75t_R, twice    252.8 ps    148.4 ps    -1.5 ps      +3.0 ps
2      BUFx12f_ASAP7_75t_L          246.5 ps    156.5 ps    -7.9 ps      +11.1 ps
3      BUFx4_ASAP7_75t_L            250.4 ps    150.5 ps    -3.9 ps      +5.1 ps
=====  ===========================  ==========  ==========  ===========  ===========

Without a buffer the slices would miss by -24 to -50 ps at SS.
On the extracted wires of the routed top the misses are -12.4 to +2.0 ps at SS and -1.9 to +6.2 ps at FF.

::

   port registers of clk: 3887, mean arrival 1090.7 ps, worst +30.6 ps at g_slice[1].u_slice/u_control.wseg_id_q[2]$_DFF_P_/CLK (at most 47.2)
   port registers of clk: 3887, mean arrival 826.1 ps, worst -32.3 ps at u_stream_control.dec_ready$_SDFF_PP0_/CLK (at most 47.2)

The slices' means now sit on the top's, but the worst registers do not move much.
At SS the worst is a slice's north-edge register (``wseg_id_q``) at the late end of the slice's own tree.
At FF it is one of the top's own registers, which no choice at the slices' pins can move.
In the flat timing of ``top-clock-5`` the about 300 registers of each slice in the flat set spread from 4 ps before to 26 ps after their own mean, while alone the slice's 1,110 port registers spread evenly, 14 ps to either side.
So a slice whose mean sits on the top's still has its late end near +30 ps, and the top's own registers reach -28 ps at SS and -32 ps at FF.

==========================  ============  ================  ================
figure                      release 1.1   ``top-clock-5``   ``top-clock-6``
==========================  ============  ================  ================
port registers, SS          -26.0 ps      +30.0 ps          +30.6 ps
port registers, FF          -32.0 ps      +28.2 ps          -32.3 ps
flat setup, SS              +20.6 ps      +9.7 ps           +18.2 ps
flat hold, FF               +8.0 ps       +7.6 ps           +7.3 ps
routed top setup, SS        +10.7 ps      not kept          +11.1 ps
routed top hold, FF         +8.0 ps       not kept          +7.3 ps
==========================  ============  ================  ================

Both runs rebuilt both levels from the release's netlists in a copy of the release build, since the tree stage's library is an input of every layout stage, and the slice came out with the same insertion delay.
The routed top figures are the flow's own final report.
The sign-off command was not run on either layout, and the derivative's top was not built with the new stage.

Not checked
-----------

We did not find why a slice's registers spread one-sidedly in the flat timing. The flat set may hold mostly early registers, or the clock slew at the slice's pin may differ from the ideal edge of the slice's views.
The choice uses the slice's mean alone, so neither the top's own spread nor the slice's late end enters it.
