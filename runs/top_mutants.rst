Top mutation check
==================

The mutation check of the top (``signoff run signoff/skb_top.toml --only mutants``) stood at 24 of 30 caught, against a bar of 26.
Its draw and its bar were kept.
Six mutants survived, and two of them change what the ports show in a case that the bench did not reach.

Survivors and causes
--------------------

- ``ingress_space.sv:25``, ``offered[0]`` stuck at 1 in slice 2's encoder space flag.
  After a stall the flag rises one cycle late, so ``enc_ready`` gives one more bubble.
  The bench had no run in which one slice alone stalls the writer, so the extra cycle never showed.
- ``spill_engine.sv:214``, bit 4 of ``closed_here`` inverted in the test for a head segment that is the slice's only closed one.
  With one closed segment the head's link is then read from its entry, which only takes a few cycles more.
  With 17 closed segments the link is not read, and the next head spill starts from segment 0.
  The head spills of the bench all had one to seven closed segments.
- ``requant_lanes.sv:148``, the low-half gate of the lanes open in the high pass too.
  The low-half register then loads the high half after the egress has taken the sum, which no port shows.
- ``chain_writer.sv:153``, ``line_packer.sv:76`` and ``segment_table.sv:89`` change logic that no input reaches or that nothing reads.
  They are findings on the RTL, not gaps in the bench.

Bench changes
-------------

``test=oversize`` gained four rounds, one for each slice.
A tensor dense in one slice (670 groups, 48 of its 64 segments) is read with the sums held, and a second tensor dense in the same slice (400 groups) is written beside it.
The writer finds no victim and spills its own head with 17 closed segments in that slice, so the DMA model checks every line that the head spills send.
The bench records ``enc_ready`` from the writer's first beat to its last, and the four records must be equal, because the slices are identical and the top treats a stall from any one of them alike.

The read path's unit bench counts the edges of the low-half gated clock at 8 lanes, which must equal the number of groups.

Results
-------

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
mutants caught, all (bar 26 of 30)     24          26
mutants caught, control (bar 14)       not read    17
``test=oversize`` cycles               52,101      70,770
RTL simulation, all 12 runs            6.4 s       12.6 s
coverage, lines                        not run     99.4%
coverage, branches                     not run     98.8%
=====================================  ==========  ==========

The two new checks failed on their mutants in the mutation run:

::

    28: BENCH FAIL cycle 66083: writing stalled by slice 2: enc_ready differs from slice 0 at cycle 284 of 666 and 665
    20: BENCH FAIL cycle 53379: SPILL_LINE of tag 8 slice 0 line 16 carries b158b2dc..., expected ca87ffff...

The unit bench failed on a copy of ``requant_lanes.sv`` with the mutant applied:

::

    the low-half result register was clocked 5514 times for 2757 groups

The mutation check took 1,290 s on two cores.
Most of it went to the command's equivalence proofs of the survivors, which it now runs and which end undecided.

Still open
----------

- ``requant_lanes.sv:148`` survives.
  Its only effect is power, and the sign-off bench may not look inside the design.
  The unit bench covers it.
- ``chain_writer.sv:153``, ``line_packer.sv:76`` and ``segment_table.sv:89`` survive until the dead logic is removed.
- Neither the interface nor the specification gives the cycle in which ``enc_ready`` rises after a stall, or when a head spill ends, in terms of the ports.
  The bench compares the slices with each other and does not check a fixed latency.
