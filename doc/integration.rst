Clatskanie-TSB integration notes
================================

The engine (``tsb_top``) is one hard block for each core. It sits beside the
core's LSU and DTLB, with the matrix unit to the west and the L2 to the east,
and the chip carries 64 of them. Inside it, eight copies of the hardened bank
partition ``tsb_bank`` stand in two rows of four, and the top's own logic
lies in a spine between the rows. You connect the engine at its edge pins and
its M9 supply straps, and you can route the core's L2 and mesh buses across it
in the M7 strips that it leaves empty. The ports and registers are described
in the Clatskanie-TSB interface description, and the behaviour behind them in
the Clatskanie-TSB specification.

The figures come from run 027, the clean rebuild of both levels from commit
e34e0ba with the bank at 136.080 x 85.860 um, and from the whole sign-off of
each level on that layout (Clatskanie-TSB runs). A figure that run 027 does
not give keeps the run that it was read from. Section Sources of the figures
names the report that gives each one. Release 1.0 (commit cce3e7d, run 029)
hands off the same bank and the top with the access stage of run 028, which
moved one via; run 029's sign-off and project checks gave the same figures
for every one that they report here (timing, IR drop, power, skew, outline and
scan). Release 1.1 keeps that bank and lays out the top again from RTL
that also holds the backlog and lead rules of the drain (Clatskanie-TSB
specification, section Bank port scheduling) and the mends of seven faults
(Clatskanie-TSB runs, run 032, signed off in run 033). Outline, pins, supply,
clocks, port budgets and the scan scheme are unchanged. The top's timing, IR
drop and power figures below are release 1.0's; the project overview
(Clatskanie-TSB, section Targets and results) gives release 1.1's.

Outline and pins
----------------

The die is a 2:1 rectangle with the long side east-west. The south row of
banks is placed unturned (R0) and the north row mirrored about the x axis
(MX), so that the pins of all eight face the spine. The dimensions that
depend on the outline are in the table below, as built in run 027.

.. list-table:: Outline figures, run 027
   :header-rows: 1

   * - item
     - run 027
   * - die (``tsb_top``)
     - 574.560 x 287.010 um, 164,904 um2
   * - bank partition (``tsb_bank``)
     - 136.080 x 85.860 um, 11,683.8 um2
   * - spine
     - 102.870 um high, from y = 92.070 to 194.940 um
   * - bank origins, south row (banks 0, 2, 4 and 6, R0)
     - x = 6.048, 148.176, 290.304 and 432.432 um at y = 6.210 um
   * - bank origins, north row (banks 1, 3, 5 and 7, MX)
     - the same x at y = 194.940 um
   * - channels between banks and east and west margins
     - 6.048 um
   * - north and south margins
     - 6.210 um
   * - west and east pins
     - y = 92.220 to 194.796 um
   * - south pins
     - x = 6.608 to 141.904 um (DTLB and LSU control), 151.376 to
       423.184 um (queries and forwarding)
   * - north pins
     - x = 219.472 to 355.088 um, ``clk`` at 287.056 um
   * - bank pins
     - x = 1.068 to 134.796 um of the partition, ``clk`` at 73.089 um
   * - reserved M7 strips
     - 60 strips, the first from x = 3.136 um, 3,060 of 8,978 tracks
       (34.08%)
   * - top supply straps on M9
     - 59 VDD from x = 10.966 um and 59 VSS from x = 8.266 um
   * - bank supply straps on M6
     - 8 VSS from y = 2.565 um and 8 VDD from y = 7.965 um

