Clean builds and releases
=========================

Release 1.3
-----------

Release 1.3 mends six defects that top-level simulations found in the RTL of release 1.2 (593e17c), in both configurations, and a seventh that they found later in its own first RTL (75862fc, the last part of this section).
The RTL of the six mends, its constraint and the crossing entry are one commit (c043b8f), and the benches that show each defect are the next (7d6aa43).
Both configurations were laid out from scratch from c043b8f in a new build folder on a new machine, with the flow of 292502b unchanged: runs ``slice-route-8``, ``top-route-11``, ``slice-x16-route-4`` and ``top-x16-route-3``.
The seventh mend changes only the top, so both tops were laid out again from 75862fc in the same folder (``top-route-12``, ``top-x16-route-4``). The slices' layouts stand, and their sign-off runs were made again on 75862fc.

Defects and mends:

- Head spill link (``spill_engine``). The spill tests whether the segment it frees is the slice's only closed one against the writer's registered count, which leaves out a close in the same cycle. With the close there, the spill reported link 0, and the writer made segment 0, which a refetch held, the slice's head, so one segment stood in two chains and both tensors' lines were overwritten. The test now counts the close of its own cycle.
- Tensor end on a line (``line_unpacker``). After extra decoder beats on a tensor whose stream ends on a line, the next tensor's first line took the place of a pad in a full window, and only offset 0 of the current table came from it, so its second group on was cut wrongly. A close that keeps exactly one line now reloads the table from that line.
- Early end under a stall (``line_unpacker``). While a close waited on the egress stall no line entered the window, and the open tensor's remaining lines could overrun the three-line buffer. The open tensor's lines are now dropped as soon as it is closing.
- Needless eviction (``residency_control``, ``chain_writer``). In every cycle in which a refetch took a free segment of a slice, the writer read as short of segments and the eviction claimed its victim, or a head spill started, with some 50 segments free. A take alone now only delays the grant.
- Register port under ``rst_n`` (``register_port``). ``rst_n`` cleared the read data while its acknowledge was still crossing to ``reg_clk``, and the repeat after the reset could be acknowledged with ``reg_req`` low or to the next request. The core now holds a ready flag, low from ``rst_n`` until it has seen the request low, which crosses back into ``reg_clk`` (``u_ready_sync``). The ``reg_clk`` side withdraws the request while the core is not ready and raises it again afterwards, and ``reg_ack`` needs the acknowledge, ready and request of its own cycle. The read data is no longer reset.
- Receive credits (``dma_link``). A flit sent without a credit was dropped only when the buffer was full, so one held across link-up was stored and credited back, and the DMA held nine credits. A count of the credits that the DMA holds now drops every flit that arrives without one.

Benches, each at 8 and 16 lanes; all three pass on the RTL of c043b8f. On the RTL of 593e17c:

- ``run_residency_race.sh``: a ``SPILL_LINE`` of tag 11 carries line 96 of tag 10, and 22 (8 lanes) and 33 (16 lanes) ``SPILL_LINE`` flits of ``RESIDENT`` tags go out with ``FREE`` at 0x39393737 and 0x33343434.
- ``run_read_ends.sh``: the next tensor's sums are wrong after extra beats (both lane counts) and after an early end (16 lanes).
- ``run_reset_meet.sh``: 37 PARAM and 23 ID reads wrong in 96 resets, 24 acknowledges with ``reg_req`` low, and 9 credit pulses after link-up.

The ``*-fails`` targets build each bench on the RTL of 593e17c taken from git and must see every defect there; CI runs them.
The early end was not caught at 8 lanes in 16 rounds, so that case is judged at 16 lanes alone.
The write rule of ``run_reset_meet.sh`` lets an acknowledge that rises within three ``clk`` plus three ``reg_clk`` cycles of the falling ``rst_n`` belong to a write done before the reset; the two synchronizers make that window, and the interface states it.

The figures that the documents state were measured again on c043b8f (``make ci-unit`` on a clean clone of 7d6aa43): refetch latency 7 cycles at both lane counts, a look-ahead open 1 cycle at the port (1 cycle without a sum at 8 lanes, 2 at 16), and a head spill's resume at 10 cycles in 129 of 133 waits at 8 lanes and 126 of 128 at 16, the rest at 11 with a read running (the listed miss).

Layouts. The flow's own final reports, before sign-off:

=====================  ===================  ===================  ====================
run                    setup at SS (ps)     hold at FF (ps)      release 1.2 run
=====================  ===================  ===================  ====================
``slice-route-8``      +7.5                 +6.9                 ``slice-route-7``
``top-route-11``       +10.5                +7.0                 ``top-route-10``
``slice-x16-route-4``  +19.2                +7.0                 ``slice-x16-route-3``
``top-x16-route-3``    +9.9                 +7.2                 ``top-x16-route-2``
=====================  ===================  ===================  ====================

Sign-off runs, one at a time, with ``--record``:

