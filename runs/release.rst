Clean build and release 1.0
===========================

Release 1.0 comes from one clean build of commit 2e89220.
A fresh clone of that commit, with an empty build folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``.
It synthesized and laid out both levels (runs ``slice-route-4`` and ``top-route-7``), ran the whole sign-off of each, and wrote ``runs/signoff.csv``.
``make release`` then ran the sign-off command with the release bars at each level on the same build.

Sign-off
--------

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

The project's own checks
------------------------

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

Not checked
-----------

The DRC deck ran on a fifth of the top's windows (281 of 1,404), as in every top run.
The slice's Liberty views are for the functional mode only.
