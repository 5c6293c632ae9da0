Top floorplan: control column, north repeaters and pass-through ports
=====================================================================

The first top floorplan (control column 36.288 um, die 499.392 x 250.56 um) was placed again at the start of this work, with the slice views of the routed slice.
Placement missed by 326.4 ps, and global routing could not close at the column's north end:

::

    worst slack max -326.37
    tns max -7003.78
    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill,
      up to 205% near (270.2, 240.5) um.

Three causes stood behind it.

- The column was too narrow for its north edge.
  Both 60 um DMA rows stood over slices 1 and 2, so the 563 DMA nets reached the column through the 3.24 um strip north of the slices or over the slices on M6 and M7.
  The residency logic did not fit either: 1,479 um2 of it was placed in the spine.
- Repair buffered the nets of the slices' north pins where their Steiner points lay, which is over a slice.
  The legalizer then moved those buffers to the nearest free rows, often in the spine, so a spill line from slice 0 ran through ten buffers and 250 ps of wire between two of them (``landed_data[33]``, -73 ps).
- The pass-through registers were fenced into their columns, and the legalizer keeps every cell outside a fence out of it.
  Their port buffers stayed outside the columns, and ``wb_out_data[498]`` missed by 326 ps through an inverter that drove 21 fF of wire to its port buffer.

Fix
---

- The control column is 72.576 um wide and the die 535.68 um (2.14 times its height).
  The DMA and register pins stand over the column.
- Every north pin of every slice gets a repeater fixed before placement: in the plain channels for slices 0 and 3, in a 9.9 um strip along the column's edges for slices 1 and 2.
  The outputs and inputs of slices 0 and 3 get a second repeater, so that no top driver reaches over a slice and their strong wires cross slices 1 and 2 below the band of those slices' own outputs.
  None of these nets may be buffered later, and the column's drivers of slice inputs are ``INVx8`` or ``BUFx8``.
- The control units, the top's own registers and the north port buffers are fenced into the column, and all fences come down before legalization.
  The pass-through port buffers join their registers' fences, and the second stage is fenced into eight bands beside its pins.
- The pass-through crosses on eight ``BUFx6f`` stages instead of six ``BUFx4``.
- The top SRAMs stand on a 2.16 um grid in y, where their M4 pins meet the tracks.
  At any other height the router found no access point for their 146 pins (DRT-0073).
- The tree builder rooted the clock at a ``CKINVDC`` cell, which the walk that hangs the SRAM clocks on the register tree did not know.
  The walk now takes ``CKINV`` cells as inverters.
- The layout tool's repair added 5,944 buffers against crosstalk on the global routes, seven of them into one carry chain of the prefetch scheduler, and took the worst slack from -3.6 to -122 ps.
  That repair is turned off at the top (``tools/``).

After the fix the worst paths at placement are logic inside the column (+13.9 ps), and global routing at placement leaves 419 gcell edges over their adjusted capacity, all with free tracks.

Results
-------

The figures are from the layout flow's reports (slow and fast corners, propagated clocks after the tree) and, for the routed top, from ``signoff run --only slack,electrical``.
The slice is read through its Liberty views, and paths through the top SRAMs rest on their typical-only views, so the figures are estimates.

=========================================  =====================  ==============================
figure                                     first floorplan        this floorplan
=========================================  =====================  ==============================
die (um)                                   499.392 x 250.56       535.68 x 250.56
control column cells and SRAMs / area      47.9%                  33.0% (35.4% routed)
residency logic in the spine (um2)         1,479                  0
global route at placement                  205% at the column     no gcell edge short of tracks
WNS / TNS at placement (ps)                -326.4 / -7,004        +13.9 / 0
WNS / hold after the clock tree (ps)       not run                +7.0 / +15.0
WNS / hold on global routes (ps)           not run                -4.1 / +1.7
detailed route markers                     not run                0
WNS / hold routed, flow's extraction (ps)  not run                -30.6 / +3.2
sign-off setup at SS (ps)                  not run                -14.6, 64 ends, -277 in all
sign-off hold (ps)                         not run                +11.7
sign-off slew, capacitance                 not run                pass
=========================================  =====================  ==============================

Utilization of each region at placement, counted from the placed DEF as cell and macro area over the region's area (taps left out):

==============  ===============  ===============
region          first            this
==============  ===============  ===============
west column     7.1%             8.7%
channel 0-1     6.1%             10.3%
control column  47.9%            33.0%
channel 2-3     5.8%             10.3%
east column     7.3%             11.1%
spine           29.8%            12.5%
==============  ===============  ===============

What is left
------------

- Sign-off setup misses by 14.6 ps at SS on ports ``wb_in_*`` into the first pass-through stage, and on some residency paths into the segment table.
  The west column's registers are clocked 66 ps before the reference register at SS and later than it at FF, so the hold repair at FF (five delay cells) costs setup at SS.
  The hold margin of repair was tried at three values:

  ==============  ======================  ===============
  hold margin     sign-off setup at SS    sign-off hold
  ==============  ======================  ===============
  5 ps            -8.4 ps (3 ends)        +6.6 ps
  10 ps           -35.0 ps (185 ends)     +8.5 ps
  15 ps           -14.6 ps (64 ends)      +11.7 ps
  ==============  ======================  ===============

  The run at 5 ps had the earlier repeaters, with one repeater for each pin of slices 0 and 3, and failed the slew check at 105 pins.
  A clock tree that keeps the west column in step with the reference at both corners is the next step.
- The slices' north outputs reach their slew limit at about 40 fF.
  A stronger output buffer in the slice would let the repeaters stand farther from the pins.
- Only the slack and electrical groups of sign-off were run, and only on the functional and shift modes as the configuration gives them.
  The whole top sign-off, IR drop, DRC and LVS were not run.
