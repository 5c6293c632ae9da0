Integration notes
=================

The skip buffer is handed to chip integration as one hard block, ``skb_top``, with the four slices already placed inside it.
The chip sees only the top's outline, pins, supply straps and timing.
The slice's own views are handed over as well, for flat timing and for checks that look inside the block.

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout and collects the views in ``build/handoff``.

===============================================  ===========================================================
file                                             contents
===============================================  ===========================================================
``skb_top/skb_top.gds``                          routed top with the slices' layouts merged in
``skb_top/skb_top.def``                          routed top, for abstracts and pin positions
``skb_top/skb_top.v``                            scan-inserted routed netlist of the top, slices as cells
``skb_top/skb_top.spef``                         parasitics of the top's own nets
``skb_slice/skb_slice.gds``                      routed slice
``skb_slice/skb_slice.lef``                      slice abstract
``skb_slice/skb_slice_{slow,typical,fast}.lib``  slice timing views, one for each corner
``skb_slice/skb_slice.v``                        scan-inserted routed netlist of the slice
``skb_slice/skb_slice.spef``                     parasitics of the slice
``constraints/``                                 SDC for each level and mode (``func``, ``shift``)
``cells/``                                       the cell-list script and the don't-use list it wrote
===============================================  ===========================================================

The SRAM macros (``fakeram_256x64``, ``fakeram_32x46``, ``fakeram7_256x32``) come from the ASAP7 platform and have no layout in the GDS.
Their timing views are typical only, so every timing figure that passes through them is an estimate.

Pins and edges
--------------

The encoder, decoder and sum buses are on the south edge in the NPU's bit order, interleaved in 128-bit groups so that the group of slice k lies below slice k.
The DMA link, the register port, clocks, resets and scan are on the north edge.
The weight broadcast bus enters on the west edge and leaves on the east edge, spread along the whole edge.
Pins are on M5 on the south edge, on M5 and M7 on the north edge, and on M4 and M6 on the side edges.
``doc/interface.rst``                            lists every port.

Clocks and resets
-----------------

- ``clk`` is 943 ps in functional mode and ``reg_clk`` 5 ns, asynchronous to it. Both are 10 ns in scan shift.
- The port budgets of the specification are measured against the mean clock arrival at the block's port registers, so the chip's clock must reach ``clk`` with the insertion delay that the top's timing view states.
- ``rst_n`` and ``reg_rst_n`` are asynchronous and enter only their own synchronizers. Either may be asserted alone, with the outcome that the specification states for each.
- The NPU's DMA must clear its credit counters and send nothing while ``dma_link_up`` is low, and it must discard every refetch request made before the link went down, including data that returns from memory afterwards.

Power
-----

- The top's grid straps on M8 and M9. The block expects bumps on a 50 um pitch for each rail, each feeding the M9 straps under its pad.
- The static IR budget of 3% is split into 2% for the top and 1% for a slice, so the chip's own grid must stay within its share before the block's pins.
- A ``fakeram_256x64`` draws 3.5 mW and a top SRAM 1 mW, as the specification takes them.

Scan
----

The block has 100 scan chains with their own ``scan_in`` and ``scan_out`` pins.
Chains 0 to 18 are the top's ``clk`` chains, chain 19 is its ``reg_clk`` chain, and slice k's chain i is chain 20 + 20k + i.
No chain holds more than 600 flops.
``scan_en``                                      is held at 1 in shift mode, which is timed at 100 MHz.

Open items
----------

The block is not signed off.
``signoff/pending``                              lists every open item with its figure, and ``README.md`` gives the measured results.
