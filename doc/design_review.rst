Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements and the plan.
They worked concrete cases through it and reported faults with a failing case.
A second set of cases came from a later reading of the plan, and a few more came from the protocol models and the reference model.
Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``) in ``designs/skb_top.json``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - An unpacker with two lines and a next-offset table for the current window only lost a cycle at every line advance: 16 dense groups (9 lines) gave 16 sums in 25 cycles.
     - serious
     - Three-line window, with next-offset tables for the current and the next window computed one stage ahead.
     - bench ``test=rates`` (192 dense, all-zero and mixed beats each, write and read rates checked); unit bench ``tests/unit`` at 16 and 8 lanes (rate and refetch latency). At 8 lanes a cycle lost at each line advance does not show at the top, so the unit bench at 16 lanes is the check.
   * - R2
     - A tensor larger than a slice (576 lines against 512), or one dense in slice 0 alone, left the eviction search without a victim, and ``enc_ready`` stayed low.
     - serious
     - The tensor being written is spilled from its head, and at its end the rest of it too; it is refetched during its decoder layer into freed segments.
     - bench ``test=oversize`` (1,800 dense beats; 1,000 beats dense in slice 0 alone; a writer with the store held by a read) and ``test=sizes`` (513 lines in slice 0); Murphi message model (store smaller than one tensor); reference model tests
   * - R3
     - Refetching Y (layer 13) evicted X (layer 12), whose refetch evicted Y, without end; a stale search result could spill a tensor that the decoder had just started.
     - serious
     - A refetch evicts only a later tensor; the victim is claimed after its state is checked again, and a decoder lookup in that cycle wins.
     - Murphi cycle model; bench ``test=eviction`` with decoder starts swept one cycle at a time across the claim
   * - R4
     - After ``rst_n`` alone with 2 credits held by the DMA, 4 more granted after reset let the DMA overflow the receive buffer.
     - serious
     - ``dma_link_up`` output; counters start at zero on both sides and receivers grant their depth after link-up.
     - bench ``test=reset_core`` (``rst_n`` with credits held both ways; the DMA model fails on a ninth receive credit or a flit without a credit; beats offered during the reset are taken in its first cycle after)
   * - R5
     - Flops behind a closed clock gate saw no edge during reset, leaving stale sums and an unknown ``sum_valid``.
     - serious
     - The ``clock_gate`` wrapper opens while its domain's synchronized reset is asserted.
     - bench ``test=reset_core`` (reset with the sums stalled and the egress gates closed, no sum left after it); four-state simulation after reset
   * - R6
     - With 8 lanes the block gives one sum every two cycles.
     - minor
     - The goal is one sum every 16/``LANES`` cycles, and the README reports the lane count.
     - locked goal ``sum_rate`` from ``test=workload``
   * - R7
     - A registered ``sum_ready`` lost beat n when the NPU held off, and waiting for acceptance gave a third of the rate.
     - serious
     - ``sum_ready`` reaches only the egress pointer and valid flops, through the joint pop of the four slices.
     - bench ``test=backpressure`` and ``test=spills`` (random ``sum_ready`` with stalls of up to 30 cycles, every sum checked)
   * - R8
     - Four heads and four line counts do not fit the 46-bit descriptor.
     - serious
     - Descriptor holds four heads and a 14-bit beat count; line counts are kept per segment.
     - bench ``test=sizes`` (1 to 513 lines a slice, tensors ending at segment boundaries); reference model tests
   * - R9
     - Only the request of the register handshake was synchronized.
     - minor
     - Acknowledge synchronized into ``reg_clk``; read data held from before the acknowledge until the request falls.
     - sign-off crossings check; bench ``test=registers`` with ``reg_clk`` at 5 ns and 3.1 ns, and ``test=reset_register``
   * - R10
     - The slice's IR run fed along its whole M5 pins hid 0.6% of drop between the top's straps.
     - serious
     - M8 straps over the slices at 10 um a rail; the slice's IR run is fed at those crossings.
     - slice and top IR runs (first full pass)
   * - R11
     - Four R0 slices can't give both outer slices a short route to the control column.
     - minor
     - North pins centred on each slice; M6 over slices 1 and 2 carries two buses.
     - top global route congestion and flat timing (first full pass)
   * - R12
     - Eight chains of 600 flops hold fewer flops than a slice has.
     - minor
     - The chain count follows the synthesized flop count.
     - scan shift simulation through every chain (first full pass)
   * - R13
     - About 3,000 hold buffers at the macro inputs did not fit the 52% outline.
     - minor
     - The outline is sized after hold repair, with rows beside each macro pin edge.
     - utilization script on the routed slice (first full pass)

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A dense tensor of 1,800 beats needs 127 segments a slice. Spilled from its head, it left its first 63 segments at the DMA and its last 64 on chip, so the refetch of line 0 found no free segment and the decoder hung.
     - serious
     - At its ``enc_last`` a head-spilled tensor is spilled whole, and its refetch starts at line 0 in free segments.
     - bench ``test=oversize`` (1,800 dense beats alone: the spill starts before ``enc_last`` and leaves as one spill with one ``WRITE_DONE``, each slice is fetched from line 0 up, every sum checked); Murphi message model; reference model test of 1,800 beats
   * - S2
     - After a spill, the per-slice line counts were gone: 800 beats may be 50 to 450 lines in a slice.
     - serious
     - ``SPILL_END`` carries a header with the four line counts, and a refetch reads it by ``FETCH_HDR`` before any line.
     - bench ``test=oversize`` (800 beats dense in slice 0 alone, 450 and 50 lines, evicted by a tensor that rewrites every segment entry it had, then refetched); the DMA model checks each header against the lines sent
   * - S3
     - A refetch that followed the last spilled line could read the DMA's memory before its write queue had drained, and expand stale data.
     - serious
     - The DMA answers ``SPILL_END`` with ``WRITE_DONE`` once the tensor is in memory, and the tag stays ``SPILLING`` until then.
     - bench ``test=eviction`` and ``test=spills``, whose DMA model lets reads pass queued writes and fails on a fetch before ``WRITE_DONE``; decoder reads start inside that window, and a ``WRITE_DONE`` sent before ``SPILL_END`` must leave the tag ``SPILLING``
   * - S4
     - Slices that pop their sums on their own valid flags drop or mix beats when one slice is a cycle behind.
     - serious
     - ``stream_control`` forms one ``sum_pop`` from ``sum_ready`` and all four slices' valid flags and sends it to every slice; the path is budgeted in the slice's port constraints.
     - bench ``test=spills`` (slices out of step while refetched lines stream in, random ``sum_ready``) and ``test=backpressure``
   * - S5
     - The top's IR run had no power figure for the slices, so it could pass with only its own logic as load.
     - serious
     - Each slice draws the power of its own sign-off run at the top, which is sign-off's default for a hardened block.
     - top IR run (first full pass)
   * - S6
     - Lines requested before an ``rst_n`` and returned after it could fill a reserved line of a later refetch.
     - serious
     - A low ``dma_link_up`` cancels every earlier request at the DMA, and the block drops any ``LINE_DATA`` that matches no outstanding ``FETCH_LINE``, setting ``ERR.dma``.
     - bench ``test=reset_core``: ``rst_n`` with ``FETCH_LINE`` outstanding, then the DMA model returns one of those lines at link-up and another just ahead of a later fetch of the same tag and slice