.. code-block:: text

   skb_slice (slice-route-8), 43 min beside other work:
   SIGNOFF PASS skb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 276 s       setup +10.3 ps at SS, hold +6.9 ps at FF
   PASS  gatesim      22 of 22 items passed, 1763 s
   PASS  mutants      2 of 2 items passed, 1893 s        30 of 30 caught, control draw 18 of 20
   PASS  ir           2 of 2 items passed, 2561 s        0.24% (VDD) and 0.29% (VSS)

   skb_top (top-route-11), 180 min, the machine otherwise quiet but for the x16 top's partial run below:
   SIGNOFF PASS skb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  crossings    8 of 8 items passed, 216 s         the register port's new ready synchronizer included
   PASS  bench        16 of 16 items passed, 756 s       1,024 sums in 2,047 cycles
   PASS  slack        36 of 36 items passed, 1399 s      setup +11.4 ps at SS, hold +7.0 ps at FF
   PASS  gatesim      24 of 24 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 2327 s        1.51% (VDD) and 1.52% (VSS)
   PASS  mutants      2 of 2 items passed, 2580 s        28 of 30 caught, control draw 15 of 20
   PASS  drc          3 of 3 items passed, 2954 s
   PASS  routing      6 of 6 items passed, 9918 s
   PASS  clocks       16 of 16 items passed, 10803 s     port registers within 19.8 ps of the mean at SS
   PASS  sdc          21 of 21 items passed, 10816 s
   PASS  levels       1 of 1 items passed, 0 s           on the run of skb_slice above

.. code-block:: text

   skb_slice_x16 (slice-x16-route-4):
   SIGNOFF PASS skb_slice_x16: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   slack: setup +18.5 ps at SS, hold +6.2 ps at FF; IR 0.24% (VDD) and 0.24% (VSS); mutants 100 %

The first whole run of ``skb_top`` was stopped after 136 minutes with its timing audit a fifth done, and ran again whole on the same files.
The sign-off command's constraint audit runs on one thread a mode and searches from each of the top's 3,449 ports twice, once before and once after the path exceptions.
In openroad alone on one core of this machine one such search took 1.1 to 2.1 s, so the audit needs about three hours, beyond the two hours (patience 2) that the configuration gave each tool.
Both tops' configurations now set ``patience = 5`` (1358817), and nothing else changed.
In the second run the functional audit searched every port before the exceptions in about 52 minutes and after them in about 103; the tops of release 1.2 ran whole in 70 to 86 minutes.

``skb_top_x16`` (``top-x16-route-3``) ran every check but the five that wait on the timing audit, in a run with ``--only`` and a folder of its own, beside the 8-lane top's run:

.. code-block:: text

   SIGNOFF PARTIAL skb_top_x16 (not signed off): 23 passed; not run: frozen, routing, antenna, clocks, sdc, constrained, exceptions, rebuilt, goals, faults, record
   PASS  bench        16 of 16 items passed              1,024 sums in 1,030 cycles, lanes 16
   PASS  slack                                           setup +26.5 ps at SS, hold +7.2 ps at FF
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed                1.55% (VDD) and 1.47% (VSS)
   PASS  mutants      2 of 2 items passed                28 of 30 caught, control draw 15 of 20
   PASS  levels       1 of 1 items passed                on the run of skb_slice_x16 above

Ten mutants outlived the top-level testbench in these runs' mutation checks; eight of them now fail checks of the unit benches, and two have none (``runs/survivors.rst``).

The project's own checks on the final layouts (``make own-checks`` without its unit benches, which the test command ran):

- cell check: no barred cell in the eight netlists; SLVT 1.2% and 3.0% of the 8-lane slice (synthesized, routed), 4.8% and 7.9% of its top; 1.3% and 3.2% of the x16 slice, 5.0% and 12.3% of its top.
- floorplan: 83 checks pass at each configuration. Feed points of the slice's IR check match the routed top: 836 a rail at 8 lanes, 836 (VDD) and 880 (VSS) at x16.
- scan shift: 20 slice chains and 100 top chains, 64 bits past each, in both configurations. Four-state check: no unknown control output in either.
- flat timing, 8 lanes: functional +9.3 ps setup and +22.0 ps hold at SS, +253.7 and +6.9 ps at FF; shift +741.7 and +22.0 ps at SS, +847.8 and +7.0 ps at FF. Port registers within +33.0 ps of the mean at SS and +30.4 ps at FF (bar 47.2 ps); in shift mode +33.1 and +33.4 ps (bar 500 ps).
- flat timing, x16: functional +13.6 ps setup and +21.6 ps hold at SS, +232.4 and +7.2 ps at FF; shift +715.8 and +21.6 ps at SS, +837.1 and +7.2 ps at FF. Port registers within +29.7 ps of the mean at SS and +23.3 ps at FF; in shift mode +30.4 and +24.8 ps.