.. list-table:: Pins by interface
   :header-rows: 1

   * - ports
     - edge
     - stretch
     - layers
   * - ``mx_*``
     - west
     - the spine's height
     - M4 and M6, alternately
   * - ``l2_*``
     - east
     - the spine's height
     - M4 and M6, alternately
   * - ``tlb_*``, and ``lsu_*`` but for queries and forwarding
     - south
     - over the west bank column
     - M7
   * - ``lsu_query_*``, ``lsu_fwd_*``
     - south
     - over the two middle bank columns
     - M7
   * - ``ring_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,
       ``scan_*``
     - north
     - one bank width at the middle, ``clk`` near the centre
     - M7
   * - ``VDD``, ``VSS``
     - whole die
     - full-height straps
     - M9
   * - every bank signal pin
     - the bank edge that faces the spine
     - the whole edge but 1 um at each corner
     - M3 and M5, alternately, 0.192 um deep
   * - bank ``VDD``, ``VSS``
     - whole partition
     - full-width straps
     - M6

The DTLB and LSU control pins stand over the west bank column because the row
input and the translation sequencer are at the west end of the spine. Each
clock port's wire crosses the north bank row on M7 (about 90 um) to a buffer
of its own at the spine's north edge.

Routing layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank routes on M1 to M6 and closes them all in its abstract. The top
routes signals on M2 to M7, with M1 for pin access, and M8 and M9 carry only
its supply grid. One third of the M7 tracks over the whole die is reserved
for the core's L2 and mesh buses. The reservation is a full-height routing
blockage of 51 tracks in every 150, 3.232 um wide every 9.6 um, so your buses
cross the engine north to south.

The strips hold no shape of the top, neither wire, via, supply nor pin
(project target check on run 027). Between the strips the top uses M7 for its
own wires (211,161 um, 9.5% of its wire length in run 027), for its north and
south pins and for the M7 landing pads of its supply stacks, which are about
0.6 um wide. Treat those tracks, and M8 and M9 over the whole die, as
blocked.

Supply
------

The engine has one supply, ``VDD`` and ``VSS`` at 0.7 V, and no power switch.
The supply pins of the top are its M9 straps, and you feed them from the chip's
bumps. The top joins the M6 pins of each bank to M9 by stacked vias of two cut
columns.

.. list-table:: Supply grid (run 027)
   :header-rows: 1

   * - level
     - layer
     - width
     - pitch, VDD to VDD
     - use
   * - both
     - M1, M2
     - 0.018 um
     - 0.54 um (two rows)
     - rails
   * - bank
     - M5
     - 0.216 um
     - 5.4 um
     - straps, joined to the SRAMs' M4 bars
   * - spine
     - M5
     - 0.12 um
     - 5.4 um
     - straps
   * - bank and spine
     - M6
     - 0.288 um
     - 10.8 um
     - straps, the bank's supply pins
   * - top
     - M8
     - 1.6 um
     - 10.8 um
     - straps midway between M6 straps
   * - top
     - M9
     - 1.6 um
     - 9.6 um
     - straps between the reserved M7 strips, the supply pins of the top

The specification's static drop limit of 3% per rail is shared as 1.0% in a
bank and 2.0% at the top, because the drops of the two levels add.

.. list-table:: Static IR drop (run 027, estimate)
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - worst point
     - sources held ideal
   * - ``tsb_bank``
     - 1.0% (7 mV)
     - 0.550% (3.85 mV)
     - 0.459% (3.21 mV)
     - VDD at ``clkbuf_macro_12``, at (17.01, 43.47) um
     - the 24 VDD and 24 VSS pin shapes on M6
   * - ``tsb_top``
     - 2.0% (14 mV)
     - 1.226% (8.58 mV)
     - 1.235% (8.64 mV)
     - VSS in ``u_bank4``, at (358.344, 46.575) um
     - the 177 VDD and 177 VSS pin shapes on M9

Both figures use the workload's activity and the specification's 0.4 mW for
each SRAM, so they are estimates. Each holds its level's supply pins at the
ideal supply, at the top along the whole length of each M9 strap, so the drop
in the M8 and M9 mesh between the chip's bumps is not in them. The share of the
top was planned for VDD and VSS bumps in a checkerboard, each net's bumps 50 um
apart on 16 um pads, which gives about 3.9 mV in that mesh (Clatskanie-TSB
floorplan, section IR drop). The top then comes to 12.5 mV (1.79%), within its
share, so place the bumps over the engine at least that densely.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in mission mode
     - reaches
   * - ``clk``
     - 0.9375 ns (1.0667 GHz)
     - the banks and the registers of the top
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - the ring node only

