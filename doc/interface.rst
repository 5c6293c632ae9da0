Interface
=========

The skip buffer (``skb_top``) has one core clock ``clk`` and one register clock ``reg_clk``, which are asynchronous to each other.
Every port below belongs to ``clk`` unless the table says otherwise.
Inputs are sampled and outputs change on the rising edge.
A transfer on a valid/ready interface happens in each cycle in which both are high.
A source holds an offered beat, with its data, tag and last, until it is taken.

Top-level ports
---------------

South edge, in the NPU's bit order (bit 0 at the west end of each bus).
The three 512-bit buses are interleaved in 128-bit groups, so that group k of each bus lies below slice k.

===================  =====  ======  ==========================================================
port                 dir    width   meaning
===================  =====  ======  ==========================================================
``enc_valid``        in     1       encoder beat offered
``enc_ready``        out    1       block takes the beat
``enc_data``         in     512     64 INT8 channels, channel c in bits [8c+7:8c]
``enc_tag``          in     5       tensor tag (0 to 31)
``enc_last``         in     1       last beat of the tensor
``dec_valid``        in     1       decoder beat offered
``dec_ready``        out    1       block takes the beat
``dec_data``         in     512     64 signed INT8 decoder activations
``dec_tag``          in     5       tag of the skip tensor to add
``dec_last``         in     1       last beat of the tensor
``sum_valid``        out    1       sum beat offered
``sum_ready``        in     1       NPU takes the sum beat
``sum_data``         out    512     64 signed INT8 sums
``sum_last``         out    1       last beat of the tensor
===================  =====  ======  ==========================================================

North edge.

=====================  =====  ======  ========  ==============================================
port                   dir    width   clock     meaning
=====================  =====  ======  ========  ==============================================
``clk``                in     1                 core clock, 943 ps
``rst_n``              in     1       async     reset of the ``clk`` domain, active low
``reg_clk``            in     1                 register clock, 5 ns
``reg_rst_n``          in     1       async     reset of the ``reg_clk`` domain, active low
``scan_en``            in     1       static    scan shift enable
``scan_in``            in     N       scan      one input per chain
``scan_out``           out    N       scan      one output per chain
``dma_link_up``        out    1       clk       the link may carry flits
``dma_tx_valid``       out    1       clk       outbound flit
``dma_tx_kind``        out    2       clk       flit kind, see below
``dma_tx_tag``         out    5       clk       tensor tag
``dma_tx_slice``       out    2       clk       slice number
``dma_tx_line``        out    14      clk       line number within the slice's part of the tensor
``dma_tx_data``        out    256     clk       line or header
``dma_tx_credit``      in     1       clk       one credit returned by the DMA
``dma_rx_valid``       in     1       clk       inbound flit
``dma_rx_kind``        in     2       clk       flit kind
``dma_rx_tag``         in     5       clk       tensor tag
``dma_rx_slice``       in     2       clk       slice number
``dma_rx_line``        in     14      clk       line number
``dma_rx_data``        in     256     clk       line or header
``dma_rx_credit``      out    1       clk       one credit returned to the DMA
``reg_req``            in     1       reg_clk   request, held until ``reg_ack`` rises
``reg_we``             in     1       reg_clk   write when high
``reg_addr``           in     12      reg_clk   byte address, bits [1:0] ignored
``reg_wdata``          in     32      reg_clk   write data
``reg_ack``            out    1       reg_clk   acknowledge
``reg_rdata``          out    32      reg_clk   read data, valid while ``reg_ack`` is high
=====================  =====  ======  ========  ==============================================

West and east edges.

==================  =====  =====  ====================================================
port                dir    width  meaning
==================  =====  =====  ====================================================
``wb_in_data``      in     512    weight broadcast, west edge
``wb_in_side``      in     16     sideband, west edge
``wb_out_data``     out    512    ``wb_in_data`` two cycles earlier, east edge
``wb_out_side``     out    16     ``wb_in_side`` two cycles earlier, east edge
==================  =====  =====  ====================================================

Encoder stream
--------------