The test command ``.ci/run`` passed 24 of 24 steps on a clean clone of 7d6aa43 with an empty HOME, in 132 minutes on seven cores at low priority beside the layouts and sign-off runs; its bench of the x16 top gave 1,024 sums in 1,030 cycles (0.994) with coverage and mutants passing.
A whole run of ``skb_top_x16`` began after the 8-lane top's and was stopped after 68 minutes, so that the work could land within the session: it had passed the 22 checks that it finished (lock to drc, the same as the ``--only`` run's less ``levels``), and its audit had searched 1,686 and 2,489 of 3,449 ports before the exceptions in the two modes.
Not run on these layouts: a whole sign-off of the x16 top to its end, the release bars, and ``make handoff``.
Both tops were laid out again from 75862fc before any of them ran.

Demand refetch and the writer's room (75862fc)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Top-level simulations of 7b9acac found a seventh defect, in the RTL of c043b8f.
While a demand refetch waited for its next segment in a slice, ``residency_control`` gave the writer no room there, in every cycle of the wait and with any number of free segments.
The writer then read as short of segments, and as starved once it held no grant, so the eviction claimed its victim or the writer's own head was spilled with the store nearly empty.
The mend of c043b8f had taken the refetch's take out of that test but left its want in it.
Now a waiting demand refetch holds one free segment back, and the writer has room while a segment is left beyond that one and those that a prefetch reserved.
A take by the refetch in the same cycle still only delays the writer's grant.
The RTL change is one commit (75862fc), the bench the next (8b04d02).

``tests/unit/run_refetch_room.sh`` spills a tag through a larger tensor, makes four small tags ``RESIDENT`` with no prefetch due, reads the spilled tag back by a demand refetch and writes six more small tags while its lines stream in.
Any ``SPILL_LINE`` from the decoder's offer to the end of the read fails it, and the run fails as not set up if no demand refetch ran or nothing was written during the stream.
Eight runs a lane count:

============  ==========================================  ================
lanes         7b9acac                                     75862fc
============  ==========================================  ================
8             8 of 8 runs evict 4 to 9 tags, ``FREE``      8 of 8 pass
              52 to 59 a slice after the first spill
16            8 of 8 runs evict 5 to 7 tags, ``FREE``      8 of 8 pass
              53 to 59 a slice after the first spill
============  ==========================================  ================

``make refetch-room-fails`` builds the bench on the RTL of 7b9acac from git, and the test command runs it.
The figures that the documents state were measured again on 75862fc (``tests/unit``): refetch latency 7 cycles at both lane counts, a look-ahead open 1 cycle at the port (1 cycle without a sum at 8 lanes, 2 at 16), and a head spill's resume at 10 cycles in 129 of 133 waits at 8 lanes and 126 of 128 at 16, the rest at 11 with a read running (the listed miss), as on c043b8f.

The mend took the head spill's race in ``run_residency_race.sh`` out of reach: the case had met it with a demand refetch streaming while tag 11 was written, which now leaves the writer room, so that tag 11's chain fills the store and a slice's closed count stayed at 59 or more in 30 runs, and no pinned run met the window at either lane count.
The case now reaches it by construction (fe39d15). A tensor being read fills the store, tag 11 starts in it so that its first closed segment is spilled as the slice's only closed one, and the beat that completes its next segment is held for a delay of the run's seed modulo 48, with the DMA at three credits so that the close moves one cycle a cycle of delay.
A delay of 23 meets the window at both lane counts, and the case stops after two such runs (71 runs).
On the RTL of 593e17c the window run still sends line 504 of tag 10 as a line of tag 11, at both lane counts.

Both tops were laid out again from 75862fc, in the same build folder and with the same flow, and the slices' GDS files were left as they were (same SHA-256).
The flow's own final reports:

=====================  ===================  ===================  ====================
run                    setup at SS (ps)     hold at FF (ps)      earlier run
=====================  ===================  ===================  ====================
``top-route-12``       +23.2                +7.4                 ``top-route-11``
``top-x16-route-4``    +11.0                +7.3                 ``top-x16-route-3``
=====================  ===================  ===================  ====================

``skb_top`` then ran whole, with ``--record``, and ``skb_top_x16`` with ``--only`` in a folder of its own, beside the first run's later checks and audit.
Both failed ``levels``: a slice is tested by the top's bench, so its own run counts the top's RTL among its inputs, and the slices' runs were still those of c043b8f.
The slices were therefore run whole again on the same layouts after the 8-lane top's run (below), and each top needs one more whole run.
The failing run's figures were not kept in ``runs/signoff.csv``, whose top rows stay those of the last runs that passed.

