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

Not checked
-----------

The buffer's delay is fixed for all four slices, so slice 0, whose leaf is the latest, keeps the least margin on the late side.
The slices' Liberty views carry no insertion delay, so the top's tree cannot balance the slices itself; the fix stands only as long as the slice's tree keeps its present latency.