Latency counts from the clock port, driven by ``BUFx2_ASAP7_75t_L``, on the
routed layout with its extracted parasitics. The mean latency of the top's
registers is the reference from which every port budget counts, so the
registers of the blocks around the engine must be clocked at that mean. Skew
is the spread of arrival over the registers named. Port skew is the largest
distance of a port register from the mean, and the sign-off allows 46.9 ps
(5% of the period).

.. list-table:: Clock latency and skew in mission mode (ps, run 027)
   :header-rows: 1

   * - clock and corner
     - top registers, mean latency
     - top registers, skew
     - port skew
     - bank clock pins
     - bank registers from the bank pin, mean and skew
   * - ``clk``, SS
     - 489.4
     - 29.4
     - 18.2
     - 308.4 to 329.9
     - 179.6, 13.8
   * - ``clk``, TT
     - 362.4
     - 22.0
     - 10.7
     - 228.7 to 243.3
     - 132.0, 12.5
   * - ``clk``, FF
     - 290.8
     - 22.0
     - 10.8
     - 184.0 to 194.1
     - 105.3, 14.0
   * - ``ring_clk``, SS
     - 192.7
     - 5.3
     - 3.3
     -
     -
   * - ``ring_clk``, TT
     - 141.2
     - 5.3
     - 3.3
     -
     -
   * - ``ring_clk``, FF
     - 112.2
     - 5.1
     - 3.2
     -
     -

The bank clock pin figures are the late arrivals of a timing session of their
own, without derate (section Sources of the figures). The early arrivals are
5 to 11 ps less, and the session reads the top registers 4 to 12 ps later
than the sign-off does. The tree of the top balances each bank clock pin
against the insertion delay of the bank, so the top registers and the bank
registers arrive together. Taken with the bank's internal tree from its
timing view, the 11,941 top registers and eight banks span 35.4 ps at SS
(project target check on run 027). The trees are the same in mode ``shift``.
The worst clock slew is 38.7 ps at TT in the top and 37.2 ps in a bank,
against a limit of 60 ps.

Port budgets
------------

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_L``, and
every output carries 4 fF. The budget is the time outside the engine, counted
from the mean clock arrival at the port registers, for setup in both
directions. Inputs may change from that mean arrival on, and outputs change no
earlier than it, so a register that takes an engine output must need no hold
time past that arrival. The slack columns show what the engine leaves of each
budget.

.. list-table:: Port budgets in mission mode (slack from run 027)
   :header-rows: 1

   * - ports
     - clock
     - budget
     - setup slack at SS, in and out
     - hold slack at FF, in and out
   * - ``mx_*``
     - ``clk``
     - 330 ps
     - 142.0, 382.8 ps
     - 14.9, 80.4 ps
   * - ``lsu_*``, ``tlb_*``
     - ``clk``
     - 420 ps
     - 22.8, 126.1 ps
     - 13.5, 62.1 ps
   * - ``l2_*``
     - ``clk``
     - 470 ps
     - 52.2, 81.7 ps
     - 27.1, 80.7 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000 ps
     - 5,507, 5,708 ps
     - 22.3, 51.9 ps
   * - ``scan_in``, ``scan_out`` bits 0 to 35
     - ``clk``
     - 234.375 ps
     - 136.2, 95.0 ps
     - 39.9, 69.7 ps
   * - ``scan_in``, ``scan_out`` bit 36
     - ``ring_clk``
     - 2,500 ps
     - 7,300, 7,242 ps
     - 31.3, 102.7 ps
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 937.5 ps to the first synchronizer stage
     - 681.0 ps (``rst_n``), 836.5 ps (``ring_rst_n``)
     - not timed

In mode ``shift`` every port has half the shift period (5,000 ps) outside, on
``ring_clk`` for the ring ports, ``ring_rst_n`` and chain 36, and on ``clk``
for the rest. The resets are then timed as tester inputs to every register
that they reach.

