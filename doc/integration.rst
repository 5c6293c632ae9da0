Integration notes
=================

The skip buffer is handed to chip integration as one hard block, ``skb_top``, 535.68 x 250.56 um, with its four compression slices already placed inside it.
The chip sees the top's outline, pins, supply straps and timing model.
The slice's views come along for flat timing and for checks that look inside the block.

The figures below are from the routed top of run ``top-route-12`` (commit 75862fc) and the routed slice of run ``slice-route-8``, whose views the top reads (commit c043b8f, whose slice RTL 75862fc leaves unchanged). Together they are release 1.3.
The full-rate derivative (``skb_top_x16``) has the same pins, straps and chains; its outline and figures are in the README.
Timing through the SRAMs rests on their typical-only views and is an estimate.

Pins
----

Every signal pin is on the die edge.
The exact positions are in ``skb_top.lef``.

=====  ====================================================  =========  =====  ===============================================================================================================================
edge   interface                                             layers     pins   order
=====  ====================================================  =========  =====  ===============================================================================================================================
south  encoder in, decoder in, sum out                       M5         1,555  ascending bit order from west to east, the three 512-bit buses interleaved in 128-bit groups so that group k lies below slice k
north  DMA link                                              M5 and M7  563    alternating layers, over the control column
north  register port                                         M5 and M7  79     over the control column
north  ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``        M5 and M7  4
north  ``scan_en``, ``scan_in``, ``scan_out``                M5         201    the top's own 20 chains over the control column, each slice's 20 chains above that slice
west   weight broadcast in (``wb_in_data``, ``wb_in_side``)  M4 and M6  528    alternating layers, spread along the whole edge
east   weight broadcast out (``wb_out_*``)                   M4 and M6  528    as on the west edge
=====  ====================================================  =========  =====  ===============================================================================================================================

``doc/interface.rst`` lists every port and its protocol.

Clocks and resets
-----------------

=============  ========  ============  ==========  =========================================
port           domain    functional    scan shift  notes
=============  ========  ============  ==========  =========================================
``clk``        core      943 ps        10 ns       also clocks the four slices
``reg_clk``    register  5 ns          10 ns       asynchronous to ``clk``
``rst_n``      core      asynchronous              active low, into a two-stage synchronizer
``reg_rst_n``  register  asynchronous              active low, into a two-stage synchronizer
=============  ========  ============  ==========  =========================================

Each reset may be asserted alone, at any time, and the other domain goes on.
``rst_n`` must stay low across at least four rising edges of ``clk``, and ``reg_rst_n`` across at least four rising edges of ``reg_clk``.
At power-up, ``rst_n`` is released only after ``reg_rst_n`` has been low across at least four rising edges of ``reg_clk``.

- ``rst_n`` alone resets the whole core domain: every register of the map, every tensor (all become ``FREE``), the DMA link and the slices.
  While it is in effect, ``enc_ready``, ``dec_ready``, ``sum_valid``, ``dma_tx_valid``, ``dma_link_up`` and ``dma_rx_credit`` are low, and a register request waits unacknowledged until it ends.
  ``dma_link_up`` rises two cycles after the synchronized reset is released.
  The NPU's DMA must then clear its credit counters, send nothing while ``dma_link_up`` is low, and discard every request taken before the link went down, including data that returns from memory later.
- ``reg_rst_n`` alone resets only the register side of the crossing.
  ``reg_ack`` is low while it is in effect, the register contents are kept, and an access in flight must be repeated by the host.

The reset pins are timed with a bound of one period of their own domain from the pin (943 ps and 5 ns) and no hold check.

Port budgets
------------

Each interface's external delay is counted from the mean clock arrival at the block's registers, so the block keeps the rest of its clock period.
In the hand-off constraints the mean is a named register clock pin (``-reference_pin``), the one nearest the mean at every corner.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF.

===================  ===========  =================  =====================================  =========================
interface            clock        outside the block  the block's side                       ports
===================  ===========  =================  =====================================  =========================
encoder in           ``clk``      330 ps             613 ps                                 inputs and outputs
decoder in, sum out  ``clk``      380 ps             563 ps                                 inputs and outputs
DMA link             ``clk``      470 ps             473 ps                                 inputs and outputs
weight broadcast     ``clk``      425 ps             518 ps                                 inputs west, outputs east
register port        ``reg_clk``  2.5 ns             2.5 ns                                 inputs and outputs
scan ports           own chain    300 ps             643 ps (``func``), 9.7 ns (``shift``)  inputs and outputs
===================  ===========  =================  =====================================  =========================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks, and the constraints derate by 5% early and late.
The minimum delay of every port is 0, so the chip must not deliver an input before the clock edge that launched it reaches the block.