.. code-block:: text

   skb_top (top-route-12), 185 min:
   SIGNOFF FAIL skb_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  bench        16 of 16 items passed, 775 s       1,024 sums in 2,047 cycles
   PASS  slack        36 of 36 items passed, 1413 s      setup +36.4 ps at SS, hold +7.4 ps at FF
   PASS  gatesim      24 of 24 items passed, 1513 s
   PASS  ir           2 of 2 items passed, 2270 s        1.51% (VDD) and 1.52% (VSS)
   PASS  mutants      2 of 2 items passed, 2714 s        27 of 30 caught, control draw 15 of 20
   PASS  drc          3 of 3 items passed, 2984 s
   PASS  routing      6 of 6 items passed, 10189 s       0 of 60,040 signal nets open, 0 violations
   PASS  clocks       16 of 16 items passed, 11112 s     port registers within 16.7 ps of the mean at SS
   PASS  sdc          21 of 21 items passed, 11123 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail skb_slice: build/signoff/skb_slice/report.json says PASS, but changed since: rtl/top/residency_control.sv

   skb_top_x16 (top-x16-route-4), --only, the 23 checks of the run on top-x16-route-3:
   SIGNOFF FAIL skb_top_x16 (not signed off): 22 passed; failed: levels; not run: frozen, routing, antenna, clocks, sdc, constrained, exceptions, rebuilt, goals, faults, record
   PASS  bench        16 of 16 items passed, 1059 s      1,024 sums in 1,030 cycles, lanes 16
   PASS  slack        36 of 36 items passed, 4334 s      setup +12.7 ps at SS, hold +7.3 ps at FF
   PASS  gatesim      24 of 24 items passed, 5171 s
   PASS  ir           2 of 2 items passed, 5723 s        1.55% (VDD) and 1.47% (VSS)
   PASS  mutants      2 of 2 items passed, 8546 s        28 of 30 caught, control draw 15 of 20
   PASS  drc          3 of 3 items passed, 9658 s
   FAIL  levels       0 of 1 items passed, 0 s           the same reason, for skb_slice_x16's run

The slices' whole runs on 75862fc, with ``--record``, on the same files as their runs on c043b8f; their recorded figures came out equal, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   skb_slice (slice-route-8), 36 min:
   SIGNOFF PASS skb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 264 s       setup +10.3 ps at SS, hold +6.9 ps at FF
   PASS  mutants      2 of 2 items passed, 1694 s        30 of 30 caught, control draw 90%
   PASS  gatesim      22 of 22 items passed, 1785 s
   PASS  ir           2 of 2 items passed, 2145 s        0.24% (VDD) and 0.29% (VSS)

   skb_slice_x16 (slice-x16-route-4), 32 min:
   SIGNOFF PASS skb_slice_x16: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed, 446 s       setup +18.5 ps at SS, hold +6.2 ps at FF
   PASS  mutants      2 of 2 items passed, 1513 s        30 of 30 caught, control draw 90%
   PASS  gatesim      22 of 22 items passed, 1925 s
   PASS  ir           2 of 2 items passed, 1900 s        0.24% (VDD) and 0.24% (VSS)


``skb_top`` then ran whole again on the same files as its failing run, with ``--record``, after the slice's run on 75862fc and with nothing else on the machine; its figures replace the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   skb_top (top-route-12), second whole run, 151 min:
   SIGNOFF PASS skb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  bench        16 of 16 items passed, 803 s       1,024 sums in 2,047 cycles
   PASS  coverage     3 of 3 items passed, 832 s         99.5% of lines, 98.8% of branches
   PASS  slack        36 of 36 items passed, 1045 s      setup +36.4 ps at SS, hold +7.4 ps at FF
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 1810 s        1.51% (VDD) and 1.52% (VSS)
   PASS  mutants      2 of 2 items passed, 1962 s        27 of 30 caught, control draw 15 of 20
   PASS  drc          3 of 3 items passed, 2217 s        0 violations in 281 of 1,404 windows
   PASS  routing      6 of 6 items passed, 8414 s        0 of 60,040 signal nets open, 0 violations
   PASS  clocks       16 of 16 items passed, 9050 s      port registers within 16.7 ps of the mean at SS
   PASS  sdc          21 of 21 items passed, 9055 s
   PASS  levels       1 of 1 items passed, 0 s           build/signoff/skb_slice/report.json says PASS

Its mutation check left the same eight survivors as the failing run (three of the 30, five of the control draw of 20), all in ``runs/survivors.rst``.

``skb_top_x16`` then ran whole on ``top-x16-route-4``, with ``--record``, after the 8-lane top's; in its first 13 minutes the hand-off's extraction and boundary constraints ran beside it on one core of their own, and nothing else ran after that; its figures replace the x16 top's rows of ``runs/signoff.csv`` (release 1.2's ``top-x16-route-2`` until then):

.. code-block:: text

   skb_top_x16 (top-x16-route-4), whole run, 131 min:
   SIGNOFF PASS skb_top_x16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  bench        16 of 16 items passed, 772 s       1,024 sums in 1,030 cycles, lanes 16
   PASS  coverage     3 of 3 items passed, 873 s         99.2% of lines, 98.7% of branches
   PASS  slack        36 of 36 items passed, 1208 s      setup +12.7 ps at SS, hold +7.3 ps at FF
   PASS  gatesim      24 of 24 items passed, 830 s
   PASS  ir           2 of 2 items passed, 2027 s        1.55% (VDD) and 1.47% (VSS)
   PASS  mutants      2 of 2 items passed, 2169 s        28 of 30 caught, control draw 15 of 20
   PASS  drc          3 of 3 items passed, 2330 s        0 violations in 286 of 1,430 windows
   PASS  routing      6 of 6 items passed, 7326 s        0 of 57,935 signal nets open, 0 violations
   PASS  clocks       16 of 16 items passed, 7851 s      port registers within 16.8 ps of the mean at SS
   PASS  sdc          21 of 21 items passed, 7862 s
   PASS  levels       1 of 1 items passed, 0 s           build/x16/signoff/skb_slice_x16/report.json says PASS