Findings of the protocol models
-------------------------------

The Murphi models of the residency protocol (``make model``) were run before the residency RTL was written.
Each rule was also cleared in turn (``make model-rules``), and every such run fails with a counterexample.
Two rules of the plan changed as a result, and the change was checked the same way, by working the R3 case and the new cases through both models.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - With a demand refetch allowed to evict only a later tag, tag 0 (layer 1) was spilled by tag 1 (layer 0), the decoder asked for tag 0, and tag 1 then filled the store: the refetch waited for ever.
     - serious
     - A demand refetch may evict any ``RESIDENT`` tag. R3's loop cannot return, because a prefetch never evicts and the tag that a demand refetch serves is ``READING``.
     - Murphi message model ``link_one_slice`` and ``link_two_slices``; bench ``test=oversize`` (a demand refetch into a full store evicts the tag of an earlier layer); reference model test of the earlier-layer victim
   * - P2
     - A prefetch took the segments that the writer needed, the writer evicted the prefetched tag, and the next prefetch brought it back, without end.
     - serious
     - While a tensor is being written, a prefetch leaves two free segments a slice to the writer.
     - Murphi message model
   * - P3
     - A two-cycle-old search result claimed a tag that the decoder had taken in between, so a ``READING`` tag was spilled.
     - serious
     - Every state change goes through one table port, which reads the state again before it writes it.
     - Murphi cycle model ``pipeline``; bench ``test=eviction`` sweep of decoder starts

