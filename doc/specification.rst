Specification
=============

The skip buffer holds the encoder's skip tensors of one NPU core until the matching decoder layer adds them back.
It is built as four identical compression slices (``skb_slice``) under a shared top (``skb_top``), in ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C), with the yield-approved cell list.
The ports and registers are specified in ``interface.rst``.
This page specifies the function, the residency rules, the pipeline, the clocking and the floorplan.

Data flow
---------

An encoder beat carries 64 INT8 channels.
Slice k takes channels 16k to 16k+15, which is ``enc_data[128k+127:128k]``.
We call these 16 bytes a group, and byte j of the group is channel 16k+j.
Each slice compresses its groups, packs them into 256-bit lines and writes the lines into its two SRAM banks.
When the decoder names the tensor, each slice reads the lines back, expands the groups, and adds them to its 16 decoder channels.
The four slices together give one 64-byte sum a cycle.

Compression format
------------------

A group of bytes ``b[0..15]`` becomes a 16-bit zero mask followed by its nonzero bytes.

- Mask bit j is 1 when ``b[j]`` is not zero.
- The mask is stored low byte first (``mask[7:0]``, then ``mask[15:8]``).
- The nonzero bytes follow in ascending channel order.
- A compressed group is therefore 2 + popcount(mask) bytes long, 2 to 18.

Packing
-------

Each slice packs the compressed groups of a tensor back to back into one byte stream.
Byte i of the stream is byte ``i mod 32`` of line ``i / 32``, and byte m of a line is bits [8m+7:8m].
A group may straddle two lines.
The unused bytes at the end of a tensor's last line are zero.
Every tensor starts at byte 0 of a new line, in a new segment.

A slice holds 512 lines in two banks.
A segment is 8 lines, so a slice has 64 segments.
Line l (0 to 7) of segment s is held in bank ``l mod 2`` at word ``{s, l[2:1]}`` (8 bits).
A bank is four ``fakeram_256x64`` macros side by side, and macro m holds bytes 8m to 8m+7 of the line.
Consecutive lines therefore alternate between the banks.

Line n of a slice's part of a tensor lies in segment ``n / 8`` of the tensor's chain in that slice, at line ``n mod 8``.
The top keeps the chain of each slice in the segment table, and the descriptor table keeps the four head segments.

Expansion
---------

Expansion reverses compression.
At a running byte offset in the stream, the unpacker reads the two mask bytes and the popcount(mask) bytes after them.
Output byte j is the next nonzero byte in order where mask bit j is 1, and zero where it is 0.
The offset then advances by 2 + popcount(mask).

Requantization
--------------

For each channel, with skip ``s`` and decoder activation ``d`` as signed INT8, and the tensor's ``scale`` (unsigned, 0 to 255) and ``shift`` (0 to 15):

- ``p = s * scale``, a signed 17-bit product.
- ``r = p`` when shift is 0, and ``r = (p + 2^(shift-1)) >>> shift`` otherwise (arithmetic shift, halves rounded towards plus infinity).
- The sum is ``d + r`` clamped to -128 to 127.

With ``LANES`` = 16 a slice takes one group a cycle.
With ``LANES`` = 8 it takes two cycles a group, and the block gives one sum every two cycles.

``LANES`` is chosen when the design is built, by the define ``SKB_LANES``, and is 8 without it.
The block as released sets no define and has 8 lanes.
The first synthesis of the slice gave 32,356 cells with 16 lanes and 29,089 with 8 (runs table, trial synthesis), and 8 comes nearer the estimate of 26,000 cells a slice.
The unpacker then leaves one empty pipeline step after each group.
The full-rate derivative builds the same RTL with ``SKB_LANES=16`` as the levels ``skb_slice_x16`` and ``skb_top_x16``, and gives one sum every cycle.

Residency
---------

Each of the 32 tags has an entry in the lifetime table, with its state, its producer and consumer layers, its scale and its shift.
The states are ``FREE``, ``WRITING``, ``RESIDENT``, ``SPILLING``, ``SPILLED``, ``REFETCHING`` and ``READING``.
The consumer layer that eviction and prefetch use is taken from ``TCFG`` when the tensor's first encoder beat is taken, so a later write of ``TCFG`` changes the next use only.

Writing.
The first encoder beat of a free tag makes it ``WRITING``, and only one tensor is written at a time.
For each slice, the top grants free segments of that slice to the writer in advance, and the slice reports each closed segment with its line count.
The top writes the segment's entry with the link to the next granted segment, and keeps the head of each slice's chain.
Every segment of a tensor but its last in a slice holds 8 lines.
The tag becomes ``RESIDENT`` once ``enc_last`` has been taken and every slice has closed its last segment.
The beat count and the four heads are written to the descriptor before the state changes.