Its mutation check left the same seven survivors as the ``--only`` run on the same files (two of the 30, five of the control draw of 20), all in ``runs/survivors.rst``.

The mutation check of ``top-route-12`` left one mutant that no earlier run had left, ``closing`` inverted in the unpacker's ``hold``; ``read_path_tb`` now has a case that fails on it (S6 in ``runs/survivors.rst``).
The other survivors of both runs are among those of ``runs/survivors.rst``.

The project's own checks on the new top layouts (``make own-checks`` without its unit benches, and the x16 twin):

- cell check: no barred cell; SLVT 4.5% and 11.9% of the 8-lane top (synthesized, routed), 5.0% and 8.3% of the x16 top.
- floorplan: 83 checks pass at each configuration. Feed points of the slice's IR check match the routed top: 836 a rail at 8 lanes, 836 (VDD) and 880 (VSS) at x16.
- scan shift: 20 slice chains and 100 top chains, 64 bits past each, in both configurations. Four-state check: no unknown control output in either.
- flat timing, 8 lanes: functional +36.4 ps setup and +18.3 ps hold at SS, +256.7 and +6.9 ps at FF; shift +734.7 and +18.3 ps at SS, +845.6 and +7.4 ps at FF. Port registers within +40.9 ps of the mean at SS and -24.0 ps at FF (bar 47.2 ps); in shift mode +39.0 and -24.4 ps (bar 500 ps).
- flat timing, x16: functional +8.8 ps setup and +21.6 ps hold at SS, +239.1 and +7.3 ps at FF; shift +736.4 and +21.6 ps at SS, +846.0 and +7.3 ps at FF. Port registers within +41.9 ps of the mean at SS and +25.0 ps at FF; in shift mode +37.5 and +24.9 ps.

The port registers' spread at SS grew from 33.0 to 40.9 ps (8 lanes) and from 29.7 to 41.9 ps (x16), in both cases at a read sequencer register of slice 2, and stays under the bar of 47.2 ps.

The test command ``.ci/run`` passed 27 of 27 steps on a clean clone of fe39d15 with an empty HOME, in 128 minutes of steps on ten cores at low priority beside the sign-off runs; its first try on cbb02a6 failed ``ci-unit`` on the residency race bench's lost window, which fe39d15 mends.
Release 1.3 is signed off at all four levels: ``skb_slice`` and ``skb_slice_x16`` in their runs on 75862fc above, ``skb_top`` and ``skb_top_x16`` in their whole runs after them.
``make handoff`` then ran at 09012a4 without laying anything out again: 56 files with their manifest, the GDS files equal (SHA-256) to those that the four passing runs read.
Not run on these layouts: the release bars (``make release``).

Release 1.2
-----------

Release 1.2 adds the full-rate derivative and changes the RTL of both configurations (the top's tensor change with a look-ahead, review row X1, and the unpacker's start-up, row X2).
Its figures come from one build folder, laid out from scratch on a new machine, of the flow at commit 292502b with the RTL of c395210 (no RTL has changed since).
The four levels were laid out there (runs ``slice-route-7``, ``top-route-10``, ``slice-x16-route-3``, ``top-x16-route-2``), and the sign-off command ran on each level as a whole, one run at a time, with ``--record``, which wrote ``runs/signoff.csv`` (rows ``skb_slice``, ``skb_top``, ``skb_slice_x16`` and ``skb_top_x16``).

Three flow faults were found on this build and fixed before the tops' runs, each in its own commit:

- ``port_buffers`` (review row C14, 20032e7): setup repair at placement took the buffer of ``dec_tag[4]`` out; the nets between the decoder's control inputs and their own buffers are now held.
- Flat port skew of the x16 top (row C15, 140b303): the tree stage took two leaf buffers of one register each out of the west pass-through column, and ``make flat-timing-x16`` put ``u_passthrough.west_data[165]`` 55.2 ps before the mean at SS (bar 47.2 ps). Only a buffer above half of the column's registers may now go. At 8 lanes the rule now takes out one buffer above the column (13.6 ps), so the 8-lane top was laid out again.
- LVS of the x16 top (292502b): the top's and the slice's DEF both define a via cell ``VIA_VIA45_1_2_58_58`` of different widths, and the GDS merge drew the slice with the top's. The block's cell is now renamed; no other level renames a cell.