.. list-table:: Port slack in mode shift (run 027)
   :header-rows: 1

   * - ports
     - setup slack at SS, in and out
     - hold slack at FF, in and out
   * - ``mx_*``
     - 4,535, 4,775 ps
     - 14.9, 80.4 ps
   * - ``lsu_*``, ``tlb_*``
     - 4,506, 4,609 ps
     - 13.5, 62.1 ps
   * - ``l2_*``
     - 4,636, 4,614 ps
     - 27.1, 80.7 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 4,507, 4,708 ps
     - 22.3, 51.9 ps
   * - ``scan_in``, ``scan_out`` bits 0 to 35
     - 4,433, 4,392 ps
     - 39.9, 69.7 ps
   * - ``scan_in``, ``scan_out`` bit 36
     - 4,800, 4,742 ps
     - 31.3, 102.7 ps
   * - ``rst_n``
     - 4,104 ps
     - 64.9 ps
   * - ``ring_rst_n``
     - 4,726 ps
     - 9.5 ps

The bank's own ports have 515 ps outside, with the same driver and load, and
the timing of the top covers them. Slack on paths through the SRAMs rests on
their typical-only view with a 10% derate, so it is an estimate, but no top
port path passes through an SRAM. The budgets and exceptions are
derived in the Clatskanie-TSB constraints.

Resets
------

``rst_n`` (core domain) and ``ring_rst_n`` (ring domain) are active low and
asynchronous. Each passes a two-flop synchronizer in its own domain, and both
clocks must run during either reset. ``rst_n`` is shared with the matrix
unit, the LSU and the DTLB, but not with the L2.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 64 cycles of ``clk`` and 6 cycles of ``ring_clk``
     - empties the buffer, queues, page slots and descriptor table, clears
       the L2 credit count to 0, and resets configuration and counters.
       The ring node answers every access with an error.
   * - ``ring_rst_n`` alone
     - 4 cycles of ``ring_clk`` and 8 cycles of ``clk``
     - clears the ring node, and leaves configuration and counters as they
       are. An access in flight may or may not take effect and gets no
       response.
   * - both
     - the longer of the two
     - both effects

The resets need no order between them. The core domain leaves reset at the
third rising edge of ``clk`` after ``rst_n`` rises, give or take one edge,
and the banks one edge later. During a core reset the inputs are ignored,
``l2_ready``, ``lsu_ready`` and ``lsu_query_ready`` are low, and every other
output is idle. The readies rise when the reset ends, and the inputs are taken
normally from the next cycle. The engine returns its six initial row credits
only once ``mx_ready`` is high, so a matrix unit that leaves reset later loses
none. With ``scan_mode`` high the synchronizers are bypassed, and the readies
rise 1 or 2 edges after ``rst_n`` rises.

At power-up the registers hold any value until ``rst_n`` has passed the
synchronizer, so for the first three edges of ``clk`` the outputs, the readies
included, are undefined even while ``rst_n`` is low. Keep the blocks that
share ``rst_n`` in reset for that long. The L2 does not share ``rst_n``, so it
must take nothing from the engine until ``rst_n`` has been low for three edges
of ``clk``. A random start state can also give a bank one
edge of reset before the top's registers are reset (run record 027). The
reset that follows clears both levels.

Rules for the blocks around the engine
--------------------------------------