A tensor is a run of beats with one tag, ended by a beat with ``enc_last`` high.
``enc_tag`` must stay the same over a tensor's beats, and a tensor has 1 to 16,383 beats.
The first beat of a tensor is taken only when its tag is free (state ``FREE``).
A first beat on a tag that is still in use waits, with ``enc_ready`` low, until the decoder has read that tag.
Only one tensor is written at a time.

``enc_ready`` is a register.
When it is high the block takes the beat offered in that cycle.
It is low during ``rst_n`` and while any slice's ingress FIFO lacks room, and while the store is making room by a spill.
The four slices behave alike, so a stall caused by any one of them gives the same ``enc_ready`` sequence.
When the writer waits for the segment that a head spill frees, ``enc_ready`` rises again exactly 10 cycles after the ``SPILL_LINE`` flit that carries the last line of that segment, provided that the DMA returns each credit in the cycle in which it takes the flit.
The block misses this while a decoder read runs: where an unpacker read of the same bank holds off the slice's first write into the new segment, ``enc_ready`` rises 11 cycles after that flit.

Decoder and sum streams
-----------------------

The decoder sends the same number of beats as the encoder did for the tag, ending with ``dec_last``.
Beat i of the decoder stream is added to beat i of the stored tensor.
For each channel c the sum is ``sat8(dec[c] + rshift(skip[c] * scale, shift))``, defined in the specification.
``sum_last`` is high on the sum of the beat that carried ``dec_last``.
The sums leave in the order of the decoder beats.

``dec_ready`` is a register.
The first decoder beat of a tensor waits until the read of the previous tensor has ended, and while its tag is ``WRITING``, ``SPILLING``, ``REFETCHING`` (a prefetch) or ``READING``, or ``SPILLED`` while another tag's refetch is running.
``dec_ready`` is also low while any slice's decoder FIFO lacks room.
A first beat for a ``SPILLED`` tag starts its refetch, and the sums follow as the lines arrive.
If the tag is free, the beats are taken, their sums use a skip value of 0, and ``ERR.free_tag`` is set.
``ERR.beats`` is not set then, and the tag stays ``FREE``.
If the decoder's beat count differs from the stored one, ``ERR.beats`` is set.
Extra beats then use a skip value of 0, and a tensor that ends early is freed at its ``dec_last``.

``sum_valid`` is high only when all four slices hold a sum for the same beat.
``sum_ready`` may be low at any time.
A sum stays on ``sum_data`` until it is taken.

DMA link
--------

The link carries 256-bit flits in both directions, each with a kind, a tag, a slice and a line number.
Each direction has credit flow control.
A sender may send one flit for each credit that it holds.
The receiver returns one credit, as a one-cycle pulse on its credit output, for each buffer entry that it frees.

Outbound flits (``dma_tx_*``):

======  ==============  ================================================================
kind    name            meaning
======  ==============  ================================================================
0       ``SPILL_LINE``  line ``line`` of slice ``slice`` of tensor ``tag``, in ``data``
1       ``SPILL_END``   all lines of ``tag`` have been sent; ``data`` holds the header
2       ``FETCH_HDR``   read the header of ``tag``
3       ``FETCH_LINE``  read line ``line`` of slice ``slice`` of tensor ``tag``
======  ==============  ================================================================

Inbound flits (``dma_rx_*``):

======  ===============  ================================================================
kind    name             meaning
======  ===============  ================================================================
0       ``LINE_DATA``    the line requested by ``FETCH_LINE``, with its tag, slice and line
1       ``HDR_DATA``     the header stored by ``SPILL_END`` for ``tag``
2       ``WRITE_DONE``   every line and the header of ``tag`` are in memory
3       (reserved)       dropped, ``ERR.dma`` set
======  ===============  ================================================================

The slice and line of ``HDR_DATA`` and ``WRITE_DONE``, and the data of ``WRITE_DONE``, are ignored.

The header holds the line count of each slice: bits [14k+13:14k] for slice k, k = 0 to 3.
Other bits are zero.

Rules for the DMA:

- It stores each ``SPILL_LINE`` at (tag, slice, line) and the header at (tag).
  A later spill of the same tag overwrites them.
