Clean builds and releases
=========================

Release 1.2, in progress
------------------------

Release 1.2 adds the full-rate derivative and changes the RTL of both configurations (the top's tensor change with a look-ahead, review row X1, and the unpacker's start-up, row X2).
A fresh clone of commit c395210, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` on ten cores, while the test command ran beside it on five.
It laid out the 8-lane levels again (runs ``slice-route-6`` and ``top-route-9``), ran the whole sign-off of each and the project's own checks, and wrote ``runs/signoff.csv``.
A first start of this run, on commit bb686b0, failed the slice's gate-level simulation: every run from a start with all registers at one tripped the new assertion ``fast_resident`` at time 0, before any reset. The assertions now wait for the reset, as the older ones do (c395210).

.. code-block:: text

   SIGNOFF PASS skb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      22 of 22 items passed, 1044 s
   PASS  mutants      2 of 2 items passed, 1178 s         slice run: 100% caught, control draw 90%
   PASS  ir           2 of 2 items passed, 1274 s         0.29%
   SIGNOFF FAIL skb_top (not signed off): 28 passed; failed: electrical
   FAIL  electrical   12 of 13 items passed, 1153 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dec_tag[4]
   PASS  slack        36 of 36 items passed, 1154 s        setup +11.0 ps at SS, hold +7.2 ps at FF
   PASS  ir           2 of 2 items passed, 1547 s         1.52%
   PASS  mutants      2 of 2 items passed, 2555 s         28 of 30 caught; control draw 15 of 20

The top's rows in ``runs/signoff.csv`` were written by this failing run. The make run stopped at the top, so the project's own checks did not run on this build.

The derivative was laid out in the working build folder from files equal to c395210 in everything that the design and the flow read (``slice-x16-route-2``, ``top-x16-route-1``), and its levels were judged by groups of checks, not by a whole run:

.. code-block:: text

   skb_slice_x16: every group up to the bench passed (a run stopped before gate-level simulation), then
   PASS  gatesim      22 of 22 items passed, 1336 s
   PASS  ir           2 of 2 items passed, 1372 s         0.24%, fed at the x16 top's M8 crossings
   PASS  drc          3 of 3 items passed, 1556 s
   skb_top_x16:
   PASS  electrical   13 of 13 items passed, 534 s
   PASS  parasitics   3 of 3 items passed, 537 s
   PASS  slack        36 of 36 items passed, 538 s        setup +13.2 ps at SS, hold +7.2 ps at FF
   PASS  corners      11 of 11 items passed, 538 s

The test command on a clean clone of c395210 gave, for the derivative, bench 16 of 16 with the workload at 1,024 sums in 1,030 cycles, 99.2% of lines and 98.7% of branches, and 28 of 30 mutants (control draw 15 of 20); for the 8-lane block 1,024 sums in 2,047 cycles and the same mutant figures.

Not run in this session: the whole sign-off of both derivative levels with its record, flat timing and own checks of the derivative, ``make release`` for either configuration, and ``make handoff``.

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