Reading.
The first decoder beat of a ``RESIDENT`` tag makes it ``READING``.
A first beat for a tag that is being prefetched waits until the prefetch has ended.
The top walks each slice's chain and hands the segments to the slice in order.
It reads one segment table entry a cycle, each for a slice with no read in flight, and a slice that holds no segment goes before one that holds one.
A slice frees each segment once it has read it.
The tag becomes ``FREE`` once its last segment has been handed to every slice, its refetch has ended and the decoder's last beat has been taken.
A decoder that ends early still gets every segment handed, and the slices drop them.

Tensor change.
At 16 lanes a slice takes one group a cycle, so every cycle that the decoder port waits at a tensor change is a lost sum.
The top therefore prepares the next tensor while the current one drains.
Once the reader has handed every segment of its tensor (for a refetched tensor, each slice's last segment), or while it holds no tensor, it looks ahead.
A search over the lifetime table, built like the prefetch search, names the ``RESIDENT`` tag with the smallest consumer layer at or above the reference layer, with ties to the lowest tag.
The reference is the consumer layer of the tag that the reader started last, and 0 after ``rst_n``.
The look-ahead starts only when the named tag is ``RESIDENT`` in that cycle.
The reader then reads the tag's descriptor and the head entry of each slice into a look-ahead context, at the reader's priority, which is the lowest at both tables.
Nothing is handed to the slices and no state changes.
A tag becomes ``RESIDENT`` only after its descriptor and entries have been written, by the writer or by a refetch, so the context holds what the tag holds.

The context is dropped when the tag's state changes at the table port, when the reader starts another tensor, and when the search names another tag or none.
There is no look-ahead while the writer or a demand refetch needs a victim, so the victim is never held back.
A claim of the look-ahead tag waits while the context is complete, which lasts at most one cycle once a victim is needed, and so the tag cannot be claimed in the cycle in which the decoder takes it.
There is also no look-ahead while an older tensor waits for its last beat, so at most two tags are ``READING``.

When a first decoder beat is offered with the look-ahead tag and the context is complete, the open is decided at the pins in that cycle.
``dec_ready`` rises in the next cycle if every slice's decoder FIFO has room, so the change costs one cycle at the port.
Scale and shift are those of the tag's ``TCFG`` in the cycle in which the beat is offered.
At the same edge each slice with room for a segment gets its head segment, and in the next cycle the tag becomes ``READING`` at the table port, which gives this write the highest priority.
A slice without room gets its head later from the chain walk.
The tensor before it stays ``READING`` until its last beat has been taken, with every segment handed.
The decoder's tensors end in order, so the next closing is counted to the older tensor.

Any other first beat takes the lookup path.
The port reads the tag's state two cycles after the beat is offered, the reader then reads the descriptor and the heads one a cycle, and ``dec_ready`` rises seven cycles after the beat was offered.
A ``FREE`` tag is answered from the port alone, and ``dec_ready`` rises four cycles after the beat was offered.
A ``SPILLED`` tag starts its demand refetch.
The look-ahead needs about eight cycles after the reader has handed a tensor's last segments, so shorter tensors, tags read out of consumer-layer order and tags of one layer read in another order than their numbers take the lookup path.
``rst_n`` clears the context, the search and both places for ``READING`` tags.

Eviction.
When the writer is down to its last grant in a slice that has no free segment, or a demand refetch needs a segment there, the eviction search picks the victim: the ``RESIDENT`` tag with the largest consumer layer (ties to the lowest tag).
The search is pipelined over two stages and sees the table as it was two cycles earlier.
Every change of a tag's state goes through one table port, one change a cycle, and the port reads the entry's state again before it writes it.
The claim of the search's result therefore checks again that the victim is still ``RESIDENT``.
A decoder lookup has the highest priority at the port, so a lookup of the victim in the claim's cycle wins, and the claim finds the tag ``READING`` one cycle later.
After a claim, made or failed, the search starts over.
A claimed victim becomes ``SPILLING``.
Its lines are read from the four slices in turn, each slice in chain order, and sent as ``SPILL_LINE`` flits, and each segment is freed once its last line has been read.
Then ``SPILL_END`` carries the four line counts in its header, and the tag becomes ``SPILLED`` when the DMA's ``WRITE_DONE`` arrives.
The descriptor keeps only the beat count, so the header is the only record of each slice's line count.

Tensors larger than the store.
When the writer finds no victim and a slice has no grant left, the tensor being written is spilled from its head, one oldest closed segment of that slice at a time, while writing goes on.
A tensor that fits the store exactly is therefore never spilled.
The next head is the link in the spilled segment's entry, which the spill reads once the writer has stored it.
Only when the spilled segment is the slice's only closed one is the link not read, because the next segment that the slice closes becomes the head.
The freed segment goes back to the writer, so writing resumes in that slice a fixed number of cycles after the segment's last ``SPILL_LINE`` (10 cycles, as the interface gives it under ``enc_ready``).
At its ``enc_last`` the rest of it is spilled as well, so it ends ``SPILLED`` as a whole and its line 0 is always in the DMA's memory when its decoder layer starts.
Its tag stays ``WRITING`` until every slice has closed its last segment, and is then ``SPILLING`` until its ``WRITE_DONE``.
Its refetch then streams during its decoder layer into segments that the decoder frees.
The throughput goal applies only while a tensor is on chip.

Refetching.
A refetch first sends ``FETCH_HDR`` and learns each slice's line count from ``HDR_DATA``.
It reserves a line in a granted segment before each ``FETCH_LINE``, so inbound data always has room.
A segment is linked into the chain and, if the tag is being read, handed to the slice once all its lines have been written.
A demand refetch starts when the decoder asks for a ``SPILLED`` tag.
It may evict any ``RESIDENT`` tag, the search's victim, and otherwise waits for segments that the decoder or a spill frees.
With no free segment and no ``RESIDENT`` tag, for example while a tensor larger than the store is written, its only segments come from the writer's head spills.
It then waits while the encoder pauses, and an encoder that waits for the decoder's sums waits for ever.
A prefetch starts when no refetch is running, for the ``SPILLED`` tag with the smallest consumer layer within the prefetch distance of the current layer (``LAYER`` register).
A prefetch never evicts and never waits.
After ``HDR_DATA`` it goes on only if every slice has the free segments for its whole part, plus two for the writer while a tensor is being written.
It then reserves them at once.
Otherwise the tag stays ``SPILLED``, and no prefetch of any tag starts until a slice's read or a spill frees a segment.
So a demand refetch never waits behind a prefetch for longer than the prefetch's own transfer.

Priorities for free segments, highest first: a demand refetch, the writer, a prefetch.
A demand refetch that waits for a segment in a slice holds one free segment back from the writer there.
The writer is short of segments only when no free segment is left beyond that one and those that a prefetch has reserved, so no victim is claimed while a slice has free segments for both.
A grant that a slice holds past the end of its tensor holds no data, so the ``FREE`` register counts it as free.
Segments that a running prefetch has reserved also count as free in ``FREE`` until it takes each one.
The prefetch counts the free segments without the grants that the writer holds, including those that ``FREE`` counts as free.

Messages.
An inbound ``LINE_DATA`` is taken only when its tag, slice and line equal those of the oldest outstanding ``FETCH_LINE``.
Any other ``LINE_DATA``, and a ``HDR_DATA`` or ``WRITE_DONE`` that no refetch or spill waits for, is dropped with its credit returned and ``ERR.dma`` set.

Reset.
``rst_n`` frees every tag.
Data spilled to the DMA before it is not used again, because the DMA discards every request taken before the link went down.
The block cannot tell a line returned late from before the reset from a new one with the same tag, slice and line, so the DMA's discard rule is needed and the block's own check only drops lines that match nothing.

Decisions from the protocol model.
We checked the residency rules in two Murphi models before the RTL, as described below, and changed two rules and added one.

- A demand refetch may evict any ``RESIDENT`` tag.
  With the earlier rule, which allowed only a later consumer layer, the model deadlocked: the decoder waited for a spilled tag of layer 1 while a tag of layer 0, written after the decoder had asked, filled the store.
  Design review R3's loop cannot come back, because a prefetch never evicts and the tag that a demand refetch serves is ``READING``, so it is never a victim.
- A prefetch leaves two free segments a slice to the writer while a tensor is being written.
  Without them, the writer evicted a prefetched tag and the next prefetch brought it back into the segments the writer needed, again and again.
- A tag becomes ``RESIDENT`` only when every slice has closed its last segment, so a victim's chain is always complete.
  This one was decided for the RTL and is not a finding of the model.

The tensor change rules were put into the pipeline model after the first RTL draft of the look-ahead had been written, and the model was then aligned with the RTL.
It found one fault in that draft and holds the other rules below, each of which fails the model when it is removed.

- A tensor of a ``FREE`` tag sends no closing.
  The first draft counted it, and the model found this case: a tensor of a ``FREE`` tag is read, and the next tensor, read back to back, is opened fast in the cycle after that last beat.
  The closing reaches the port two cycles after the last beat, a cycle after the fast open, and with no older ``READING`` tag it was counted to the new tensor, which would have been freed before its own last beat.
  The decoder now gates the closing with the tensor's zero flag.
- A claim of the look-ahead tag waits while the context is complete.
  Without the wait, the claim took the tag in the cycle in which its fast open was decided, and the reader held a ``SPILLING`` tag.
- There is no look-ahead while a victim is needed, and a context that exists then is dropped, so the claim waits at most one cycle.
  Without this, a claim met the start of a look-ahead of its own victim.
  A look-ahead start therefore never meets a state write of its tag, which the RTL relies on, because it compares the port's tag with the context's only from the next cycle.
- A look-ahead starts only for a tag that is ``RESIDENT`` in that cycle.
  The search sees the table three cycles late, and without the check the context was taken for a tag that had just been claimed.
- No third tag is ever ``READING``.
  There is no look-ahead while an older tensor waits for its last beat, and a lookup open, of a ``FREE`` tag too, waits while the older place is taken.
  Without either rule, a new tensor started while two were held.
- A closing goes to the older tensor first, while that tensor has not had one.
  The closing of a tensor can arrive after the next one has been opened fast.
  Counted to the newer tensor, it would have freed that tensor before its last beat.

Protocol model
--------------

The models are in ``model/murphi`` and ``make model`` runs them with Rumur, outside CI.
``make model-rules`` clears each rule in turn and expects its model to fail.

The message model (``residency_link.m``) holds the block and the DMA.
The block has the lifetime table, the store, the writer, one spill engine, one refetch engine with its queue of outstanding ``FETCH_LINE`` and the decoder's reader.
The DMA has its input buffer, separate write and read queues (a read may pass a queued write), its memory and headers, and credits both ways.
``rst_n`` may come at any time, and the DMA may keep one line from before it and return it ahead of its new answers.
A flit that a state does not expect fails an assertion.
The pipeline model (``residency_pipeline.m``) clocks the lifetime table, the two-stage eviction search, the prefetch scheduler and the table port with its priorities, cycle by cycle.
It also holds the tensor change: the three-stage look-ahead search with its reference layer, the look-ahead context, the fast open decided at the pins with its port write a cycle later, the reader's two places for ``READING`` tags, and the decoder's closing, which reaches the port two cycles after the last beat.
A victim is needed while the writer is short of a segment or a demand refetch has no room.

They check:

- ownership: a slot holds a line of a live tag, no line is held twice, and the spill, refetch and read engines never own one tag together,
- data: every line read carries the tag, line and generation that the encoder wrote, and no line or header is read from the DMA before it was written,
- order and credits: no flit is sent without a credit or while the link is down, and the receive credits add up,
- tensor change: a fast open finds its tag ``RESIDENT`` and untouched since its look-ahead started, the reader holds every ``READING`` tag and at most two, a closing is counted only to a tensor whose last beat has been taken, and a claim waits for the look-ahead tag for one cycle at most,
- progress: from every state, a state with every tag read and freed can be reached, and in the pipeline model every decoder first beat is opened and every writer short of a segment is served.

=================  ====  ======  ========  =====  =======  ==========  =======
run                tags  slices  segments  lines  credits  states      time
=================  ====  ======  ========  =====  =======  ==========  =======
link_one_slice     2     1       2         3      1 and 1  1,125,054   39 s
link_two_slices    2     2       1         2      1 and 1  3,280,960   154 s
pipeline           3                                       358,598     183 s
=================  ====  ======  ========  =====  =======  ==========  =======

Segments are a slice's store, lines the most lines of a tensor in one slice, and credits those of the DMA's input buffer and of the block's receive buffer.
Every tag may be written twice, and ``rst_n`` may come once.
Times are with two threads.

The models leave out:

- segments of more than one line, and so the end flag, the fill of the last line and the line addresses,
- the slices' limits on outstanding grants, read segments, spill reads and refetch writes,
- the descriptor and segment table ports,
- the decoder's extra beats and, in the message model, its early end,
- ``TCFG`` writes, because scale and shift are read when a fast open is decided and the consumer layer when the first encoder beat is taken,
- the look-ahead's reads of both tables, which end after any number of cycles, and its wait for them to drain after a drop,
- the slices' room for head segments and the cycle by which the reader's done flag lags,
- the lookup path's latency (a held first beat may be opened in the next cycle, a cycle earlier than in the RTL),
- the prefetch distance (every spilled tag is a candidate) and the pause before a refused prefetch is tried again,
- the window check of the RTL's prefetch scheduler, a third stage ahead of the two that the model has (the look-ahead search has all three),
- credit pulses in flight (a credit returns in the step that frees the entry).

Four rules of the RTL pass the pipeline model when one is removed alone, so ``make model-rules`` does not clear them one by one.
The search's restart after a claim or a prefetch only spares claims that the recheck would refuse.
Each of the three context drops is covered by the other two, because the only state writes of a ``RESIDENT`` tag are a claim, a lookup open and the fast open, and a reader start flushes the look-ahead search, which then names no tag.
With all three drops removed the model fails (``keep_context``), and the RTL keeps all three.

Pipeline
--------

The period is 943 ps.
After 30 ps of setup uncertainty, 5% OCV, the flop's clock-to-output and setup, a stage has about 760 ps of logic at SS.

- Every partition port is driven by a register and lands in a register, with no logic between the pin and the register but buffers.
  The slice's port budgets give 60% of the period to the top's side.
- ``sum_pop`` and ``sum_valid`` are the exception.
  The top drives ``sum_valid`` as the AND of the four slices' ``sum_valid`` outputs, and ``sum_pop`` to every slice as ``sum_ready`` AND ``sum_valid``.
  In each slice only the egress pointer and valid flops see ``sum_pop``, and the data registers load a cycle later.
  ``sum_data`` and ``sum_last`` pass one 2:1 multiplexer selected by the egress read-pointer flop.
  So all four slices take their sums in the same cycle, and no slice drops a sum that another slice has not yet produced.
- ``enc_ready`` and ``dec_ready`` are registers, so the ingress FIFOs keep room for every beat that can arrive before the NPU sees them low.
  The loop from a slice's FIFO level back to the slice's ingress register passes seven registers (the level, the slice's space flag, the top's copy of it, the ready register, the NPU, the top's input register and its spine register), so six groups can land after a level is read.
  Each slice therefore offers space only while its FIFO level, the groups that its space flags of the last six cycles may still bring, and one more fit in its 8 entries.
  The two entries above the six in flight hold the newly allowed group and the head entry at steady flow, so a stall costs exactly one bubble.
- Refetch latency: at most 7 cycles from a slice's line-read request to the expanded 16-byte vector.
  The stages are the request register, the SRAM, the read register beside each bank, the window register, mask select and payload align (with the first level of the counter tree), the counter tree, and the expand select.
- The unpacker's byte offset is a one-cycle recurrence.
  It holds three window lines and, one stage ahead, computes the next offset for every possible current offset of the current and of the next two-line window, so a line advance costs no cycle.
  A further buffer of three lines covers the two-cycle read and the request register, because with two the rate fell to 0.89 of a group a cycle.
- The sum rate is measured by the workload run of the testbench (``test=workload``).
  It reads four ``RESIDENT`` tensors of 256 beats back to back in consumer-layer order, and counts the rate from the first sum to the last.
  Each next tensor is opened from the look-ahead, so the port waits one cycle at each change and the head segments reach the slices at one edge (Residency, Tensor change).
  The run gives 1,024 sums in 2,047 cycles at 8 lanes, which is the full rate of one sum every two cycles, and 1,024 sums in 1,030 cycles at 16 lanes.
- Unpacker reads always win the bank, so read data returns exactly two cycles after the request register.
  Packer writes come next, then refetch writes, then spill reads, which wait for a cycle with no unpacker read.
- The compressor's offset is a 6-bit add of a length counted one stage earlier.
- The requantizing lanes take three stages: partial products and counter tree, final add and rounding shift, saturating add.
- The mask prefix counts in the compressor and the expander are pipelined parallel-counter trees of full and half adders, as in Cappello and Steiglitz, "A VLSI Layout for a Pipelined Dadda Multiplier", Section 3 (the pipelined parallel counter).
- The pass-through registers capture every cycle, with no enable and no reset, so the bus is delayed by exactly two cycles.

Clocks, resets and modes
------------------------

========  ===========  ===================================  ============
clock     port         functional                           scan shift
========  ===========  ===================================  ============
clk       ``clk``      943 ps (1.06 GHz)                    10 ns
reg_clk   ``reg_clk``  5 ns (200 MHz), asynchronous to clk  10 ns
========  ===========  ===================================  ============

The modes are ``func`` and ``shift``, each with its own SDC.
``shift`` holds ``scan_en`` at 1.
Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes.

``rst_n`` and ``reg_rst_n`` each pass a two-stage synchronizer in their own domain and are then used synchronously, because ASAP7's scan flops have no reset pin.
The slice receives the top's synchronized ``rst_n`` through a register.
Every clock gate is a ``clock_gate`` wrapper around an ICG cell, with ``scan_en`` on its test enable, and it is open while its domain's synchronized reset is asserted, so gated flops are reset too.

The register port crosses by the four-phase handshake of ``interface.rst``.
``reg_req`` is synchronized into ``clk`` and the acknowledge back into ``reg_clk``.
Direction, address and write data are captured in ``reg_clk`` registers on the edge that raises the request, and the ``clk`` side loads them only under the synchronized request.
The read data is loaded in the ``clk`` domain one cycle before the acknowledge and taken into ``reg_clk`` only under the synchronized acknowledge.

Cell list
---------

The don't-use list is every cell whose name has the 0.33 drive (``xp33``) and every ``AOI*`` or ``OAI*`` cell with a three-input group (a 3 among its group digits, such as ``AOI31xp67`` or ``OAI322xp33``), in the R, L and SL flavors.
A script builds it from the installed Liberty, and synthesis, placement, clock tree, hold repair and ECO all read that one file.
SLVT cells stay within 28% of the cells at each level.

Size
----

The requirements gave 26,000 cells a slice and 17,000 of the top's own as estimates.
Both levels came out larger, and the tables below give the size of each unit as built.
The synthesized and routed figures are from the clean build of commit c043b8f (runs ``slice-route-8`` and ``top-route-11``), counted by ``make unit-size`` (``scripts/unit_size.py``).
A cell is counted in the unit whose instance path its name begins with.
Cells that the layout flow adds have names of their own and are counted by kind, and taps and row ends are left out.

=======================================  ===========  ======  ======  ======
unit (instance)                          synthesized  flops   routed  flops
=======================================  ===========  ======  ======  ======
``ingress`` (``u_ingress``)              4,586        2,483   4,575   2,483
``compressor`` (``u_compressor``)        1,862        508     1,828   508
``line_packer`` (``u_packer``)           3,530        1,060   3,516   1,060
``bank_control`` (``u_banks``)           1,904        520     1,844   520
``read_sequencer``                       216          68      200     68
``line_unpacker``                        7,384        2,376   7,330   2,376
``expander``                             2,211        645     2,082   645
``requant_lanes``                        4,086        843     3,904   843
``egress``                               415          262     412     262
``slice_control`` (``u_control``)        3,482        1,683   3,456   1,683
slice glue and the 8 SRAMs               35           0       39      0
clock tree                                                    398
hold buffers                                                  1,947
timing and slew repair                                        1,400
logic remapped by repair                                      181
port buffers                                                  1,017
scan enable tree and scan port buffers                        546
total                                    29,711       10,448  34,675  10,448
=======================================  ===========  ======  ======  ======

The four read units stand under ``u_read``.

==============================================  ===========  ======  ======  ======
unit (instance)                                 synthesized  flops   routed  flops
==============================================  ===========  ======  ======  ======
``stream_control``                              4,525        2,188   4,489   2,188
``dma_link``                                    8,245        4,107   8,074   4,107
``passthrough``                                 2,112        1,056   1,970   1,056
``register_port`` and the reset synchronizer    183          183     183     183
``residency_control``, own logic                7,838        489     7,492   489
look-ahead search (``u_ahead_search``)          1,418        86      1,330   86
``lifetime_table`` (``u_lifetime``)             3,261        1,248   3,166   1,248
``descriptor_table`` (``u_descriptor``)         59           0       66      0
``segment_table`` (``u_segment``)               1,881        284     1,821   284
``eviction_search`` (``u_eviction``)            1,085        54      977     54
``prefetch_scheduler`` (``u_prefetch``)         1,727        86      1,573   86
chain writer, chain reader, spill and refetch   1,420        1,420   1,420   1,420
top glue, 4 slices and 2 SRAMs                  648          88      552     88
clock tree                                                           738
hold buffers                                                         7,181
repeaters of the slice and crossing nets                             7,656
timing and slew repair                                               2,263
logic remapped by repair                                             512
port buffers                                                         2,919
scan enable tree and scan port buffers                               546
total                                           34,402       11,289  54,928  11,289
==============================================  ===========  ======  ======  ======

The table units stand under ``u_residency_control``, whose own logic also counts the receive data gate.

The differences have these causes:

- Flops dominate the size at both levels, about 10,400 a slice and 11,300 at the top, against the 4,950 a slice that the plan named before FIFOs and control (runs table, trial synthesis).
  Every ASAP7 flop has only an inverted output, so about 5,300 of a slice's synthesized cells are inverters (runs table, trial synthesis).
- Scan costs no cell in the units, because every flop is swapped one for one for a scan flop.
  It adds the scan enable tree and the buffers of the scan ports, 546 cells at each level, and some of the hold buffers.
- Hold buffers are the largest addition: 1,947 in a slice, at the SRAM inputs, on the south inputs, whose budget leaves no hold margin, and in front of the output buffers, and 7,181 at the top, most of them on input ports, whose minimum delay of 0 is counted from the mean clock arrival (run record *Hold repair*).
- The top's repeaters are fixed by the floorplan: 4,224 on the pass-through crossing, 2,288 at the slices' north pins, and 1,144 more on the nets of slices 0 and 3 that cross slices 1 and 2.
- The clock trees add 398 buffers in a slice and 738 at the top, and port buffers 1,017 and 2,919.
- Inside the units, timing repair resizes and restructures logic, so the units lose up to a tenth of their cells (the eviction search and the prefetch scheduler) and mostly 1 to 5%.
  The cells that repair rebuilds lose their unit's name and are counted apart (181 and 512).

Floorplan
---------

The die is 535.68 x 250.56 um, 2.14 times as wide as it is tall.
From west to east it holds the west pass-through column, slice 0, a plain channel, slice 1, the control column, slice 2, a plain channel, slice 3 and the east pass-through column.
The spine runs under all of them along the south edge.

=====================  ================  ==============================================================
region                 size (um)         contents
=====================  ================  ==============================================================
slice                  105.84 x 221.4    8 ``fakeram_256x64``, the slice's logic, 52% utilization
plain channel          9.936             top routing, repeaters of slice 0 or 3 (12 at most)
control column         72.576 x 221.4    top control, ``fakeram_32x46``, ``fakeram7_256x32``, DMA link, register port
west and east columns  9.936 x 246.24    first and second pass-through stages, spine corners included
spine                  535.68 x 24.84    pass-through crossing, stream control, groups to the slices
=====================  ================  ==============================================================

The width adds up as 9.936 + 4 x 105.84 + 2 x 9.936 + 72.576 + 9.936 = 535.68 um.
The height is 1.08 um of margin, the 24.84 um spine, the 221.4 um slices and 3.24 um of margin at the north edge, 250.56 um in all.
The widths are multiples of the placement site and the heights of the row pitch.

Control column.
The column is sized by the north edge and by the wires that land in it, not by its cells.

- The north edge over the column carries the DMA link (282 outbound and 281 inbound pins), the register port, clocks, resets and the scan enable, about 690 pins in all.
  The top's own 20 scan chains also leave there, and each slice's 20 chains leave straight above that slice.
  On alternate M5 and M7 tracks about 10 pins fit in a micron, so the rows need 70 um: 28 um for each DMA direction and 14 um between them.
- Each slice has 572 signal pins on its north edge (two 256-bit lines, their valids and the segment commands).
  All 2,288 of them end in the column, and 1,144 enter it from each side on M6 over slices 1 and 2.
- At 36.3 um the column took every DMA pin that did not fit over it over slices 1 and 2, and global routing asked for up to 205% of the tracks at its north corners (see the run record of the top floorplan).
- The top's cells take about 4,900 um2 in the column, a third of its area, so the wider column leaves room for repeaters and hold buffers.

Both top SRAMs stand at the column's west edge against slice 1, mirrored so that their pins face the column, at 32.4 and 75.6 um.
Their M4 pins sit on the 48 nm track grid and the rows on a 270 nm pitch from the core edge, so each table stands at a multiple of 2.16 um.

North repeaters.
A slice's north pins are centred on its edge, and their outputs are small buffers inside the slice that reach the 320 ps slew limit at about 40 fF of load.
No cell may stand over a slice, so every north pin gets a repeater fixed before placement.

- For slices 0 and 3 the repeaters stand in the plain channel next to them (``BUFx12f``), for slices 1 and 2 in a strip of the column 9.9 um wide along their edge (``BUFx8``).
- They fill every other row from the top down, four to a row.
  The slice's outputs take the top rows, the farthest pin highest, so that a slice output drives at most about 120 um of wire.
- The outputs of slices 0 and 3 get a second repeater lower in their channel.
  Their wires then cross slices 1 and 2 below the top band that the weak outputs of those slices use.
- No later step buffers these nets, and the column's drivers of slice inputs are set to ``INVx8`` or ``BUFx8``.

The control units, the top's own registers and the port buffers of the north edge are fenced into the column during global placement.
The fences come down before legalization, because the legalizer keeps every other cell out of a fence and would push the buffers that repair adds to their nets out of the column.

Slice outline.
The plan's 98 x 190 um slice came out at 66% utilization with the synthesized netlist, so the outline was derived again from the placed cells.

- Placed standard cells take 5,532 um2 (placed slice, ``LANES`` = 8, runs table).
- The clock tree, hold repair at the macro inputs (design review R13 expects about 3,000 buffers) and timing repair are expected to add about 400 um2.
- The eight macros with their taps take 5,735 um2.
- The total of about 11,670 um2 needs a core of 22,430 um2 at 52%.
- The core is 103.68 x 219.24 um = 22,731 um2, and 1.08 um of margin on each side gives the 105.84 x 221.4 um outline.

The full-rate derivative's slice (``LANES`` = 16) has an outline of its own, derived in the same way from its own routed layout (run record *Full-rate slice*).

- Routed standard cells take 6,391 um2, and the eight macros with their taps 5,735 um2.
- The total of 12,126 um2 needs a core of 23,319 um2 at 52%, which is 106.36 um wide at the same height.
- The core is rounded up to 106.92 um (99 x 1.08 um), and the outline is 109.08 x 221.4 um.
- The top grows to 549.288 x 250.56 um (2.19 to 1), with the same pass-through columns and spine. Each slice must stand a multiple of 0.432 um (three M5 tracks, eight sites) from slice 0, or its M5 pins fall between the top's tracks, so the channels are 10.152 um and the control column 72.792 um.

The macro stacks sit flush with the top of the core and leave a band of about 51 um at the south edge for the ingress, lanes and egress.
A soft blockage 2.16 um wide beside each macro pin edge keeps room for hold buffers.

Inside a slice, bank 0's four macros are stacked along the west edge, mirrored so that their pins face east, and bank 1's along the east edge at R0, pins facing west.
The datapath runs between the two columns, with ingress, lanes and egress at the south edge and the spill, refetch and segment ports at the north edge.
All four slices are placed R0, so their south pins keep the bus order.
The top routes over the slices only on M6 and M7, with no buffer over a slice.

Pass-through.
The bus crosses the die in its middle cycle, in the spine, on eight fixed ``BUFx6f`` repeaters for each bit, 75 um apart.
The first stage stands in the west column wherever the placer puts it between its pin and the spine, because the input budget leaves room for that way.
The second stage is fenced into eight bands of the east column, 30.8 um tall, each beside its pins.
Its clock arrives late at the east edge and the port takes 425 ps of the period, while the way up from the spine falls in the middle cycle, which has all of it.
The pass-through's port buffers join the fence of the register behind them.

Layers and power
----------------

- A slice routes signals on M1 to M5, and its grid on M1 to M5 has its supply pins on M5.
- The top routes signals on M1 to M7, and its grid straps on M8 and M9 with via stacks down to the slice pins.
- Each rail is fed at bumps on a 50 um pitch, each feeding the M9 straps under its pad.
- The 3% static IR budget is split into 2% for the top and 1% for a slice, because the drops of the two levels add.
- Over the slices the top's M8 straps have a 5 um pitch for each rail, with via stacks to every slice M5 strap they cross.
  The plan's 10 um pitch left the top over its 2% share once each slice drew its own power (design review C7).
  The slice's own IR run is fed at exactly those crossings, so its 1% includes the spreading along M5 (design review R10).
- A ``fakeram_256x64`` draws 3.5 mW and a top macro 1 mW.
  In the top's IR run each slice draws the power of its own sign-off run, which is the default for a hardened block, at its M5 supply pins.

Scan
----

Every flop is a scan flop (``SDFH``), swapped in after the floorplan.
Chains are stitched by location after a first global placement, hold at most 600 flops, stay in one clock domain, and never end on a synchronizer's first stage.
The chain count at each level follows from its flop count.
The RTL declares 20 chains a slice and 20 at the top, of which chain 19 is the ``reg_clk`` domain's (package ``skb_sizes``).
The top's ``scan_in`` and ``scan_out`` also carry the slices' chains, slice k's chain i at index 20 + 20k + i, so each has 100 bits.
Every clock gate serves at least 8 flops.
