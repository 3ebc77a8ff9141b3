Integration notes
=================

The engine sits beside the core's LSU and DTLB, with the matrix unit to the
west and the L2 to the east. Each core has one engine, so the chip carries 64.
This page lists what you must provide around it. Ports and timing are in the
Clatskanie-TSB interface description, and the rules behind them in the
Clatskanie-TSB specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 0.9375 ns (one sixth of the DDR5-6400 rate)
     - every partition and the top's registers
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - the ring node only

In mode ``shift`` both clocks run at 10 ns with ``scan_en`` and ``scan_mode``
high. Port budgets are measured from the mean clock arrival at the engine's
port registers: 330 ps for the matrix unit, 420 ps for the LSU and DTLB,
470 ps for the L2 and 4 ns for the ring.

Resets
------

``rst_n`` is shared with the matrix unit, the LSU and the DTLB, but not with
the L2. Hold it low for at least 64 cycles of ``clk`` and 6 cycles of
``ring_clk``. Hold ``ring_rst_n`` low for at least 4 cycles of ``ring_clk``
and 8 cycles of ``clk``. Both clocks must run during reset.

After a core reset you must observe these rules:

- The L2 grants write credits, sends snoops and sends acknowledgements only
  while ``l2_ready`` is high. When ``l2_ready`` rises, the L2 grants its full
  credit count again and never acknowledges a write that it received before.
- The LSU sends descriptors, commits and flushes only while ``lsu_ready`` is
  high, and queries only when ``lsu_query_ready`` is high.
- The matrix unit drives ``mx_ready`` low while it is in reset. It sends a
  row only while it holds a credit, and it starts with none.

L2 link
-------

The engine writes one line per credit and keeps no more writes outstanding
than the L2 has granted. ``l2_ack`` must pulse once for each write, in the
order of the writes, and only once the write is ordered in the L2 and every
stale copy in the cores has been invalidated. Until then the engine keeps the
line for forwarding and snoops. A snoop response follows its snoop by exactly
4 cycles.

Core rules
----------

- Tags are allocated in increasing order modulo 32, with at most 16 live. A
  tag is live from its descriptor until its drained report, or until the
  flush acknowledgement that removes it.
- Send the descriptor of a tile before or with its first row. A row waits in
  the engine's queue until its descriptor arrives.
- Retire a tile store only after its done report, and commit tiles in program
  order. A tile reported with a fault must be flushed, never committed.
- Before you flush, stop the matrix unit from sending rows of the flushed
  tiles. Send no second flush before the acknowledgement of the first.
- Younger scalar stores and fences wait for the drained report of every older
  committed tile store, because only then are its lines visible to other
  cores.
- A load queries with the tag of the youngest older tile store and
  ``lsu_query_older`` set, or with it clear when every live uncommitted tile
  store is younger. A retry must be queried again. A hit with ``multi`` set
  carries only the youngest matching line, so the older words must come from
  a later query or from the cache once that line has drained.
- After ``tlb_inval`` the engine takes new translations for every row that
  follows.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``mx_``
   * - east
     - ``l2_``
   * - south
     - ``lsu_``, ``tlb_``
   * - north
     - ``ring_``, ``ring_clk``, ``ring_rst_n``

Clock, reset and scan ports sit where the floorplan description places them.
The top's routing stays on M1 to M7 and leaves one third of the M7 tracks free
over the whole outline for the core's L2 and mesh buses. M8 and M9 carry
power.

Hand-off views
--------------

You build the views for chip integration with ``make handoff``, from the
routed databases of both levels. Each level gets a folder
``build/handoff/LEVEL`` with the files below and a ``MANIFEST.txt``, which
names each file and the make target that made it, the commit and whether the
tree was clean, and every layout source that changed after the routed
database was built. The target fails when a view is missing or empty. The pin
orders of both levels are kept in ``pins/`` and described in the
Clatskanie-TSB floorplan, section Pin orders.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout with the kit's cells merged, and at the top the routed bank in
       its eight places. The kit has no layout of ``fakeram7_64x28``, so each
       SRAM is an empty cell that the memory's own layout must replace.
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed database and its DEF
   * - ``LEVEL.lef``
     - pins, and an obstruction over the outline on each layer in use. At the
       top, M7 is closed only between the reserved strips.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, one session a corner, from the mission-mode SDC without
       its driving cells
   * - ``LEVEL.physical.v``
     - netlist with taps, fillers and supply connections
   * - ``LEVEL.logical.v``
     - netlist without the physical-only cells
   * - ``LEVEL.spef``
     - parasitics. One set of extraction rules serves every corner, so this
       one file stands for SS, TT and FF.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, as the sign-off reads them. They source the
       sign-off command's ``sdc.tcl`` for the port budgets.