- It sends ``WRITE_DONE`` for a tag only after every ``SPILL_LINE`` and the ``SPILL_END`` of that tag are in its memory, so that a later read returns them.
- It answers ``FETCH_HDR`` and ``FETCH_LINE`` in the order in which they arrived.
- It grants at most 255 credits.
- While ``dma_link_up`` is low it sends nothing, clears both credit counters, and discards every request that it has taken, including data that returns from memory after the link is up again.

Rules for the block:

- Both credit counters start at zero.
  One cycle after ``dma_link_up`` rises, the block grants its receive depth of 8 entries by eight ``dma_rx_credit`` pulses, one a cycle.
- The block sends ``FETCH_LINE`` only once a line in the store is reserved for the data, so an inbound ``LINE_DATA`` never waits for room.
- An inbound ``LINE_DATA`` that matches no outstanding ``FETCH_LINE`` is dropped, its credit is returned, and ``ERR.dma`` is set.
- A tensor stays ``SPILLING`` until its ``WRITE_DONE`` arrives, and no refetch of it starts before then.
- ``dma_link_up`` is low while ``rst_n`` is asserted and for the two cycles after the synchronized reset is released.
- A tensor's ``SPILL_END`` follows all of its ``SPILL_LINE`` flits, and ``FETCH_HDR`` and ``FETCH_LINE`` flits keep their order.
  A ``SPILL_LINE`` of one tensor may overtake a waiting flit of another tensor.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain.
The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
The block performs the access in the ``clk`` domain and raises ``reg_ack``.
For a read, ``reg_rdata`` is stable from the cycle before ``reg_ack`` rises until ``reg_req`` falls.
The host then lowers ``reg_req``, and the block lowers ``reg_ack``.
A new request may start once ``reg_ack`` is low.
Accesses to unmapped addresses are acknowledged, read as zero and ignore writes.

==============  =======  ======  ==================================================================
address         name     access  fields
==============  =======  ======  ==================================================================
0x000           ID       RO      32'h534B_4201
0x004           LAYER    RW      [7:0] current layer, [15:8] prefetch distance; reset 0
0x008           STATUS   RO      [0] link up, [1] spill active (a victim, a head segment or the rest of a head-spilled tensor is being spilled), [2] refetch active, [3] writing, [4] reading
0x00C           ERR      RW1C    [0] free_tag, [1] beats, [2] dma; reset 0
0x010           FREE     RO      [8k+6:8k] free segments of slice k (0 to 64)
0x014           PARAM    RO      [4:0] ``LANES`` of the slices (8 or 16)
0x100 + 4t      TCFG t   RW      [7:0] producer layer, [15:8] consumer layer, [23:16] scale, [27:24] shift; reset 0
0x200 + 4t      TSTAT t  RO      [2:0] state, [29:16] beat count, 0 while ``FREE`` or ``WRITING``
==============  =======  ======  ==================================================================

Bits outside the listed fields read as zero, and writes to them are ignored.

The consumer layer of a tag is taken from ``TCFG`` when the encoder's first beat of the tensor is taken, and its scale and shift when the decoder's first beat is.
A later write changes only the next use.
A prefetch is due for a ``SPILLED`` tag when (consumer layer - ``LAYER`` current layer) mod 256 is at most the prefetch distance.
The block departs from this rule: its search takes only consumer layers at or above the current layer, so a tag whose window wraps past layer 255 is not prefetched, and its decoder read waits for a demand refetch.

State codes in ``TSTAT``: 0 ``FREE``, 1 ``WRITING``, 2 ``RESIDENT``, 3 ``SPILLING``, 4 ``SPILLED``, 5 ``REFETCHING``, 6 ``READING``.

Resets
------

``rst_n`` alone resets the whole ``clk`` domain, including every register of the map, the lifetime table and the link.
Because ``rst_n`` passes a two-stage synchronizer, its effects start within three ``clk`` cycles of its falling edge and end within three cycles of its rising edge.
From then on, while it is asserted, ``enc_ready``, ``dec_ready``, ``sum_valid``, ``dma_tx_valid``, ``dma_link_up`` and ``dma_rx_credit`` are low, and a register request stays unacknowledged.
A request pending when it ends is then performed.
Every tensor is ``FREE`` afterwards; data spilled to the DMA before the reset is not used again.

