Clatskanie-TSB runs
===================

Each row is one run of one level, or one stage of it. Slack figures of a
synthesis run are the synthesis estimate of the layout (wires, clock tree and
port buffers), at the slow corner with ideal clocks. Layout figures are the
flow's own, at the slow corner for setup and the worse of the slow and fast
corners for hold, unless marked as sign-off. Hold is not timed before the clock
tree. Area counts standard cells and macros, and at the top its own cells
without the banks. Figures that rest on the SRAM's typical view are estimates.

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
     - area (um2)
     - cells
   * - 001
     - ``tsb_bank``
     - synthesis
     - +5 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 5,979
     - 31,589
   * - 001
     - ``tsb_top``
     - synthesis, bank as a black box
     - +0.2 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 6,049
     - 37,838
   * - 002
     - ``tsb_bank``
     - placement
     - +78.9
     - 0
     - not timed
     - not routed
     - not routed
     - 7,037
     - 34,514
   * - 002
     - ``tsb_bank``
     - scan chains
     - +74.0
     - 0
     - not timed
     - not routed
     - not routed
     - 7,037
     - 34,513
   * - 002
     - ``tsb_bank``
     - clock tree
     - +60.2
     - 0
     - +5.2
     - not routed
     - not routed
     - 7,368
     - 38,310
   * - 002
     - ``tsb_bank``
     - global route
     - +32.7
     - 0
     - +1.3
     - 5 edges over the adjusted capacity, none short
     - not routed
     - 7,368
     - 38,312
   * - 002
     - ``tsb_bank``
     - detailed route
     - +62.7
     - 0
     - +6.3
     - as at global route
     - 0
     - 7,368
     - 38,312
   * - 002
     - ``tsb_bank``
     - fill and GDS, sign-off slack
     - +72.7 (sign-off)
     - 0
     - +5.6 (sign-off)
     - as above
     - 0
     - 7,368
     - 38,312
   * - 004
     - ``tsb_top``
     - placement
     - +25.4
     - 0
     - not timed
     - not routed
     - not routed
     - 10,417
     - 63,742
   * - 004
     - ``tsb_top``
     - scan chains
     - -138.3
     - -304.4
     - not timed
     - not routed
     - not routed
     - 10,417
     - 63,741
   * - 004
     - ``tsb_top``
     - clock tree
     - -15.3
     - -64.1
     - +8.1
     - not routed
     - not routed
     - 9,505
     - 63,545
   * - 004
     - ``tsb_top``
     - global route, failed
     - not timed
     - not timed
     - not timed
     - 3,781 tracks, 3,753 edges short
     - not routed
     - 9,505
     - 63,545
   * - 004 E6
     - ``tsb_top``
     - detailed route, trial, failed
     - -192.8
     - -15,368.5
     - -26.6
     - 0 edges short
     - 41,153
     - 9,613
     - 66,177
