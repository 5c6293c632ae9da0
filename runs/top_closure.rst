Top closure: hold padding on estimated clock wires
==================================================

The routed top of the committed floorplan (see the run record *Top floorplan: control column, north repeaters and pass-through ports*) missed setup at SS by 14.6 ps in the sign-off slack check.
Of its 64 failing ends, 52 were weight broadcast inputs into the first pass-through stage, 11 were decoder inputs into the stream control's port registers, and one was an address pin of the segment table.
Hold passed by 11.7 ps.
The top RTL has changed since (``chain_reader`` and ``residency_control``), so every later run starts from a new synthesis of the top.

Cause
-----

We timed the routed database with the flow's extraction.
Each failing weight broadcast input carried five delay cells, and its hold slack at FF was far above the margin of 15 ps:

::

    wb_in_data[173] -> u_passthrough.west_data[173], slow corner, setup
      425.0  972.0 v input external delay
       11.0  983.0 v wb_in_data[173] (in)
       85.3 1068.3 v hold13297/Y (HB3xp67_ASAP7_75t_R)
       84.9 1153.2 v hold13298/Y (HB3xp67_ASAP7_75t_R)
       81.7 1234.9 v hold13299/Y (HB3xp67_ASAP7_75t_R)
       42.7 1277.6 v hold14188/Y (HB1xp67_ASAP7_75t_R)
      115.8 1393.4 v hold21379/Y (HB4xp67_ASAP7_75t_R)
                   -30.6   slack (VIOLATED)

    the same path, fast corner, hold
                    85.9   slack (MET)

The cells came from the two hold repairs before detailed routing, after the clock tree and on the global routes.
Both time the tree on estimated wires.
The west column is clocked through a branch that runs about 260 um from the root at the middle of the north edge, much of it in long wires.
The estimates put every branch later than extraction does, but that one most, by 65 ps at FF against 29 ps for the reference register of the input delays.
Hold repair on these inputs has to cover the late arrival at the west register less the early arrival at the reference register, at FF:

==================================  ==================  =======================  ==========
timed on                            west register (ps)  reference register (ps)  difference
==================================  ==================  =======================  ==========
placement estimate, after the tree  344.7               282.9                    61.8
global routes                       384.0               290.4                    93.6
extracted wires                     319.4               261.6                    57.8
==================================  ==================  =======================  ==========

The repair on the global routes therefore padded these inputs for some 35 ps more at FF than the routed layout needs, on top of its margin.
On extracted wires they kept 63 to 86 ps of hold slack at FF in the runs with a margin of 15 ps.
A delay cell is about 2.9 times slower at SS than at FF, so each picosecond of surplus hold at FF costs about three of setup at SS.
The west column's clock also arrives later against the mean at FF (21 ps) than at SS (12 ps), because its long wires slow less from FF to SS than the cells of the other branches do.
That alone would still leave these inputs more than 200 ps between hold at FF and setup at SS.

Fix
---

- The top's final database now comes from an ECO stage on the routed layout (``flow/skb_top/eco.tcl``, the make stage ``final`` of the top).
  It extracts the routed wires and times both corners.
  On each end that misses a setup margin of 10 ps at SS, it takes out delay cells of the path, the slowest first, as long as the hold slack at FF stays above 5 ps and a guard of 5 ps for the new wire.
  It then repairs setup with a margin of 10 ps and hold with a margin of 5 ps, routes the changed nets again, and fills, checks and writes the final views as the common finishing step does.
- The hold margin of the repairs before detailed routing is 5 ps instead of 15, because hold is now repaired once more on extracted wires.
  This alone took the worst setup slack on extracted wires from -23.3 to -13.0 ps, and the cells of those two hold repairs from 10,961 to 9,605.
- The clock tree is unchanged.
  A tree that brings the west column in at the mean at both corners would leave less for the ECO to do, but the inputs' window is wide enough without it.

On the final run the ECO took out 684 surplus delay cells, and its hold repair put in 658, mostly on scan paths between the west column's registers.
The detailed router left no markers, and the incremental global route no overflow.

Results
-------

Each sign-off figure is from ``signoff run signoff/skb_top.toml --only slack,electrical`` on the layout of that run, with the views of the routed slice, so paths through the top SRAMs are estimates.
The flow's figures are from its own extraction, before the ECO for the first two runs and after it for the others.

===============================  ================  ===============  ================  ===============
figure                           floorplan record  new RTL, no ECO  ECO, sizing only  this flow
===============================  ================  ===============  ================  ===============
top RTL                          older             new              new               new
hold margin before routing (ps)  15                15               15                5
ECO                              none              none             repair only       trim and repair
flow, setup / hold (ps)          -30.6 / +3.2      -23.3 / +8.2     +7.0 / +14.1      +8.5 / +7.5
sign-off setup at SS (ps)        -14.6             -2.7             +15.0             +13.8
sign-off failing ends, in all    64, -277 ps       9, -7.0 ps       0                 0
sign-off hold (ps)               +11.7             +5.5             +13.3             +7.5
sign-off slew, capacitance       pass              pass             pass              pass
===============================  ================  ===============  ================  ===============

With the new RTL and the flow as it was, 8 of the 9 failing ends were decoder inputs, padded like the weight broadcast inputs (three delay cells on ``dec_data[241]``), and the flow's extraction read the worst end 20 ps worse than sign-off.
The run "ECO, sizing only" had the ECO stage without the removal of surplus cells.
Its setup repair only resized cells, and the weight broadcast inputs kept 63 ps of hold slack at FF.
In the final run the worst setup ends at SS are the weight broadcast inputs (+13.8 ps) and the decoder inputs (+16.3 ps), and the segment table's worst pin has +30.3 ps.
The worst hold ends are scan paths inside the west column (+7.5 ps at FF, in both modes).

Time of each stage of the final run, on four cores with four threads:

=============================  =======
stage                          minutes
=============================  =======
synthesis                      0.3
floorplan to scan swap         0.2
placement                      0.7
clock tree                     0.3
global routing                 0.45
detailed routing               0.5
ECO, fill and final views      0.35
sign-off slack and electrical  5.5
=============================  =======

What was not checked
--------------------

- The sign-off check of clock arrival at port registers was started on the run "ECO, sizing only" and on the final run, and stopped unfinished after 19 and 29 minutes.
  Its result is not known.
- The whole sign-off of the top, flat timing across both levels, equivalence of the routed netlist, IR drop, DRC and LVS were not run.
- The floorplan check, the top GDS and both pictures were built from the final run, and the floorplan check passes.
