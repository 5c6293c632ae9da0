Runs
====

One row for each run that reached a stage worth recording.
Slack is worst setup slack (WNS) and its total (TNS) at SS, with ideal clocks before the clock tree and propagated clocks after it.
Hold is worst hold slack at FF.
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
     - 0
     - 0
     - 6,088
     - ``slice_route.rst``
