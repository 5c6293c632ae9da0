Runs
====

One row for each run that reached a stage worth recording.
Slack is worst setup slack (WNS) and its total (TNS) at SS, with ideal clocks before the clock tree and propagated clocks after it.
Hold is worst hold slack at FF.
Overflow is the global router's count of gcell edges over their adjusted capacity, and of edges short of tracks.
Area is standard-cell area in um2, without macros.
A dash means that the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - trial-synthesis-16
     - skb_slice
     - synthesis, ``LANES`` = 16
     - +2 (estimate)
     - 0
     - -
     - -
     - -
     - 4,852
     - ``trial_synthesis.rst``
   * - trial-synthesis-8
     - skb_slice
     - synthesis, ``LANES`` = 8
     - +2 (estimate)
     - 0
     - -
     - -
     - -
     - 4,457
     - ``trial_synthesis.rst``
   * - slice-place-2
     - skb_slice
     - placement, commit 68eb617
     - +92.1
     - 0
     - -
     - -
     - -
     - 5,639
     - -
   * - slice-route-1
     - skb_slice
     - routed, fill, GDS, views, whole sign-off, commit 68eb617
     - +5.6
     - 0
     - +0.5
     - 4 over adjusted capacity, 0 short
     - 0
     - 6,088
     - ``slice_route.rst``
   * - top-place-1
     - skb_top
     - placement on the first floorplan, commit 68eb617
     - -326.4
     - -7,004
     - -
     - 205% demand
     - -
     - -
     - ``top_floorplan.rst``
   * - top-route-1
     - skb_top
     - routed on the wider control column, old chain reader, ``--only slack,electrical``
     - -14.6
     - -277
     - +11.7
     - 0 short
     - 0 (router)
     - -
     - ``top_floorplan.rst``
   * - top-route-2
     - skb_top
     - routed, GDS, commit 8dc1127, flow's own extraction
     - -23.3
     - -396
     - +8.2
     - 936 over adjusted capacity, 0 short
     - 0 (router)
     - -
     - ``top_closure.rst``
   * - top-route-3
     - skb_top
     - routed with the ECO stage, GDS, whole sign-off, commit defdec1
     - +17.0
     - 0
     - +7.9
     - 938 over adjusted capacity, 0 short
     - 2,997 in two rules (deck, 281 of 1,404 windows)
     - -
     - ``top_signoff.rst``
   * - top-route-4
     - skb_top
     - routed, wider supply grid, commit bedd566, IR, slack, electrical, routing and grid checks
     - +0.2
     - 0
     - +7.3
     - not read
     - 0 (router)
     - -
     - ``top_signoff.rst``
   * - slice-route-2
     - skb_slice
     - routed, chains stitched again by clock leaf, views, slack and electrical checks
     - +40.5
     - 0
     - +8.4
     - 1 over adjusted capacity, 0 short
     - 0 (router)
     - -
     - ``hold_repair.rst``
   * - top-route-5
     - skb_top
     - routed with slice-route-2, chains by clock leaf, west column at the mean, slack and electrical checks
     - +22.9
     - 0
     - +7.4
     - 1,678 over adjusted capacity, 0 short
     - 0 (router)
     - -
     - ``hold_repair.rst``
   * - top-grid-1
     - skb_top
     - routed with the split-cut grid and the slice's single-cut SRAM pin vias, repairs aiming at 0 ps, slack and electrical checks
     - -0.06
     - -0.06
     - +7.5
     - not read
     - 0 (router)
     - -
     - ``closure.rst``
   * - top-grid-2
     - skb_top
     - as top-grid-1, repairs before routing keeping 20 ps, flow's own report only
     - -0.4 (flow)
     - -
     - +7.6 (flow)
     - not read
     - 0 (router)
     - -
     - ``closure.rst``
   * - top-grid-3
     - skb_top
     - as top-grid-1, repairs before routing keeping 10 ps, slack and electrical checks
     - +9.0
     - 0
     - +6.9
     - not read
     - 0 (router)
     - -
     - ``closure.rst``
   * - top-mutants
     - skb_top
     - mutation check with the bench's head-spill rounds
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_mutants.rst``
   * - slice-route-3
     - skb_slice
     - clean build of commit eca4d52, routed, GDS, views, whole sign-off (SIGNOFF PASS with the record written)
     - +40.5
     - 0
     - +8.4
     - not read
     - 0
     - 5,973
     - ``closure.rst``
   * - top-route-6
     - skb_top
     - clean build of commit eca4d52 (layout of top-grid-3), routed, GDS, whole sign-off with the record written
     - +9.0
     - 0
     - +6.9
     - not read
     - 0 (281 of 1,404 windows)
     - -
     - ``closure.rst``
   * - top-drc-1
     - skb_top
     - top of commit e78f571 with the split-cut grid, single-cut SRAM pin vias and SRAM straps at 1.08 um; DRC, slack, electrical, routing, grid and IR checks
     - +11.1
     - 0
     - +7.2
     - not read
     - 0 (281 of 1,404 windows)
     - -
     - ``closure.rst``
   * - top-grid-4
     - skb_top
     - as top-route-6 with the SRAM straps at 1.08 um and one cut column on the slice straps; slack, electrical, grid, routing and IR checks
     - +14.8
     - 0
     - +8.2
     - not read
     - 0 (router)
     - -
     - ``closure.rst``
   * - top-grid-5
     - skb_top
     - as top-route-6 with M8 at 5 um a rail (1.44 um straps, 9 rows of cuts); slack and electrical checks
     - -33.0
     - -33.0
     - +6.5
     - not read
     - -
     - -
     - ``top_ir.rst``
   * - slice-ir-2
     - skb_slice
     - slice of slice-route-3 fed at the 836 crossings a rail of top-grid-5; IR check
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_ir.rst``
   * - top-grid-6
     - skb_top
     - top-grid-5 with the ECO on OpenROAD's extraction and a second round; slack, electrical and DRC checks
     - +3.5
     - 0
     - +6.5
     - not read
     - 0 (281 of 1,404 windows)
     - -
     - ``top_ir.rst``
   * - slice-route-4
     - skb_slice
     - clean build of commit 2e89220 (RTL without the dead logic of M1 to M3, output buffers kept from sizing), routed, GDS, whole sign-off with the record written: SIGNOFF PASS
     - +13.1
     - 0
     - +7.4
     - not read
     - 0
     - 5,896
     - ``release.rst``
   * - top-route-7
     - skb_top
     - clean build of commit 2e89220 (M8 at 5 um a rail, ECO on OpenROAD's extraction), routed, GDS, whole sign-off with the record written: SIGNOFF PASS
     - +14.0
     - 0
     - +7.2
     - not read
     - 0 (281 of 1,404 windows)
     - -
     - ``release.rst``
   * - top-clock-1
     - skb_top
     - top-route-7's flow with a BUFx4 in front of each slice's clock pin, its net named like the cell; flat timing and sign-off's timing checks
     - +18.8 (flow)
     - 0
     - +7.0 (flow)
     - not read
     - -
     - -
     - ``port_skew.rst``
   * - top-clock-2
     - skb_top
     - BUFx4, nets named apart; flat timing, sign-off's timing checks
     - +11.3 (flow)
     - 0
     - +7.0 (flow)
     - not read
     - -
     - -
     - ``port_skew.rst``
   * - top-clock-3
     - skb_top
     - BUFx12f in front of each slice's clock pin; flat timing, sign-off's timing checks (electrical fails on one pin)
     - +10.7 (flow)
     - 0
     - +8.0 (flow)
     - not read
     - -
     - -
     - ``port_skew.rst``
   * - top-clock-4
     - skb_top
     - top-clock-3 with the ECO's slew repair of nets kept from repair; flat timing, sign-off's timing checks
     - +10.7 (flow)
     - 0
     - +8.0 (flow)
     - not read
     - -
     - -
     - ``port_skew.rst``
   * - slice-route-5
     - skb_slice
     - clean build of commit 68cfcc3 (the layout of slice-route-4, the same DEF), routed, GDS, whole sign-off with the record written: SIGNOFF PASS
     - +13.1
     - 0
     - +7.4
     - not read
     - 0
     - 5,896
     - ``release.rst``
   * - top-route-8
     - skb_top
     - clean build of commit 68cfcc3 (a buffer in front of each slice's clock pin, slew repair in the ECO), routed, GDS, whole sign-off with the record written: SIGNOFF PASS
     - +15.1
     - 0
     - +8.0
     - not read
     - 0 (281 of 1,404 windows)
     - 8,286
     - ``release.rst``, ``port_skew.rst``
   * - slice-x16-synthesis-1
     - skb_slice_x16
     - synthesis of commit 549e365 with ``SKB_LANES=16``
     - +1 (estimate)
     - 0
     - -
     - -
     - -
     - 4,903
     - ``slice_outline_x16.rst``
   * - slice-x16-route-1
     - skb_slice_x16
     - first layout at 109.08 x 221.4 um, routed, GDS, views; sign-off groups timing, layout without IR, logic, DRC and LVS pass, bench and gate-level simulation fail ``test=rates``
     - +12.9
     - 0
     - +7.3
     - not read
     - 0 (51 of 253 windows)
     - 6,432
     - ``slice_outline_x16.rst``
   * - top-x16-place-1
     - skb_top_x16
     - placement at 548.64 x 250.56 um on the views of slice-x16-route-1
     - +69.2
     - 0
     - -
     - 1,472 over adjusted capacity, 0 short
     - -
     - 7,844
     - ``slice_outline_x16.rst``
   * - top-clock-5
     - skb_top
     - delay in front of each slice's clock pin chosen by script from the slice's insertion delay, at SS alone; routed, GDS, flat timing
     - not kept
     - 0
     - not kept
     - not read
     - -
     - -
     - ``port_skew.rst``
   * - top-clock-6
     - skb_top
     - top-clock-5 with the choice by the larger miss of SS and FF; routed, GDS, flat timing
     - +11.1 (flow)
     - 0
     - +7.3 (flow)
     - not read
     - -
     - -
     - ``port_skew.rst``
   * - slice-x16-route-2
     - skb_slice_x16
     - layout of the RTL with the unpacker's fix (files equal to c395210), routed, GDS, views; the flow's final report
     - +25.2
     - 0
     - +8.9
     - not read
     - 0 markers
     - see ``slice_outline_x16.rst``
     - ``release.rst``
   * - top-x16-route-1
     - skb_top_x16
     - 549.288 x 250.56 um with 10.152 um channels on slice-x16-route-2; routed, GDS; the ECO's surplus hold cells found again (review row C12); the flow's final report
     - +10.0
     - 0
     - +7.2
     - not read
     - 0 markers
     - -
     - ``release.rst``
   * - slice-route-6
     - skb_slice
     - clean build of c395210, whole sign-off
     - +12.3 (sign-off)
     - 0
     - +6.5 (sign-off)
     - not read
     - 0 (sign-off)
     - 5,947
     - ``release.rst``
   * - top-route-9
     - skb_top
     - clean build of c395210, whole sign-off: SIGNOFF FAIL on one electrical item (``dec_tag[4]`` without a port buffer)
     - +11.0 (sign-off)
     - 0
     - +7.2 (sign-off)
     - not read
     - 0 (sign-off)
     - 8,700
     - ``release.rst``
   * - slice-route-7
     - skb_slice
     - new build folder on a new machine, flow of 20032e7 (the DEF is the same at 292502b), whole sign-off
     - +12.3 (sign-off)
     - 0
     - +6.5 (sign-off)
     - not read
     - 0 (sign-off)
     - 5,947
     - ``release.rst``
   * - slice-x16-route-3
     - skb_slice_x16
     - same build folder, flow of 20032e7 (the DEF is the same at 292502b), whole sign-off
     - +39.6 (sign-off)
     - 0
     - +8.8 (sign-off)
     - not read
     - 0 (sign-off)
     - 6,389
     - ``release.rst``
   * - top-x16-route-2
     - skb_top_x16
     - flow of 292502b: decoder port buffers held (C14), column buffers taken out only above half the column (C15), via cell renamed in the GDS; whole sign-off SIGNOFF PASS on the final files (second whole run)
     - +6.8 (sign-off)
     - 0
     - +7.1 (sign-off)
     - not read
     - 0 (sign-off)
     - 8,581
     - ``release.rst``
   * - top-route-10
     - skb_top
     - same build folder, flow of 292502b (as top-x16-route-2); whole sign-off SIGNOFF PASS
     - +7.5 (sign-off)
     - 0
     - +6.9 (sign-off)
     - not read
     - 0 (sign-off)
     - 8,474
     - ``release.rst``
   * - slice-route-8
     - skb_slice
     - RTL of c043b8f (six defects of release 1.2 mended), new build folder on a new machine, flow of 292502b; whole sign-off SIGNOFF PASS
     - +10.3 (sign-off)
     - 0
     - +6.9 (sign-off)
     - not read
     - 0 (sign-off)
     - 5,895
     - ``release.rst``
   * - top-route-11
     - skb_top
     - same build folder; first whole sign-off stopped with its timing audit unfinished, second (``patience`` 5) SIGNOFF PASS
     - +11.4 (sign-off)
     - 0
     - +7.0 (sign-off)
     - not read
     - 0 (sign-off)
     - 8,537
     - ``release.rst``
   * - slice-x16-route-4
     - skb_slice_x16
     - same build folder, ``SKB_LANES`` = 16; whole sign-off SIGNOFF PASS
     - +18.5 (sign-off)
     - 0
     - +6.2 (sign-off)
     - not read
     - 0 (sign-off)
     - 6,351
     - ``release.rst``
   * - top-x16-route-3
     - skb_top_x16
     - same build folder; sign-off with ``--only``, 23 checks pass, the five that wait on the timing audit not run
     - +26.5 (sign-off, ``--only``)
     - 0
     - +7.2 (sign-off, ``--only``)
     - not read
     - 0 (sign-off, ``--only``)
     - 8,755
     - ``release.rst``
   * - top-route-12
     - skb_top
     - same build folder, RTL of 75862fc; first whole sign-off: 28 checks pass, ``levels`` fails (the slice's run was of c043b8f); second whole sign-off, after the slice's run on 75862fc: SIGNOFF PASS, 29 checks
     - +36.4 (sign-off)
     - 0
     - +7.4 (sign-off)
     - not read
     - 0 (sign-off)
     - 8,671
     - ``release.rst``
   * - top-x16-route-4
     - skb_top_x16
     - same build folder, RTL of 75862fc; sign-off with ``--only``: 22 checks pass, ``levels`` fails as at 8 lanes, the five that wait on the timing audit not run; whole sign-off after the slice's run on 75862fc: SIGNOFF PASS, 29 checks
     - +12.7 (sign-off)
     - 0
     - +7.3 (sign-off)
     - not read
     - 0 (sign-off)
     - 8,445
     - ``release.rst``
