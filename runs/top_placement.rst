Top placement: partition ports and long wires
=============================================

The first placement of ``skb_top`` with the slices as abstracts missed by 232.7 ps.
Every worst path started at a slice's north pins and ended in the DMA link:

::

    g_slice[0].u_slice/sp_rd_data[12] (skb_slice)      201.4 ps
    load_slew11132/Y (BUFx12f_ASAP7_75t_R)             703.0 ps
    remap11624/Y (AOI221xp5_ASAP7_75t_L)              1043.5 ps
    u_dma_link.dma_tx_data[12]$_DFFE_PP_/D            1104.0 ps   slack -232.7

The cause was twofold.
The 4:1 select of the four slices' spill lines sat between the slice pins and the first top register, against the rule that a partition port lands in a register, and the wire from slice 0 crosses slice 1, where no buffer may stand.

Fix in the RTL.
Each slice's ``sp_rd_data`` now lands in its own 256 flops in the DMA link, behind a clock gate that opens only while that slice has spill reads outstanding, and the select follows those flops.
``wclose_*``, ``rfree_*``, ``sp_rd_valid``, ``rx_done``, ``enc_space`` and ``dec_space`` land in flops with nothing but buffers before them as well.
A walk over every slice pin of the placed netlist found 0 offending pins in 3,412, against hundreds before.
The residency logic was also restructured for depth (pairwise maximum trees in the eviction search and prefetch scheduler, parallel state lookups at the table port), with identical cycle counts in every bench run.

======================================  ========  ========
worst setup slack at placement (ps)     before    after
======================================  ========  ========
slice pin, logic, ``dma_tx_data``       -213.1    gone
logic inside the top                    -27.1     +63.5
slice pins to top flops, wire only      -115.0    -118.0
======================================  ========  ========

The paths through logic now meet timing.
What remains is wire only: repeaters on the slice north-pin nets land wherever free sites are and zig-zag through the spine, and the pass-through port buffers were placed up to 117 um from their pins by one version of the flow.
Both are floorplan matters (planned repeater sites along the routes, port buffers fenced to their columns) and were not fixed in this run.
The landing flops cost 1,169 flops and 7.4% of the top's cell area.
These figures come from placement with ideal clocks and estimated wires, with the slice represented by its placed abstract, so they are estimates.