.. list-table::
   :header-rows: 1

   * - block
     - rule
   * - matrix unit
     - Drive ``mx_ready`` low while in reset. Start with no credit, and send
       a row only while you hold one, at most one row per cycle. Reset the
       matrix unit's credit count whenever ``rst_n`` resets the engine, and
       keep ``mx_ready`` low until that reset has ended, because the engine
       returns its 6 initial credits again after every core reset.
   * - matrix unit
     - Send rows in program order, tile by tile. Stop sending rows of the
       tiles that a flush will remove before the flush is sent.
   * - LSU
     - Send descriptors, commits and flushes only while ``lsu_ready`` is
       high. A query is taken in a cycle in which ``lsu_query_ready`` is
       high.
   * - LSU
     - Allocate tags in increasing order modulo 32, each at most 15 tags
       after the oldest live tag, so at most 16 are live. After a flush
       acknowledgement, continue from the flushed tag, or after the tag of a
       descriptor sent during the flush. A tag is live from its descriptor
       until its drained report, or until the flush acknowledgement that
       removes it.
   * - LSU
     - Send a tile's descriptor before or with its first row. A row waits in
       the engine's queue until its descriptor arrives.
   * - LSU
     - Retire a tile store only after its done report, and commit tiles in
       program order. Flush a tile that is reported with a fault, and never
       commit it.
   * - LSU
     - Send no flush before the previous one is acknowledged, and reuse a
       flushed tag only after the acknowledgement. Send no descriptor in the
       cycle of a flush. A descriptor in a later cycle before the
       acknowledgement is taken normally.
   * - LSU
     - Hold younger scalar stores and fences until ``lsu_drained_*`` has
       reported every older committed tile store. Only then are its lines
       visible to other cores.
   * - LSU
     - Query with the tag of the youngest older tile store and
       ``lsu_query_older`` set while that tile is live, committed or not.
       Clear the bit only while no live tile is committed. The engine marks
       a commit in its banks a few edges after it samples it, so a query with
       the bit clear just after a commit can miss the committed line, where one
       that names the committed tile hits. Query again after a retry.
   * - LSU
     - A hit with ``lsu_fwd_multi`` set carries only the youngest matching
       line. Take the older words from a later query, or from the cache once
       that line has drained.
   * - DTLB
     - Return each response with its slot, in any order. Pulse ``tlb_inval``
       whenever translations that the engine holds may be stale. The engine
       then takes new translations for every row that follows.
   * - L2
     - Grant credits, send snoops and send acknowledgements only while
       ``l2_ready`` is high. When ``l2_ready`` rises, grant the full credit
       count again, and never acknowledge a write received before.
   * - L2
     - Pulse ``l2_ack`` once for each write, in the order of the writes, and
       only once the write is ordered in the L2 and every stale copy in the
       cores is invalidated. Until then the engine keeps the line for
       forwarding and snoops.
   * - L2
     - Never have more than 63 credits granted and unused, because the
       engine holds no more. The engine writes one line per credit and never
       has more writes outstanding than granted. It takes one snoop per
       cycle and answers each exactly 4 cycles later.
   * - ring master
     - Keep at most one packet on the ring. An access in flight at a ring
       reset gets no response, so do not wait for it.

Scan
----

Scan is full, with every flop of both levels in a chain and the clock gates
forced open by ``scan_en``. There are 37 chains, and each stays within one
clock domain. Every scan flop has only an inverted output, so a chain of odd
length inverts its data. The SRAMs are in no chain, and the engine has no
memory test logic.

.. list-table:: Scan chains (run 027)
   :header-rows: 1

   * - chains
     - clock
     - flops
     - data at the output
   * - ``scan_in[4b]`` to ``scan_in[4b+2]`` of bank b
     - ``clk``
     - 1,593 each
     - inverted
   * - ``scan_in[4b+3]`` of bank b
     - ``clk``
     - 1,594
     - as shifted in
   * - ``scan_in[32]`` to ``scan_in[34]``
     - ``clk``
     - 2,985 each
     - inverted
   * - ``scan_in[35]``
     - ``clk``
     - 2,986
     - as shifted in
   * - ``scan_in[36]``
     - ``ring_clk``
     - 63
     - inverted

Each chain leaves on ``scan_out`` of the same index. The longest chain takes
2,986 cycles, 29.9 us at the 100 MHz shift rate.

.. list-table:: Test settings
   :header-rows: 1

   * - port
     - mission mode
     - shift
     - capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``clk``, ``ring_clk``
     - 0.9375 ns and 10 ns
     - both 10 ns, from one tester edge
     - one clock at a time
   * - ``rst_n``, ``ring_rst_n``
     - from the chip's reset logic
     - high
     - from the tester