Supplies
--------

The block has one supply net ``VDD`` and one ground net ``VSS``, both as M9 pins over the whole height of the core (1.07 to 247.33 um).

=====  ====  =======  =====  ============================================
layer  rail  width    pitch  position
=====  ====  =======  =====  ============================================
M9     VDD   2.0 um   25 um  21 straps, centres at x = 19.83 + 25k um
M9     VSS   2.0 um   25 um  22 straps, centres at x = 7.33 + 25k um
M8     VSS   1.44 um  5 um   49 horizontal straps, centres at y = 2.33 + 5k um
M8     VDD   1.44 um  5 um   49 horizontal straps, centres at y = 4.83 + 5k um
=====  ====  =======  =====  ============================================

The M8 straps cross the slices at 5 um for each rail, with via stacks to every slice M5 strap, and the slice's own drop analysis is fed at those crossings.

The static IR budget of 3% is split into 2% for the top and 1% for a slice, because their drops add.
The shares assume bumps on a 50 um pitch for each rail, each bump feeding the M9 straps under its pad.
The chip's own grid and bumps therefore have to hold the M9 straps of the block at the supply, and any drop before them comes out of the chip's share.
The top's IR check of ``top-route-12`` gave 1.51% on VDD and 1.52% on VSS, with every M9 strap held at the supply along its length, a ``fakeram_256x64`` drawing 3.5 mW, a top SRAM 1 mW, and each slice the power of its own sign-off run. The slice's own run, fed at the M8 crossings, gave 0.24% on VDD and 0.29% on VSS.

Scan
----

The block has 100 chains, each with its own ``scan_in`` and ``scan_out`` pin.
Shift mode holds ``scan_en`` at 1 and shifts at 100 MHz on both clocks.

================  ===========  =====  ==============  =====================================================
chains            clock        count  length (flops)  ports
================  ===========  =====  ==============  =====================================================
top, 0 to 18      ``clk``      19     589 or 590      ``scan_in[i]``, ``scan_out[i]``
top, 19           ``reg_clk``  1      81              ``scan_in[19]``, ``scan_out[19]``
slice k, chain i  ``clk``      80     522 or 523      ``scan_in[20 + 20k + i]``, ``scan_out[20 + 20k + i]``
================  ===========  =====  ==============  =====================================================

The flops of ASAP7's scan cell have only an inverted output, so a chain may invert its data.
At the top, chains 0 and 9 hold 589 flops and invert, the other seventeen ``clk`` chains hold 590 and keep their polarity, and chain 19 inverts.
In each slice, chains 2, 4, 7, 9, 12, 14, 17 and 19 hold 523 flops and invert, and the other twelve hold 522 and keep their polarity.
``skb_top_chains.tsv`` and ``skb_slice_chains.tsv`` in the hand-off list every chain with its first and last flop.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff`` from the same build as ``make signoff``, and its ``README.rst`` describes each file.

- ``skb_top``: GDS with the slices merged in, LEF abstract, Liberty at SS, TT and FF, the scan-inserted routed netlist, SPEF at each corner, and the constraints of the ``func`` and ``shift`` modes. The Liberty views are written from the functional constraints and carry the scan ports' arcs, so they serve both modes.
- ``skb_slice``: the same views, and the boundary constraints of each mode that its timing models were written from.
- ``cells``: the script that builds the don't-use list from the installed Liberty, the list it wrote, the cell check and its result on both netlists (0 barred cells, SLVT at 3.0% of the slice and 11.9% of the top).
- ``MANIFEST.tsv``: the sha256 of every file, with the commit and run it came from.

The hand-off constraints are written out from the routed layout and name no file of the build machine.
The SRAM macros have no layout in the GDS and a typical timing view only.
Release 1.3 is signed off at all four levels (README, Status): the slices in runs ``slice-route-8`` and ``slice-x16-route-4``, the tops in runs ``top-route-12`` and ``top-x16-route-4``, each by a whole run of the sign-off command on the RTL of 75862fc. ``signoff/pending`` holds one item of the project's own, the head spill's resume of 11 cycles with a read running (``doc/interface.rst``, under ``enc_ready``).