``reg_rst_n`` alone resets the ``reg_clk`` domain: the acknowledge and ready synchronizers and the read data holding register.
It passes a two-stage synchronizer too, so its effects start within three ``reg_clk`` cycles of its falling edge and end within three of its rising edge.
From then on, while it is asserted, ``reg_ack`` is low.
The register contents in the ``clk`` domain are kept.
An access in flight when it is asserted may or may not take effect; the host must repeat it.
The first request after ``reg_rst_n`` ends is served normally.

``rst_n`` must stay low across at least four rising edges of ``clk``, and ``reg_rst_n`` across at least four rising edges of ``reg_clk``.

Weight broadcast
----------------

``wb_out_data`` and ``wb_out_side`` equal ``wb_in_data`` and ``wb_in_side`` of exactly two cycles earlier, in every cycle, and are not reset.
They are in the scan chains.

Scan
----

In shift mode ``scan_en`` is high and every chain shifts one bit a cycle of its clock, from ``scan_in[i]`` to ``scan_out[i]``.
Chains of the ``clk`` domain and of the ``reg_clk`` domain are separate.
The flops of ASAP7's scan cell have only an inverted output, so a chain may invert its data; the chain list gives each chain's length and polarity.

Requests that meet
------------------

Every change of a tensor's state passes one table port, one change a cycle, and the port reads the state again in the cycle it writes it.
When two requests for one tag meet in a cycle, the port serves them in this order: decoder first beat, decoder end, ``WRITE_DONE``, encoder first beat, encoder end, eviction claim, prefetch start, refetch end.
The table gives the outcome of each case that a port can show.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - decoder first beat and eviction claim of the same ``RESIDENT`` tag, same cycle
     - The decoder wins and the tag becomes ``READING``. The claim finds it no longer ``RESIDENT``, nothing is spilled, and the search starts over.
   * - decoder first beat for a tag that is ``SPILLING``
     - The beat waits. ``WRITE_DONE`` makes the tag ``SPILLED``, and the decoder then starts a demand refetch, no earlier than the next cycle.
   * - decoder first beat for a tag under prefetch (``REFETCHING``)
     - The beat waits until the prefetch ends. The tag is then read as ``RESIDENT``, or, if the prefetch gave up, refetched on demand.
   * - decoder waiting for a ``SPILLED`` tag, and a prefetch due for another tag
     - No prefetch starts while the decoder waits for a ``SPILLED`` tag. The demand refetch goes first.
   * - refetch of a tag and eviction of the same tag
     - They cannot overlap. A claim takes only a ``RESIDENT`` tag, and a refetch starts only from ``SPILLED``. A tag that is being read is never a victim.
   * - demand refetch short of segments
     - It may claim any ``RESIDENT`` tag. A prefetch never evicts.
   * - decoder end and encoder first beat of the same tag, same cycle
     - The decoder end frees the tag, and the encoder's beat is taken in a later cycle.
   * - encoder first beat on a tag that is not ``FREE``
     - The beat waits with ``enc_ready`` low until the tag is ``FREE``.
   * - ``TCFG t`` write and a running tensor ``t``
     - A write completed (``reg_ack`` high) before the first beat of a use is offered is used for it, and one started after that beat has been taken only for the next use. In between, the order is free.
   * - ``LAYER`` write and the prefetch search
     - The next search uses the new value. A prefetch already started is not stopped.
   * - ``ERR`` write of a 1 and a new error of the same bit, same cycle
     - The bit stays set.
   * - register access while ``rst_n`` is in effect
     - It waits unacknowledged and is performed once the reset has ended. A write reaches the registers after their reset. An access whose ``reg_ack`` rises within three ``clk`` cycles plus three ``reg_clk`` cycles of the falling ``rst_n`` may have been performed before the reset took effect, so such a write can be cleared by it.
   * - ``rst_n`` taking effect after ``reg_ack`` has risen and before ``reg_req`` falls
     - ``reg_ack`` falls early. If ``reg_req`` is still high when the reset ends, the access is performed again and acknowledged again.
   * - register access in flight when ``reg_rst_n`` is asserted
     - The access may or may not take effect, and the host must repeat it. The next request is taken once the old acknowledge has fallen in the ``reg_clk`` domain.
   * - ``rst_n`` in mid-transfer on the DMA link
     - The block forgets every outstanding spill and fetch, and every tag becomes ``FREE``. While ``dma_link_up`` is low no flit is sent and inbound flits are ignored without a credit. After link-up, a ``LINE_DATA``, ``HDR_DATA`` or ``WRITE_DONE`` that matches no request of the block is dropped, its credit returned and ``ERR.dma`` set.
   * - inbound flit without a credit
     - It finds no room and is dropped without a credit, and ``ERR.dma`` is set.
   * - inbound flit of the reserved kind 3
     - It is dropped, its credit returned and ``ERR.dma`` set.

