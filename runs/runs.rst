Clatskanie-TSB runs
===================

Each row is one run of one level. Slack figures of a synthesis run are the
synthesis estimate of the layout (wires, clock tree and port buffers), at the
slow corner with ideal clocks. Hold is not timed before the clock tree. Area
counts standard cells and macros. Figures that rest on the SRAM's typical view
are estimates.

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
