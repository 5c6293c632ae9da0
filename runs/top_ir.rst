IR drop at the top with each slice's power
==========================================

The whole run of ``top-route-6`` failed only the IR check, once each slice drew the power of its own sign-off run:

.. code-block:: text

   ir/VDD.log  Worstcase IR drop: 1.46e-02 V   Percentage drop  : 2.09 %
   ir/VSS.log  Worstcase IR drop: 1.77e-02 V   Percentage drop  : 2.53 %
   VSS.voltage.csv  g_slice\[1\].u_slice,VSS,M1,178.0920,147.4260,0.017722

Cause
-----

The check gives a hardened slice its whole current at one node, placed where the slice's supply pins are centred (y = 136.6 um for VDD and 147.4 um for VSS in each slice).
From there the current runs along the slice's M5 straps to the nearest crossing of an M8 strap of its rail.
With M8 at 10 um for each rail, the VSS node sat 3.3 um from one crossing and 6.7 um from the other, and the currents read in ``VSS.current.csv`` were about 2 mA on each of the slice's 19 straps.
All four slices read the same 17.7 mV, so the drop was the grid's geometry and not a local weakness.
The descriptor SRAM's 14.6 mV on VDD had the same form, its current spreading from the centre of its M4 pins to the M8 straps above.

Two earlier attempts are in the closure record (``closure.rst``): M5 straps over the top SRAMs at 1.08 um, which gave 1.80% on VDD at ``top-drc-1`` but a slew miss of 6 ps at ``top-grid-4``, and one cut column on the slice straps at ``top-grid-4``.
Neither reached the VSS drop at the slices.

Fix
---

- M8 runs at 5 um for each rail over the whole die. A strap of M8 wider than 1 um needs 1 um of spacing (M8.S.8), so the straps are 1.44 um wide with 1.06 um between them, and each via stack from M5 has 9 rows of cuts under the narrower strap instead of 13.
- The slice's IR check is fed at the new crossings, 836 points a rail. ``scripts/slice_feed.py`` writes the table in ``signoff/skb_slice.toml`` from the top's DEF and the slice's LEF, and ``make check-slice-feed`` compares it with the routed top. With the old table on the new grid the check failed (418 points given, 836 crossings in the layout), and ``make check-slice-feed-fails`` moves one point and expects the failure.

The IR figures of the trial layouts were read with the check's own script, run in OpenROAD on each layout's DEF with the instance powers of the ``top-route-6`` run (it reproduced 2.09% and 2.53% on that run's DEF).
New cells of a trial layout have no power in that reading.

=============================  ===========  ===========  ==============
run                            top VDD      top VSS      slice VDD/VSS
=============================  ===========  ===========  ==============
``top-route-6`` (M8 at 10 um)  2.09%        2.53%        0.38% / 0.29%
``top-grid-5`` (M8 at 5 um)    1.51%        1.53%        0.24% / 0.21%
``top-grid-6`` (same, ECO)     1.51%        1.53%        0.24% / 0.21%
=============================  ===========  ===========  ==============

The slice's figures on the new feed are from ``signoff run --only ir`` at the slice (run ``slice-ir-2``); the levels then add to at most 1.77%.

Timing after the grid change
----------------------------

The first trial with the new grid (``top-grid-5``) passed the electrical check and missed setup at one end:

.. code-block:: text

   fail setup/func/SS: -0.032982 ns (at least 0), u_passthrough.west_data[466]$_DFF_P_/QN to u_passthrough.east_data[466]$_DFF_P_/D

The last two cells of that crossing were inverters that the ECO stage had added, and their output net read 30.1 fF in the router's extraction and 33.2 fF in sign-off's.
Over all nets the two extractions agreed on average (sign-off 3% lower in total), but single nets ranged from 0.64 to 1.34 times the router's value, so a margin of 10 ps did not cover a repaired long net.
The ECO stage now writes the routed layout as DEF and extracts it with OpenROAD as sign-off does (``flow/common/extract_def.tcl``), repairs and routes, and then extracts, repairs and routes once more, on the same extraction.

==============================  ============  ===============  ===========
run                             flow setup    sign-off setup   sign-off hold
==============================  ============  ===============  ===========
``top-grid-5``                  -0.0 ps       -33.0 ps         +6.5 ps
``top-grid-6``                  +0.5 ps       +3.5 ps          +6.5 ps
==============================  ============  ===============  ===========

In ``top-grid-6`` the first ECO round found -40.5 ps on sign-off's extraction and left -3.2 ps, and the second added 14 cells and left +0.5 ps.
The ends nearest the limit are input ports whose hold cells fix their fast-corner hold, so setup there can only be bought with hold.

Not checked
-----------

The DRC of the new via stacks rests on the run of ``top-grid-6``, which covers the deck's windows as every top run does (a fifth of them).
The IR figures of the trial layouts are readings of the check's script, not sign-off runs; the whole run of the final layout gives the recorded ones.