Slice ports
-----------

``skb_slice`` is the hardened partition, placed four times.
Every port is driven by a register on one side and lands in a register on the other, with buffers only between, except ``sum_pop`` and ``sum_valid``.
Its parameter ``LANES`` (8 or 16) sets the number of requantizing lanes.

=====================  =====  =====  =================================================================
port                   dir    width  meaning
=====================  =====  =====  =================================================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronous reset from the top's synchronizer, active low
``scan_en``            in     1      scan shift enable
``scan_in``            in     S      scan chain inputs
``scan_out``           out    S      scan chain outputs
``enc_valid``          in     1      encoder group (south)
``enc_data``           in     128    16 bytes, byte j in bits [8j+7:8j]
``enc_last``           in     1      last group of the tensor
``enc_space``          out    1      ingress FIFO has room for the whole loop (see specification)
``dec_valid``          in     1      decoder group (south)
``dec_data``           in     128    16 signed bytes
``dec_last``           in     1      last group of the tensor
``dec_scale``          in     8      scale of the tensor, with each group
``dec_shift``          in     4      shift of the tensor, with each group
``dec_zero``           in     1      use 0 as skip for this group (free tag, extra beat)
``dec_space``          out    1      decoder FIFO has room for the whole loop
``sum_valid``          out    1      the egress buffer holds a sum (south)
``sum_data``           out    128    16 signed sums
``sum_last``           out    1      the sum of the tensor's last group
``sum_pop``            in     1      all four slices' sums are taken in this cycle
``wseg_valid``         in     1      a segment granted for writing (north)
``wseg_id``            in     6      its number
``wclose_valid``       out    1      the slice has closed a write segment
``wclose_id``          out    6      its number
``wclose_lines``       out    4      lines used, 1 to 8
``wclose_end``         out    1      it is the tensor's last segment
``rseg_valid``         in     1      a segment to read, in chain order
``rseg_id``            in     6      its number
``rseg_last_line``     in     3      index of the last line to read in it, 0 to 7
``rseg_end``           in     1      last segment of the tensor
``rfree_valid``        out    1      the slice has read a segment to its end, or dropped it
``rfree_id``           out    6      its number
``sp_req_valid``       in     1      read one line for the spill
``sp_req_line``        in     9      line address {segment, line in segment}
``sp_rd_valid``        out    1      spill line data
``sp_rd_data``         out    256    the line
``rx_valid``           in     1      write one refetched line
``rx_line``            in     9      line address
``rx_data``            in     256    the line
``rx_done``            out    1      a refetched line has been written
=====================  =====  =====  =================================================================

Rules between the top and a slice:

- The top keeps at most two write grants and two read segments outstanding in each slice, at most four spill reads and at most four refetch writes.
- A slice uses write grants in the order given, one segment for each 8 lines, and starts each tensor in a new segment.
- ``sp_rd_valid`` answers the spill reads in order.
  ``rx_done`` answers the refetch writes in order.
- ``rfree_valid`` frees each read segment once, in chain order, including those dropped when a tensor ends early.