With ``scan_mode`` high the reset synchronizers pass the reset ports straight
through, so the tester controls the resets. Only mission mode and shift are
timed. In a capture the paths between the two clocks are live, and with both
clocks from one edge they missed hold by 322 ps in run 011, because the
``clk`` tree reaches them about 370 ps after the ``ring_clk`` tree. Hold on
those paths is not timed in shift, so run 027 gives no new figure for it.
Capture with one clock at a time.

Power
-----

.. list-table:: Power at TT on the sustained workload (run 027, estimate)
   :header-rows: 1

   * - part
     - power
   * - engine, eight banks included
     - 206.5 mW
   * - top without the banks
     - 55.1 mW
   * - one bank
     - 18.93 mW
   * - the 19 SRAMs of one bank
     - 7.70 mW

The sustained workload accepts one row and drains one line per cycle, and it
takes 624.0 nJ over its 3,021 ns. The activity comes from a simulation
without cell delays, so glitch power is left out. SRAM power is the
specification's 0.4 mW per macro at one access per cycle rather than a figure
of the kit's view, so the figures here are estimates. The chip's 64 engines
draw about 13.2 W on this workload.

Kit memory set
--------------

The flow runs on a copy of the installed ASAP7 platform, which
``flow/kit/make_platform.tcl`` builds in ``build/kit/asap7``. You build it
with ``make kit``, which runs ``tclsh flow/kit/make_platform.tcl --out
build/kit/asap7``. The synthesis and layout targets call it first, and make
builds the kit again when the script, the SRAM model, or the names and sizes
of the installed platform's files change. The script takes the platform from
``$FLOW_HOME/platforms/asap7`` unless ``--source DIR`` is given (``--model``
and ``--out`` set the other two paths), and leaves the installed platform
untouched. It does the following, and stops with an error where a check
fails:

#. Copies the platform to ``build/kit/asap7.partial``.
#. Deletes every view of the withdrawn ``fakeram7_64x256``.
#. Removes that name from the lists in the platform's configuration and
   generator files.
#. Installs the project's behavioural model ``sim/fakeram7_64x28.sv`` in
   place of the kit's empty stub.
#. Removes the internal power and leakage from the ``fakeram7_64x28``
   Liberty view, so that only the 0.4 mW per instance of the sign-off
   configuration counts.
#. Checks that no file names ``fakeram7_64x256``, that the Liberty view
   holds no power, and that the installed model equals the project's.
#. Moves the finished copy to ``build/kit/asap7``.

``make checks`` then confirms that no file of the kit or of either level's
build (netlists, DEF, LEF, Liberty, GDS and databases) names the withdrawn
SRAM.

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

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - figures
     - read from
     - run
   * - outline, pins, supply straps, M7 strips, grid widths
     - the routed layout of each level (``build/LEVEL/final.def``)
     - 027
   * - reserved M7 tracks and top shapes in them, whole-engine clock skew
     - ``make check-targets`` on the routed layout
     - 027
   * - chain lengths
     - ``build/LEVEL/scan_chains.txt``
     - 027
   * - clock latency, skew, port skew and clock slew
     - the clock check and timing tables of the sign-off of each level
       (``build/signoff/LEVEL``)
     - 027
   * - arrival at the bank clock pins
     - ``make bank-clock-arrival`` (``scripts/bank_clock_arrival.tcl``): a
       timing session on the routed top and its SPEF at each corner, with
       the clocks and clock drivers of the mission-mode SDC and no derate
     - 027
   * - port slack
     - the timing tables of the sign-off of ``tsb_top``, modes ``func`` and
       ``shift``. They keep the worst path to each endpoint, and a group's
       slack is the least of those that start or end at its ports.
     - 027
   * - IR drop and power
     - the IR and power checks of the sign-off of each level. The top's
       counts each bank at the power of the bank's own sign-off.
     - 027
   * - wire length on M7
     - the routing check of the sign-off of ``tsb_top``
     - 027
   * - hold miss between the clocks in a capture
     - the flat timing of the top in mode ``shift`` before its hold exception
     - 011