Top floorplan
-------------

The top floorplan was changed after its first placement and global route.
The case below comes from that layout.
The changed floorplan section was then reviewed by a reviewer who had no part in it, from the requirements, the plan and that section alone.
It found F2 and F3. A third finding, that the change had no power plan, came from an excerpt that ended before the unchanged section on layers and power, and needed no fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - With the planned 36.3 um control column, the DMA pins reached out over slices 1 and 2, global routing asked for 205% of the tracks at the column's north corners, and the top's control logic spilled into the spine. Repair buffers on the slice north nets fell over the slices and were moved into the spine, and the pass-through port buffers were kept out of their fenced columns. Worst setup slack at placement was -326 ps.
     - serious
     - Control column 72.576 um wide (die 535.68 um), DMA and register pins over it, a fixed repeater for every slice north pin (two for the outputs and inputs of slices 0 and 3), pass-through port buffers fenced with their registers and the second stage in bands beside its pins. Fences come down before legalization.
     - ``make check-floorplan``; top layout to GDS, then ``signoff run --only slack,electrical`` (run record of the top floorplan)
   * - F2
     - The north edge over the column was counted at about 690 pins without the 200 scan pins, which do not fit there as well at 10 pins a micron.
     - minor
     - Only the top's own 20 chains and the scan enable leave over the column. Each slice's 20 chains leave the die straight above the slice, on the north edge over it, and the specification now says so.
     - ``make check-floorplan`` (pin sides); top global route with no edge short of tracks
   * - F3
     - Eight bands of 30.8 um for the second pass-through stage add up to 246.4 um, more than the 221.4 um of the east column beside the slices.
     - minor
     - The pass-through columns run the whole core height, through the spine's corners, so the bands have 246.24 um. The specification now says so.
     - ``make check-floorplan``; placed top (every second-stage register in its band)

Closure
-------

