Trial synthesis and the lane count
==================================

The first synthesis of the whole slice counted its cells with 16 and with 8 requantizing lanes, to set ``LANES``.
Both ran on the same RTL (commit after the slice RTL landed), at SS with the R, L and SL flavors and the don't-use list.

========  ======  =========  =====================  ========================
LANES     cells   registers  area incl. macros      clock estimate at 943 ps
========  ======  =========  =====================  ========================
16        32,356  10,731     10,470 um2             met, 2 ps to spare
8         29,089  10,317     10,075 um2             met, 2 ps to spare
========  ======  =========  =====================  ========================

Eight lanes come nearer the estimate of 26,000 cells a slice, so ``LANES`` is 8 (package ``skb_sizes``).
The block then gives one sum every two cycles, which the size requirement allows.

Both counts lie well above 26,000.
The registers explain most of it: a slice has about 10,300 flops, against the 4,950 that the plan named before FIFOs and control.
By unit, the ingress FIFOs hold 2,483, the line unpacker 2,229 (three window lines, a three-line fetch buffer and the two offset tables), slice control 1,689 (the refetch write queue and spill return), the line packer 1,078 (its three-line queue), and the lanes 843.
Every ASAP7 flop has only an inverted output, so about 5,300 of the cells are inverters.
We did not cut function or buffering to meet the estimate.

The latest path in both is the unpacker's offset-table update, from ``window_count`` into ``current_table``.
