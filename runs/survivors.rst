Surviving mutants of release 1.3
================================

The sign-off mutation checks of release 1.3 passed at all four levels, but ten mutants outlived the top-level testbench in at least one of them.
The runs are ``top-route-11`` and ``slice-route-8`` (whole runs) and ``top-x16-route-3`` (``--only``) and ``slice-x16-route-4`` (whole run), all on the RTL of c043b8f.
The mutation check of the 8-lane top's next run, ``top-route-12`` on the RTL of 75862fc, left one more (S6), and the ``--only`` run of ``top-x16-route-4`` none that is not in the table.
The top-level testbench is held, so we gave each survivor a check in the unit benches and a copy of the RTL with exactly that change, which the check must fail.
``make survivors-top-fails survivors-slice-fails`` builds and runs the copies, and the test command runs both targets.
The pass runs of the extended benches are part of ``make ci-unit``.

Survivors and checks
--------------------

=====  ==========================================  =============  ===========================================================
item   change                                      levels         check that fails on the copy
=====  ==========================================  =============  ===========================================================
T1     ``prefetch_scheduler.sv:24`` look-ahead      both tops      ``tensor_change_tb``: the next tag's first beat is taken 7
       search's state test stuck at 1                             cycles after its offer, not 1
T2     ``spill_engine.sv:217`` bit 4 of the          x16 top        ``head_spill_tb``: a later head spill sends segment 0's
       closed count inverted in the LINK test                     lines (``SPILL_LINE ... carries ..., expected ...``)
T3     ``clock_gate.sv:13`` decoder input gate of   both tops      ``tensor_change_tb``: the group's input register is clocked
       group 2 held open                                          more often than the ports load it
T4     ``residency_control.sv:841`` bit 1 of         both tops      none, equivalent (below)
       ``settle`` inverted in its decrement
T5     ``chain_reader.sv:209`` look-ahead's          both tops      ``tensor_change_tb``: as T1
       descriptor request stuck at 0
S1     ``requant_lanes.sv:164`` low-half gate        8-lane top     ``read_path_tb``: the low-half result register is clocked
       open in the high pass                                      twice a group (8 lanes only; the gate exists only there)
S2     ``line_unpacker.sv:113`` group ready on       both tops      ``read_path_tb``, new phase: with the second segment held
       two real lines stuck at 0                                  back, 11 groups are taken from the first one's 8 lines,
                                                                  not 13
S3     ``line_unpacker.sv:248`` place 1's load by    both tops      none (below)
       a pad stuck at 0
S4     ``bank_control.sv:118`` bank 0's read gate    both slices    ``slice_traffic_tb``: bank 0's read registers are clocked
       held open                                                  every cycle, not in the two after each read
S5     ``line_unpacker.sv:113`` start term of      both slices    ``read_path_tb``: refetch latency 9 cycles, over the limit
       group ready stuck at 0                                     of 7
S6     ``line_unpacker.sv:120`` ``closing``        8-lane top     ``read_path_tb``, new case: a tensor handed over in a
       inverted in ``hold``                                       stall with the window empty overruns the line buffer, and
                                                                  all 40 of its sums are wrong
=====  ==========================================  =============  ===========================================================

Each copy is caught at 8 and at 16 lanes, S1 at 8 alone.
T2 was already caught at 8 lanes by the testbench's ``oversize`` case, whose head spill meets 17 closed segments in a slice; at 16 lanes it does not.
The unit bench's ``reading`` cases meet 17 closed segments at a LINK step at both lane counts, and ``head_spill_tb`` now fails if no LINK step of a full run sees 17, so that the case cannot drift away unnoticed.
A copy of the bench that asks for 18, which no run meets, failed with ``no LINK step found 18 closed segments in its slice``.

S6 keeps lines out of the unpacker window in every stall that is not a close, and lets the next tensor's lines in while a close waits on a stall.
The read sequencer counts on the window taking lines during a stall, so a tensor handed over in a stall with an empty window gets six lines for a three-line buffer, whose count wraps.
The RTL's assertion ``held_while_closing`` reads the changed ``hold``, so on the copy it checks the changed rule and fires only where a pad is loaded in a stall, as in some runs of ``read_ends_tb``, ``refetch_room_tb`` and ``read_path_tb``.
``buffer_room`` fires on the overrun.
The random back-pressure phase of ``read_path_tb`` already failed on the copy with its default seed, but at 8 lanes it passed from seeds 1, 2 and 5 of 1 to 5, so the new case sets up the stall itself.
Its second half hands the next tensor over while a close waits on a stall, and fails with 2 wrong sums on a copy with ``hold`` tied to 0, at both lane counts.
Of the other unit benches, ``read_ends_tb``, ``refetch_room_tb`` and ``residency_race_tb`` also failed on the S6 copy at both lane counts, and ``slice_traffic_tb``, ``tensor_change_tb``, ``head_spill_tb`` and ``reset_meet_tb`` passed.

T3, S1 and S4 change only clock-gate enables, and their registers load the same values either way, so the ports cannot show them.
Their checks count the gated clocks' rising edges inside the design against the loads that the ports ask for.

Left without a check
--------------------

- T4. ``settle`` is loaded with 2 on reset or a search flush, counts down while nonzero, and is read only as zero. The RTL counts 2, 1, 0 and the copy 2, 3, 0, so from any reset both reach zero on the same edge. eqcheck proved the counter alone equal to the copy's from reset (and found a control copy with a reset value of 1 not equal); the whole of ``residency_control`` was not compared. Without a reset, or after a scan load of 1 or 3, the two differ.
- S3. Place 1 of the unpacker window keeps its old contents where the RTL loads a pad. No control register, offset table or group reads a pad's bytes, so sums, pops and frees are unchanged. Port traces of the RTL and the copy were equal in ``read_path_tb`` and ``slice_traffic_tb`` at both lane counts with several seeds, and in a scratch stress case of one-line tensors in which the changed load happened 9 to 22 times a run. That stress case is not in the repository.

T3, S1, S3 and S4 would also show in a scan capture with the gate's enable low, which only the stitched netlist has, and no test of the project runs such a capture.

Times
-----

``survivors-top-fails`` took 407 to 503 s and ``survivors-slice-fails`` 488 s on two cores each, almost all of it in building the fifteen copies.
With S6's two copies added, ``survivors-slice-fails`` took 820 s on two cores of a machine busy with other runs.