The findings below came from the whole sign-off runs of the routed design and from the checks that followed them.
Each was worked from a report or a failing check, and the RTL changes among them carry that reason in their commit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - Gate-level simulation starts every register at random. The assertions of the level that stays RTL judged that state before any reset reached them, and failed all 22 slice runs and all 24 top runs at time 0. A flag set at the first low reset edge was not enough, because the random reset path can show up to three low edges before the real reset.
     - serious
     - Each module with assertions counts low reset edges in a simulation-only flag and checks from the fourth. The flag and the assertions stand under ``ifndef SYNTHESIS``, so the netlists are unchanged. The bench's sum handshake and the DMA model's link checks wait for the reset as well.
     - ``signoff run --only gatesim`` at both levels; ``tests/unit/run_queue_overflow.sh`` (the overflow assertion silent before reset and after a short pulse, firing once after a real reset)
   * - C2
     - The top's DRC failed M6.W.2 (1,023 markers) at the supply grid's M5 to M8 via stacks, whose M6 pads took the full height of the 2 um M8 strap.
     - serious
     - Each row of cuts gets its own M6 pad (``-split_cuts``, rows at 0.128 um, 13 rows), in the core, slice and SRAM grids of the top.
     - ``signoff run --only drc`` on the top
   * - C3
     - The top's DRC failed M4.W.3 (1,974 markers). pdngen gives each via onto a slice SRAM's supply pin an M4 pad of the pin's height (96 nm, an even multiple of the M4 width). The SRAMs have no layout, so in the top's GDS those pads stand alone.
     - serious
     - The slice's grid script replaces each such via with one cut on a minimum-width pad.
     - ``signoff run --only drc`` on the top
   * - C4
     - The routed top carried 9,428 hold cells and the slice 3,922, most of the slice's on scan links. The chains were stitched by location before the clock tree, so two thirds of the links crossed clock leaves and paid the derate of the unshared branches.
     - minor
     - Chains are stitched again after the tree, by leaf and branch. At the top, a pass-through column whose branch stands later than the mean loses single-load buffers.
     - ``runs/hold_repair.rst``; ``make scan-shift``; slack and electrical checks at both levels
   * - C5
     - The slice's IR check was fed over all its M5 supply pins, not where the top's M8 straps cross it, so its drop did not describe the slice in place.
     - minor
     - The slice's ``[power]`` sources are the crossings of the top's M8 straps with its M5 straps.
     - ``signoff run --only ir`` at the slice (0.38% VDD)
   * - C6
     - With the new grid the routed top missed setup by 0.06 ps. Extraction read 40 ps worse than global routing, and the repairs before routing aimed at 0 ps.
     - serious
     - The top's repairs before routing keep 10 ps in hand.
     - ``signoff run --only slack,electrical`` on the top (+9.0 ps)
   * - C7
     - With each slice drawing the power of its own run, the top's IR check read 2.09% on VDD and 2.53% on VSS against its 2% (``top-route-6``). The check places a hardened slice's whole current where its supply pins are centred, so the current runs along the slice's M5 straps to the nearest M8 crossing of its rail, up to 5 um away with M8 at 10 um a rail. The descriptor SRAM showed the same at its M4 pins.
     - serious
     - M8 at 5 um a rail over the whole die, 1.44 um wide because wide M8 needs 1 um of spacing, and 9 rows of cuts in each via stack. The slice's feed table follows the new crossings, written by ``scripts/slice_feed.py`` and compared with the routed top by ``make check-slice-feed``.
     - top IR check of ``top-route-7`` (1.50% VDD, 1.52% VSS), slice IR check of ``slice-route-4`` at the new feed points (0.24% on each rail); DRC of both runs; ``make check-slice-feed``
   * - C8
     - The router's own extraction and OpenROAD's extractor, which sign-off uses, gave single nets from 0.64 to 1.34 times each other's capacitance. A path repaired on the router's figures met there and missed by 33 ps at sign-off (``top-grid-5``).
     - serious
     - The top's ECO stage writes the routed layout as DEF, extracts it with OpenROAD as sign-off does, repairs, routes, and then extracts, repairs and routes once more.
     - slack check of the top (``top-grid-6``: +3.5 ps setup, the flow's own figure +0.5 ps; ``top-route-7``: +14.0 ps)
   * - C9
     - After the slice was laid out again, its hold repair had sized output port buffers into ``HB1xp67`` delay cells, whose pins may drive 23 fF. The top's wires from those pins across the slice to its repeaters load them with 25 to 30 fF, and the top's electrical check failed 749 pins on slew (0.546 ns at SS against 0.32).
     - serious
     - The slice's 429 output buffers are kept from sizing once they are inserted, so hold cells go in front of them.
     - electrical check at both levels (``slice-route-4``, ``top-route-7``)
   * - C10
     - Flat timing of the clean build puts a slice's egress register 50.2 ps before the mean clock arrival of the block's port registers at SS (at most 47.2), while each level alone passes sign-off's port skew check. The top balances its tree to its own registers and takes the slices' clock pins as sinks, so the slices' insertion delay is not part of the balance.
     - minor (3 ps over the bar, flat only)
     - Applied: one BUFx12f_ASAP7_75t_R between each slice's tree leaf and its clock pin, inserted after the tree and before timing repair (31 to 35 ps at SS). A BUFx4 delayed the pins by 52 to 62 ps and made slice 0 late by 57.9 ps. The cell is now chosen for each slice by script, from a list of buffers and chains of two, against the routed slice's insertion delay to its port registers at SS and FF.
     - ``make flat-timing`` on ``top-route-8``; whole sign-off of ``top-route-8`` (``runs/port_skew.rst``)
   * - C11
     - The extracted wires of slice 3's north outputs to the DMA link run about 300 um on M6 and M7 and are kept from repair, because the slices' north nets are laid out by script. One reached 0.325 ns of slew against the cells' 0.32 ns and failed the top's electrical check once the slices' clock pins had moved.
     - serious
     - The ECO rounds free the nets kept from repair whose loads see more than 290 ps on the extracted wires, and repair_design buffers them with a 7% slew margin.
     - electrical check of ``top-route-8``
   * - C12
     - The ECO's removal of surplus hold cells took out nothing in any run: ``layout::at_port`` counted the supply nets' ports, so every cell stood at a port. The x16 top then missed setup by 8.5 ps on a ``wb_in_data`` path into the west pass-through column that carried four hold cells and 90 ps of spare hold at FF.
     - serious
     - Applied: supply pins are left out of the port test. The x16 top's first ECO round takes out 792 cells (setup +10.0 ps, hold +7.2 ps at the flow's final report), the 8-lane top's 403.
     - flow final reports of both tops; whole sign-off of ``skb_top``
   * - C13
     - The x16 slice of 109.08 um with the base's 9.936 um channels put slices 1 and 3 half an M5 track off the top's tracks, and the router found no access point for their pins.
     - serious
     - Applied: slices stand a multiple of 0.432 um apart (10.152 um channels and a 72.792 um control column at x16), and the macro step stops on a slice off that step.
     - routing of the x16 top
   * - C14
     - Setup repair at placement takes out buffers that cost time, and took out the port buffer of ``dec_tag[4]`` once the tag pins fed the look-ahead's compare (review row X1): the port met an XNOR and a register directly, and the top's sign-off failed ``port_buffers``.
     - serious
     - Applied: the nets between ``dec_valid``, ``dec_tag`` and ``dec_last`` and their own buffers are held (dont-touch) from placement on, and the buffers may still be sized. Holding every port's net instead changed the whole top's repair and left the pass-through crossings 160 ps short at the flow's final report, so it was not kept.
     - whole sign-off of ``skb_top`` and ``skb_top_x16`` (electrical, ``port_buffers``)
   * - C15
     - The tree stage takes buffers out of the pass-through column's branch to bring the column to the mean clock arrival (``layout::bring_to_mean``). On the x16 top it took out two leaf buffers of one register each: the column's mean did not move, and flat timing put ``u_passthrough.west_data[165]`` 55.2 ps before the mean of the port registers at SS, against 47.2 ps.
     - serious
     - Applied: only a buffer above at least half of the column's registers is taken out. The x16 top then keeps both leaf buffers, and the 8-lane top, which took out none, is unchanged.
     - ``make flat-timing-x16``; whole sign-off of ``skb_top_x16``
   * - M1
     - The bytes-in-last-line field of a segment close (``wclose_bytes``, 6 bits a slice) is carried from the packer's line queue through the slice port, the top's port register and the chain writer into bits 16:11 of every segment table entry, and nothing reads those bits. A mutant that sets the field to the packer's offset on every line (``line_packer.sv:76``) changes no port of the top.
     - minor (about 130 flops and a slice port of 6 pins that serve no function)
     - Applied: the field is removed from the packer, the slice port, the top and the chain writer, and the segment table entry is 11 bits. Synthesis gives 24 flops fewer a slice and 96 fewer at the top. The slice's north edge has 572 signal pins instead of 578, so both levels must be laid out and signed off again.
     - ``make formal``: on the RTL of the freeze, taken from git, the forward cone of ``u_packer.push_bytes`` in the flattened gate-level top reaches only the segment table macro's write bits 11 to 16, and no output; bench, coverage and mutation check of the top after the removal (29 of 30); equivalence of both synthesized levels
   * - M2
     - The chain writer's entry queue keeps a third write when the port stores one while two are queued (``chain_writer.sv:153`` and ``:172``). A slice closes at most a full segment and its short last one back to back, and the writer is the first user of the table port, so no write reaches a slice's queue while two are queued.
     - minor (dead logic, 1 flop's next state and a 17-bit load)
     - Applied: the second entry is cleared whenever the port stores one, and the load of a third is gone. The simulation-only assertion ``no_third_write`` checks that no write arrives while two are queued.
     - ``make formal``: proof by k-induction of the chain writer under the slices' close rules, on the RTL of the freeze, and of ``no_third_write`` under the same rules on the current RTL; ``make formal-fails`` (the assertion fails from reset with a table port that never stores); every bench run with the assertion on
   * - M3
     - ``any`` in the segment table's take (``segment_table.sv:89``) repeats what the takers already test: both the writer and the refetch engine take a segment only while the slice's free count is nonzero, and the count is the bitmap's population.
     - minor (a 64-input OR a slice)
     - Applied: the take uses ``alloc_take`` alone. The assertion ``take_ready`` checks that a take comes only with a nonzero count, and the population check compares the count with the bitmap.
     - ``make formal``: a take waits for a nonzero free count in every state of the residency control, on the RTL of the freeze and as ``take_ready`` on the current RTL. Induction proves on both RTLs, for all four slices at 64 segments, that each slice's count equals its bitmap's population and that a take finds a free bit. The proof assumes that a take waits for a nonzero count and that a segment is freed only while it is held, never by both free paths in one cycle; the checker follows the population in a tree of group counts, each checked against its two children. ``make formal-fails``: the take assertion fails with a refetch that ignores the count, and the count proof fails with a free that leaves the count as it was. The two free rules are not proved; they rest on the table's assertions in every bench run.

Full-rate derivative
--------------------

The derivative with 16 lanes was reviewed from the requirements, the plan and the released RTL and bench, and its bench was run once at 16 lanes on the RTL of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - X1
     - At 16 lanes four 256-beat tensors read back to back lost about 11 cycles at each change: the decoder port took no beat for 7 cycles while the next tag was opened, and the head segments then reached the slices one a cycle. The workload gave 1,024 sums in 1,065 cycles (0.962).
     - serious
     - Applied: the reader looks ahead once its tensor has every segment handed, and a first beat of the look-ahead tag is opened at the pins, with all four heads handed in the next cycle (specification, Residency, Tensor change). Same RTL for both lane counts.
     - workload of the locked bench at 16 lanes (``sum_rate`` goal of ``skb_top_x16``) and at 8 lanes; ``tests/unit/run_tensor_change.sh``
   * - X2
     - Each tensor at 16 lanes lost two cycles of its own (192 sums in 194 cycles). The unpacker popped only with three lines in its window, so the second group of every tensor waited a cycle; the fuller FIFOs then dropped the slices' space flags in different cycles and ``dec_ready`` stayed low long enough for the slices to run dry about 17 groups in.
     - serious
     - Applied: the unpacker also pops with two real lines, and both selects that this needs are taken from registers (``line_unpacker.sv``).
     - bench ``test=rates`` at 16 lanes; ``tests/unit/read_path_tb.sv`` fails on any lost cycle within a tensor (it failed on the earlier RTL)
   * - X3
     - No run measured a rate with concurrent traffic, and the top bench is held fixed.
     - minor
     - Unpacker reads have priority in every bank; the packer's rate under full-rate reads with refetch and spill traffic is measured at the slice.
     - ``tests/unit/run_slice_traffic.sh`` at 16 and 8 lanes (sum rate, packer rate, refetch latency of 7 cycles, every sum), with five bad inputs in ``make slice-traffic-fails``

The change that X1 needed was written into the specification first.
Two reviewers who had no part in it then read only the requirements and the change, one hunting faults in ordinary operation and throughput, the other in races, limits and resets.
Their findings, merged where they describe one case, are below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - A claim of the look-ahead tag fails and drops the context, the search names the tag again and the look-ahead reloads it, so a writer short of a segment finds a victim for ever and never spills its own head (livelock).
     - serious
     - Applied: no look-ahead while the writer or a demand refetch needs a victim; a claim of the look-ahead tag waits, at most one cycle.
     - Murphi ``pipeline`` model; ``tests/unit/run_tensor_change.sh`` case with the look-ahead tag as the only victim
   * - T2
     - A search result two cycles old names a tag that a claim has just made ``SPILLING``, and the look-ahead reads its chain while the spill frees it.
     - serious
     - Applied: the look-ahead starts only when the tag is ``RESIDENT`` in that cycle, and any change of its state at the port drops it, as does a search that names another tag or none.
     - Murphi ``pipeline`` model; assertion ``fast_resident`` in every bench run
   * - T3
     - The plan said the descriptor is written after the tag becomes ``RESIDENT``, so a look-ahead could read the previous use's heads.
     - serious
     - The writer and the refetch write the descriptor before the port makes the tag ``RESIDENT``, as the RTL already did; the specification now says so.
     - bench runs with the look-ahead active; Murphi ``pipeline`` model
   * - T4
     - A streamed tensor whose decoder ends early, followed by a fast open and a third tensor, puts three tags in ``READING`` and counts a closing against the wrong tag.
     - serious
     - Applied: a refetched tensor counts as handed only when every slice has its last segment; no look-ahead and no new open while an older tensor waits for its last beat; closings go to the older first.
     - assertion ``two_reading`` in every bench run; bench ``test=oversize``; Murphi ``pipeline`` model
   * - T5
     - The reviewers expected the head line's read to add 7 cycles after the open, so that about 8 sums would be lost at each change.
     - minor (not confirmed)
     - None: the decoder beat and the slice's line read take the same number of cycles from the port to the unpacker, so heads handed with the first beat lose no more. Measured: 2 empty cycles at each change at 16 lanes.
     - workload at 16 lanes: 1,024 sums in 1,030 cycles
   * - T6
     - The look-ahead orders tags by consumer layer, with ties to the lowest tag, and its reference layer is that of the tensor last started. Tags of one layer read in another order, reads out of layer order, the first tensor of a new frame below the reference and tensors shorter than about eight cycles take the lookup path.
     - minor
     - Kept and stated in the specification. A search with the layers counted modulo 256 put 158 ps into the search's first stage at synthesis.
     - ``tests/unit/run_tensor_change.sh`` case read out of layer order
   * - T7
     - A ``TCFG`` write of the look-ahead tag in the cycle of the open, and ``rst_n`` with a complete context, were not specified.
     - minor
     - Scale and shift are read from ``TCFG`` in the cycle the beat is offered, not kept in the context; ``rst_n`` clears the context, the search and both places for ``READING`` tags.
     - ``make xcheck``; ``tests/unit/run_tensor_change.sh`` case with a ``TCFG`` write