The slices were first signed off on layouts made before the last two commits. Laid out again at 292502b, both gave the same DEF, byte for byte.
Their GDS files, streamed again by the script of 292502b, differ from the earlier stream only in date records (the 8-lane slice's, compared record by record with a stream of the same DEF by the earlier script: 242 BGNLIB and BGNSTR records, nothing else), but the top's ``levels`` check asks for a run of the slice on the very file, so both slices' whole runs were repeated on the final files (SIGNOFF PASS, the same figures).

Sign-off runs, in the order they ran:

.. code-block:: text

   skb_slice (slice-route-7), 22 min, on the first stream; repeated on the final GDS in 16 min with the same verdict and figures:
   SIGNOFF PASS skb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 122 s       setup +12.3 ps at SS, hold +6.5 ps at FF
   PASS  gatesim      22 of 22 items passed, 1166 s
   PASS  mutants      2 of 2 items passed, 1238 s        100% caught, control draw 90%
   PASS  ir           2 of 2 items passed, 1302 s        0.29%

   skb_slice_x16 (slice-x16-route-3), 21 min, on the first stream; repeated on the final GDS (see below):
   SIGNOFF PASS skb_slice_x16: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed, 140 s       setup +39.6 ps at SS, hold +8.8 ps at FF
   PASS  gatesim      22 of 22 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1229 s        100% caught, control draw 90%
   PASS  ir           2 of 2 items passed, 1255 s        0.24%

   skb_top_x16 (top-x16-route-2), first whole run, 77 min:
   SIGNOFF FAIL skb_top_x16 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail skb_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  bench        16 of 16 items passed, 386 s       sum_rate 0.994 (1,024 sums in 1,030 cycles), lanes 16
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  slack        36 of 36 items passed, 793 s       setup +6.8 ps at SS, hold +7.1 ps at FF
   PASS  ir           2 of 2 items passed, 1208 s        1.06% (the top's currents alone, see below)
   PASS  mutants      2 of 2 items passed, 1565 s        28 of 30 caught; control draw 75%
   PASS  clocks       16 of 16 items passed, 4595 s

   skb_top (top-route-10), on the final files:
   SIGNOFF PASS skb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  bench        16 of 16 items passed, 481 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  slack        36 of 36 items passed, 555 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  mutants      2 of 2 items passed, 1219 s
   PASS  clocks       16 of 16 items passed, 4175 s

The x16 top's whole run failed ``levels`` alone.
The slice's GDS had been streamed again by the new script of 292502b after the slice's run, which changed only its date records, and the check asks for a run of the slice on the very file.
The slice's whole run was repeated on that file (16 min, same figures), and ``--only levels`` on the top then passed:

.. code-block:: text

   SIGNOFF PASS skb_slice_x16: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  levels       1 of 1 items passed, 19 s

So every check of ``skb_top_x16`` had passed on these files, but not in one whole run; the second whole run below passed.

Before that, the 8-lane top laid out with the flow of 20032e7 passed ``electrical`` (with ``port_buffers``) and ``slack`` in a ``--only`` run (setup +10.6 ps, hold +7.0 ps); a whole run of it was stopped once the tree stage's fix (C15) changed that layout.
Its every finished check had passed (23 of them, up to ``drc``).

The project's own checks ran on the final layouts of both configurations (``make own-checks`` on ``top-route-10``, ``make own-checks-x16`` on ``top-x16-route-2`` before its GDS was streamed again):

- cell check: no barred cell in any of the eight netlists; SLVT 1.7% and 2.9% of the 8-lane slice (synthesized, routed), 4.7% and 9.2% of its top; 1.5% and 2.6% of the x16 slice, 4.8% and 9.3% of its top.
- floorplan: 83 checks pass at each configuration. Feed points of the slice's IR check match the routed top: 836 a rail at 8 lanes, 836 (VDD) and 880 (VSS) at x16.
- scan shift: 20 slice chains and 100 top chains, 64 bits past each, in both configurations. Four-state check: no unknown control output in either. Unit benches pass, with every bad input failing as it must.
- flat timing, 8 lanes: functional +4.4 ps setup and +18.0 ps hold at SS, +234.8 and +6.5 ps at FF; shift +706.9 and +18.0 ps at SS, +836.2 and +6.5 ps at FF. Port registers within +39.4 ps of the mean at SS and +42.9 ps at FF (bar 47.2 ps); in shift mode +42.0 and +49.5 ps (bar 500 ps).
- flat timing, x16: functional +4.8 ps setup and +21.9 ps hold at SS, +222.8 and +7.1 ps at FF; shift +691.5 and +21.9 ps at SS, +827.7 and +7.1 ps at FF. Port registers within +46.3 ps of the mean at SS (``u_passthrough.east_data[61]``) and +33.2 ps at FF; in shift mode -58.3 and -24.1 ps.

The test command ``.ci/run`` ran on a clean clone of 292502b with an empty HOME: 21 of 21 steps in 60 minutes, on three cores beside the sign-off runs.

The release bars then ran on the 8-lane slice alone (the first half of ``make release``, folder ``skb_slice.release``, 15 min), comparing every recorded figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS skb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` collected the views of both configurations from this build once the record was committed (manifest commit 1eb7c16).

Release runs and the x16 top's second whole run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build was left as it stood: ``make slice-gds slice-views top-gds`` and its x16 twin found every stage up to date, and no GDS was streamed again.
``make release-x16`` ran next. The slice's release bars passed, and the top's failed on one recorded figure:

.. code-block:: text

   SIGNOFF PASS skb_slice_x16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       18 of 18 items passed, 0 s

   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 280.61, recorded as 28.838 (within 0.577)
   SIGNOFF FAIL skb_top_x16 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The recorded power was wrong, not the run.
The record came from the first whole run, whose ``levels`` check found no run of the slice on that GDS, and the power check then counted the top alone (28.8 mW).
With the slice's run in place, each slice counts with its own run's 62.9 mW (note ``each skb_slice counts with the 62.94 mW of its own run``), and the block draws 280.6 mW.
The same cause put the top's static IR drop at 1.06% in the first run; with the slices' currents it is 1.55% (VDD) and 1.47% (VSS), within the 2% of the top's share.
Every other recorded figure matched.

A second whole run of the x16 top with ``--record`` (86 min) then passed and renewed its rows of ``runs/signoff.csv`` (only ``power_mw`` changed):

.. code-block:: text

   SIGNOFF PASS skb_top_x16: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  bench        16 of 16 items passed             sum_rate 0.994 (1,024 sums in 1,030 cycles), lanes 16
   PASS  slack        36 of 36 items passed, 676 s      setup +6.8 ps at SS, hold +7.1 ps at FF
   PASS  power        4 of 4 items passed, 667 s        280.6 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 977 s        1.5524 % (at most 2), 10.9 mV at g_slice[2].u_slice
   PASS  mutants      2 of 2 items passed, 1555 s       28 of 30 caught; control draw 15 of 20
   PASS  clocks       16 of 16 items passed, 5153 s
   PASS  levels       1 of 1 items passed, 0 s

The 8-lane top's release bars (the second command of ``make release``, folder ``skb_top.release``, 70 min) passed on the same build; the slice's, the first command, had passed before on the same files:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS skb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The x16 top's release bars (the second command of ``make release-x16``, folder ``skb_top.release``, 78 min) then passed against the renewed record:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 4616 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS skb_top_x16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` collected the views of both configurations again from the unchanged build (manifest commit 78a727c, 56 files).

After the sign-off runs, the head-spill unit bench gained three cases with a decoder read running (commit f2fccb7); the RTL and the layouts are unchanged.
It tells inside the top whether a wait ended on a segment freed by the spill or by the read, and finds 6 of 261 judged waits (4 at 8 lanes, 2 at 16) where ``enc_ready`` rises 11 cycles after the last ``SPILL_LINE`` instead of the interface's 10.
In each, an unpacker read of the same bank held off the slice's first write into the new segment for one cycle.
The bench's normal run lets exactly this form through as a listed miss (``signoff/pending``) and ``make head-spill-strict`` fails on it; the copy of the RTL that frees a segment one cycle early fails every new case.

The DRC deck ran on a fifth of each top's windows (281 of 1,404 at 8 lanes, 286 of 1,430 at x16), as in every top run.

Release 1.1
-----------

Release 1.1 comes from one clean build of commit 68cfcc3.
A fresh clone of that commit, with an empty build folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in 92 minutes.
It synthesized and laid out both levels (runs ``slice-route-5`` and ``top-route-8``), ran the whole sign-off of each and the project's own checks, and wrote ``runs/signoff.csv``.
``make release`` then ran the sign-off command with the release bars at each level on the same build.
The slice's routed DEF is the same file as that of ``slice-route-4``. The top differs from ``top-route-7`` by a buffer in front of each slice's clock pin and the ECO's slew repair (``port_skew.rst``).

.. code-block:: text

   SIGNOFF PASS skb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  clocks       16 of 16 items passed, 3300 s
   PASS  ir           2 of 2 items passed, 1137 s         (top: 1.50% VDD, 1.52% VSS; slice: 0.24%, 0.24%)
   PASS  mutants      2 of 2 items passed, 1956 s         29 of 30 caught; control draw 17 of 20

The release runs on the same build (``make release``, folders ``skb_slice.release`` and ``skb_top.release``, 77 minutes) compared every recorded figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS skb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS skb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==================  =================  =================  ===============  ===============
figure              ``slice-route-4``  ``slice-route-5``  ``top-route-7``  ``top-route-8``
==================  =================  =================  ===============  ===============
verdict             PASS               PASS               PASS             PASS
setup at SS         +13.1 ps           +13.1 ps           +14.0 ps         +15.1 ps
hold at FF          +7.4 ps            +7.4 ps            +7.2 ps          +8.0 ps
port skew, alone    19.1 ps            19.1 ps            30.0 ps          30.4 ps
IR drop VDD / VSS   0.24% / 0.24%      0.24% / 0.24%      1.50% / 1.52%    1.50% / 1.52%
placed cells        34,611             34,611             53,958           53,271
hold buffers        2,066              2,066              6,975            6,896
power               61.0 mW            61.0 mW            271.6 mW         271.4 mW
==================  =================  =================  ===============  ===============

The project's own checks passed on the same build (``make own-checks``, run by ``make signoff``):

- cell check: 0 barred cells in all four netlists; SLVT 1.7% and 2.7% of the slice (synthesized, routed), 2.0% and 5.4% of the top.
- floorplan: 83 checks pass. Feed points of the slice's IR check: 836 a rail, matching the routed top.
- scan shift: 20 slice chains and 100 top chains, 64 bits past each. Four-state check: no unknown control output. Unit benches pass.
- flat timing: functional +20.6 ps setup and +23.8 ps hold at SS, +237.9 and +8.0 ps at FF; shift mode +734.7 and +23.8 ps at SS, +847.1 and +8.0 ps at FF.
  The clock at port registers stands within -26.0 ps of the mean at SS and -32.0 ps at FF in the functional mode (at most 47.2 ps), and within 38.2 ps in shift mode (at most 500 ps).

The hand-off views were collected from the same build by ``make handoff`` (runs ``slice-route-5`` and ``top-route-8``) once the checkout had been brought to the release commit, whose changes since 68cfcc3 touch no input of a layout stage.

The Liberty views of both levels are written from the functional constraints.
Views written from the shift constraints on the same layouts (a build of the working tree with the same DEF files) came out the same within 0.01 ps at every corner, so the views serve both modes; ``scan_en`` has no arcs in either, since both modes hold it constant.

Not checked in release 1.1: the DRC deck ran on a fifth of the top's windows (281 of 1,404), as in every top run.

Release 1.0
-----------

Release 1.0 comes from one clean build of commit 2e89220.
A fresh clone of that commit, with an empty build folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``.
It synthesized and laid out both levels (runs ``slice-route-4`` and ``top-route-7``), ran the whole sign-off of each, and wrote ``runs/signoff.csv``.
``make release`` then ran the sign-off command with the release bars at each level on the same build.

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS skb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed        (top: 1.50% VDD, 1.52% VSS; slice: 0.24%, 0.24%)
   PASS  mutants      2 of 2 items passed        29 of 30 caught; control draw 17 of 20
   PASS  levels       1 of 1 items passed        build/signoff/skb_slice/report.json says PASS

The release runs on the same build (``make release``, folders ``skb_slice.release`` and ``skb_top.release``) compared every recorded figure with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS skb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   SIGNOFF PASS skb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==================  =================  =================  ===============  ===============
figure              ``slice-route-3``  ``slice-route-4``  ``top-route-6``  ``top-route-7``
==================  =================  =================  ===============  ===============
verdict             PASS               PASS               FAIL (ir)        PASS
setup at SS         +40.5 ps           +13.1 ps           +9.0 ps          +14.0 ps
hold at FF          +8.4 ps            +7.4 ps            +6.9 ps          +7.2 ps
IR drop VDD / VSS   0.38% / 0.29%      0.24% / 0.24%      2.09% / 2.53%    1.50% / 1.52%
placed cells        35,067             34,611             53,676           53,958
mutants at the top  -                  -                  26 of 30         29 of 30
==================  =================  =================  ===============  ===============

The slice's setup margin fell from +40.5 to +13.1 ps between the two layouts. Its tightest ends are now input ports (``sum_pop`` into the egress), whose hold cells set how much of the window is left; which of the changes (the RTL without M1 to M3, the output buffers kept from sizing) moved it was not analysed.

Own checks of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` stopped after both sign-off runs on the floorplan check of the routed top: the check still expected the plan's M8 pitch of 10 um and found 5 um (``VDD M8 straps: 49 straps, pitch [5.0] um``).
The check's constant was set to the new pitch (commit after 2e89220), and ``make own-checks`` ran again on the same build:

- cell check: 0 barred cells in all four netlists; SLVT 1.7% and 2.7% of the slice (synthesized, routed), 2.0% and 7.0% of the top.
- floorplan: 83 checks pass. Feed points of the slice's IR check: 836 a rail, matching the routed top.
- scan shift: 20 slice chains and 100 top chains, 64 bits past each. Four-state check: no unknown control output. Unit benches pass.
- flat timing: functional +23.6 ps setup and +5.1 ps hold at SS, +251.0 and +7.2 ps at FF; shift mode +733.4 and +22.5 ps at SS and passes at FF.
  The skew at port registers **fails**: a slice's egress register stands 50.2 ps before the mean clock arrival of the block's port registers at SS in the functional mode, against 47.2 ps (-27.4 ps at FF).
  Each level alone passes sign-off's port skew check (slice 19.1 ps, top 30.0 ps), so the miss comes from the top's tree reaching the slices' clock pins early.
  It stands in ``signoff/pending``.

The hand-off views were built from the same build by ``make handoff`` (runs ``slice-route-4`` and ``top-route-7``), once the checkout had been brought to the release commit, whose changes since 2e89220 touch no input of a layout stage, so the manifest names the release commit.

Not checked in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The DRC deck ran on a fifth of the top's windows (281 of 1,404), as in every top run.
The slice's Liberty views are for the functional mode only.
