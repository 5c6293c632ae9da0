Slice outline at first placement
================================

The plan sized the slice at 98 x 190 um for 52% utilization, from the estimate of 26,000 cells.
The first placement of the synthesized slice (``LANES`` = 8, 29,102 cells, 10,317 flops, scan flops swapped in) filled that outline to 66%.

The outline was derived again from the placed cell area, as the specification's floorplan section shows: 5,532 um2 of placed cells, about 400 um2 expected from the clock tree and repair, and 5,735 um2 of macros and taps need a core of 22,430 um2 at 52%.
The new outline is 105.84 x 221.4 um, and the die grows to 499.392 x 250.56 um, still about twice as wide as tall.

==========================  ===========  ==============
figure                      98 x 190     105.84 x 221.4
==========================  ===========  ==============
utilization at placement    66%          49.6%
worst setup slack (ideal)   not judged   +48.4 ps
scan chains                 -            20 of 515-516
==========================  ===========  ==============

The worst placed path runs through the requantizing lanes' adder (``sum_row`` to ``rounded_q``) at +48.4 ps.
A later placement of the same RTL gave +68.5 ps, on the unpacker's offset-table update, with the flow's port and repair settings of that commit.
Hold, the clock tree and routing were not part of this run.
