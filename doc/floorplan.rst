Clatskanie-TSB floorplan
========================

The engine is laid out as eight copies of one hardened bank partition
(``tsb_bank``) in two rows of four, with the top level's own logic in a spine
between the rows. The matrix unit enters on the west edge, the L2 on the east
edge, the LSU and DTLB on the south edge and the register ring on the north
edge. Every bank has all its signal pins on the edge that faces the spine, so
the south row is placed unturned (R0) and the north row mirrored about the x
axis (MX). Partitions route on M1 to M6, the top on M1 to M7, and M8 and M9
carry only power.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 574.560 x 287.010 um
   * - bank partition
     - 136.080 x 85.860 um (318 rows)
   * - spine
     - 102.870 um high (381 rows)
   * - channel between banks
     - 6.048 um
   * - edge margin, east and west
     - 6.048 um
   * - edge margin, north and south
     - 6.210 um (23 rows)

The flow scripts in ``flow/`` build each level from its synthesized netlist.
You run ``make floorplan`` and ``make place`` for both levels, ``make
abstract`` for the bank views that the top reads, and ``make
check-floorplan`` to hold both placed levels to the targets below. The
stages after placement are described under Scan chains, clock trees and
routing. A stage is
redone only when the content of its inputs changes. The tools that run each
step are listed in ``tools/README.rst``.

Sizes
-----

The bank is sized from its routed cell area, because the layout adds a fifth
to what synthesis gives. The table shows the area of each kind of cell at each
saved stage of run 021 (``make cell-area``, in um2, taps included and fillers
left out).

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - floorplan
     - placement
     - clock tree
     - routed
   * - flops
     - 1,860.5
     - 2,325.1
     - 2,325.1
     - 2,325.1
     - 2,325.1
   * - inverters behind flops
     - 203.6
     - 203.6
     - 211.0
     - 211.4
     - 211.4
   * - other inverters
     - 65.7
     - 65.7
     - 153.4
     - 149.1
     - 149.1
   * - clock buffers and gates
     - 1.3
     - 1.3
     - 1.3
     - 47.5
     - 47.5
   * - hold buffers
     - 0
     - 0
     - 0
     - 109.1
     - 152.0
   * - other buffers
     - 0.4
     - 0.4
     - 213.2
     - 211.3
     - 211.3
   * - logic
     - 2,417.7
     - 2,417.7
     - 2,423.9
     - 2,421.7
     - 2,421.7
   * - SRAMs
     - 1,667.8
     - 1,667.8
     - 1,667.8
     - 1,667.8
     - 1,667.8
   * - taps
     - 0
     - 38.6
     - 38.6
     - 38.6
     - 38.6
   * - total
     - 6,217.0
     - 6,720.2
     - 7,034.3
     - 7,181.6
     - 7,224.5

The scan swap replaces each of the 6,373 flops by a scan flop that is
0.0729 um2 larger (465 um2). Placement adds about 1,600 buffers and 1,100
inverters for slew and fanout, the clock tree 208 buffers, and hold repair
2,066 delay cells, in chains before 719 data and 55 scan inputs.
The kit's scan flops have an inverted output only, so a register that holds
its value as written is read through an inverter (4,618 of them, 211 um2).
Synthesis keeps each register's stored value as the RTL names it, because the
sign-off pairs the netlist's registers with the RTL's by name. A synthesis
run without the same-polarity rule gave the same netlist, so these inverters
stay. At the specification's 62% the routed bank needs 11,652 um2.

The die is a 2:1 rectangle with the long side east-west. With four banks of
width w and three channels across, and two banks of height h and the spine s
up the side, the 2:1 ratio ties the three sizes together:

.. math::

   4w + 30.24 = 2\,(2h + s + 12.42) \quad\Rightarrow\quad w = h + s/2 - 1.35

The spine height s is therefore the one free choice, and it is set by the
buses that run east and west in it. At the first placement of the top, 2,900
to 3,200 nets cross a vertical line through the middle of the spine: the
512-bit write bus from the row rotator, the partial sums of the drain and
forwarding return multiplexers, two banks' read buses, and control. M2, M4
and M6 give the spine about 56 horizontal tracks per micrometre once rails
and straps are taken out. The return multiplexers collect all eight read
buses in one place, which is why the count is higher than an estimate with
return chains along the spine (about 1,800 wires).

A first spine of 252 rows (68.04 um) put the middle at 76 to 84% of its
tracks. That was enough for the placed top, but setup repair then added
about 22,000 buffers along the spine, and the bank pin edges carry 1,315
pins of each bank. Global routing stopped with 3,781 tracks over along the
south edge of the spine. The spine must therefore have room for the
repaired buses and for the pin edges, not only for the placed nets. A spine
of 381 rows (102.87 um) puts the same nets at 50 to 56% of its tracks,
and each bank edge grows from 121.8 to 132.2 um, so that the pins of one bank
stand 0.10 um apart in place of 0.09 um. With this spine the top's global
route left 2 gcell edges short of tracks.

With s = 102.87 um, h is rounded to 318 rows (85.86 um) and w to 315 steps
of 0.432 um (136.080 um), which gives 11,684 um2 and 61.8% routed
utilization (61.5% without the taps). The 0.432 um step is a whole number of
sites and of M3 and M5 tracks, and the channels and east and west margins are
14 such steps. Every bank origin is then on the top's M3 and M5 tracks, so each
bank pin lies on a top track. The north and south margins are 23 rows, so the
top's rows run on the same row grid as the die. The die is then 574.560 x
287.010 um (164,904 um2), within 0.1% of 2:1.

The placed bank is at 60.2% (cells, taps and macros over the partition), and
the floorplan check allows 56 to 62%, because the clock tree and hold repair
add about 2.5% of the partition after placement and the routed bank is held
to 62% by the target check. The top's spine rows are 21% full after
placement, because the spine height follows the buses rather than the cells.

Bank partition
--------------

The line store is nineteen ``fakeram7_64x28`` macros, each holding 28
consecutive bits of the 528-bit entry in the order of its instance name. The
macros stand in two columns against the west and east edges, starting at the
south edge: the first ten in the west column and the other nine in the east
column, lowest bits to the north. The west column is mirrored (MY) and the
east column unturned (R0), so that the pins of both, which are all on one
edge of the macro on M4, face the logic between the columns. Macros are
stacked every 6.21 um (23 rows), which leaves a column 61.89 um high and
20.19 um of full-width rows above it for the input and output registers. Each
macro is lifted by less than one M4 pitch (0.048 um) from its slot, so that
its M4 pins lie on the partition's M4 tracks, which the router needs to reach
them.

.. list-table::
   :header-rows: 1

   * - keep-out
     - size
     - reason
   * - beside a macro
     - 2.0 um
     - room for the macro pin wires and their hold buffers
   * - above and below a macro
     - 1.0 um
     - removes the short rows between stacked macros

The columns sit flush with the partition edges, so no row beside a macro is
shorter than 14 um, and taps stand every 25 um in every row. The CAM, the
select logic and the read and merge registers are placed between the columns
by the placer, which pulls the register bits of each macro toward that
macro's pins.

Bank pins
~~~~~~~~~

All 1,315 signal pins are on the north edge (the spine edge before
mirroring), alternately on M5 and M3, and spread evenly along the edge but for
1 um at each corner. They are ordered bit by bit along the line. Each data
bit of the write bus (``wr_data``) stands beside the same bit of the read bus
(``rd_data``), and each word's mask bits (``wr_mask``, ``rd_mask``) come
before the word's first bit. Bits 0 to 279, which the west column holds, fill
the west part of the edge, and bits 280 to 511 the east part. The control,
CAM and translation pins lie between the two parts in name order, with
``clk`` at the middle of the edge. Pins keep clear of the M5 supply straps.
Every pin reaches 0.192 um (four M4 pitches) into the partition. At the
least length that M3 allows, the top's router found no via onto the M3 pins
of the mirrored north row.

Top level
---------

The banks are placed by index, column by column: bank 2c in the south row
and bank 2c+1 in the north row of column c. The return multiplexers reduce
the banks in index order, and each of their first gates takes two or three
banks of neighbouring index. With this order each such gate reads banks within one or two
columns, which halved the read bus wires that cross the middle of the spine
and cleared the spine's routing overflow at the first placement.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - stretch
     - layers
   * - ``mx_*``
     - west
     - the spine's height
     - M4, M6
   * - ``l2_*``
     - east
     - the spine's height
     - M4, M6
   * - ``tlb_*``, ``lsu_*`` but queries and forwarding
     - south
     - over the west bank column
     - M7
   * - ``lsu_query_*``, ``lsu_fwd_*``
     - south
     - two bank widths at the middle
     - M7
   * - ``ring_*``, clocks, resets and scan
     - north
     - one bank width at the middle, ``clk`` at the centre
     - M7

The DTLB and LSU control pins stand over the west column because the row
input, descriptor table and translation sequencer are at the west end of the
spine. South and north pins are on M7, the only layer on which the top can
cross a bank.

A third of the M7 tracks over the whole die is reserved for the core's L2 and
mesh buses. The reservation is a routing blockage of 51 tracks in every 150
(3.26 um every 9.6 um), full height, which is 58 strips and 2,958 of the
8,735 M7 tracks (33.9%). Strips of 50 tracks would leave the last 35 tracks of
the die open and reserve 2,900 tracks, 12 short of a third. Pins and supply
vias stay between the strips.

Rows in the channels and along the bank edges are removed, so top cells are
placed only in the spine, at least 0.54 um from a bank.

Pin orders
----------

The floorplan scripts place the pins by query, from the port names and the
free tracks, so the pin order that chip integration receives is read back
from the routed layout. ``pins/tsb_bank.pins`` and ``pins/tsb_top.pins`` list
every signal pin of each level by interface, with its edge, its layer and its
place along the edge. Places are counted from the west end of the north and
south edges and from the south end of the east and west edges. The files hold
no coordinates, so a resized partition or a new top layout keeps its files
as long as the order along each edge is kept. The interface of a pin is the
prefix of its name (``mx``, ``l2``, ``lsu``, ``tlb`` and ``ring`` at the top,
``wr``, ``rd``, ``fwd`` and so on in the bank), and the clock, reset and scan
ports are listed together as ``clock_reset_test``. Supply pins are not
listed, because the floorplan check holds them to their layer.

``make check-pins``, which ``make checks`` runs, reads both routed databases
and fails when a pin of the file is missing from the layout or a pin of the
layout is missing from the file, when a pin stands on another edge, layer or
interface, or when the pins of an edge stand in another order. It then plants
faults in a copy of the bank's file (two neighbouring pins of one layer
swapped, one pin each given another interface, layer and edge, one pin dropped
and one added) and must see each of them reported
(``tests/cases/pin_order_bad``).

The files are written by ``scripts/pin_order.tcl``, which their first line
names. When the layout changes, you rebuild both routed levels and run ``make
pin-orders``, which writes both files from ``build/tsb_bank/final.odb`` and
``build/tsb_top/final.odb``. You review the change with ``git diff pins/``
and commit the files together with the change that moved the pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width
     - pitch of a VDD and VSS pair
     - use
   * - bank and spine
     - M1, M2
     - 0.018 um
     - every row
     - rails
   * - bank and spine
     - M5
     - 0.12 um
     - 5.4 um
     - straps, joined to the macros' M4 bars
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
     - straps between the reserved M7 strips, the top's supply pins

Each M5 strap meets a macro's M4 supply bar with one row of V4 cuts. The
grid generator makes the via's M4 pad as high as the bar (96 nm, four times
the M4 minimum width), and the layout rules forbid an M4 width that is an even
multiple of the minimum, so the bank's floorplan cuts each such pad down to
46 nm (the cut and 11 nm of enclosure on either side).

The top joins the banks' M6 pins and its own M6 straps to M9 by stacked vias
of two cut columns, which keep each M7 landing pad to about 0.6 um. M8 lies
midway between M6 straps so that these stacks pass it. The stacks and the M8
to M9 vias use a cut pitch of 0.114 um. The stacks take the plain M6 to M7 via
rule, because the wide rule's cuts stand 34 nm apart across the strap, where
the rules want 45 nm. The north row's M6 straps must land
on the south row's tracks for this. The bank's first M6 strap is therefore at
2.565 um, so that the bank height plus the spine height less twice that
offset is a whole number of M6 pitches. Of the two offsets that meet this
(2.565 and 7.965 um), the lower puts the first VDD strap 7.965 um above the
south edge. With 7.965 um it stood 13.365 um up, and the static drop on VDD at
the lowest SRAM of the west column rose to 0.972% of the bank's 1.0% share
(run 025); with 2.565 um it is 0.550%. The top reads the offset from the
bank's abstract, and its floorplan stops if this does not hold.

IR drop
~~~~~~~

The specification's 3% static drop is split as 1.0% (7 mV at 0.7 V) in a
bank and 2.0% (14 mV) at the top. The estimate below uses the power that
static analysis of the placed design gives at the typical corner with an
input activity of 0.2, which is higher than the sustained workload's, because
a bank takes one write and one drain in eight on average.

.. list-table::
   :header-rows: 1

   * - block
     - power
     - current density
   * - bank, logic
     - 43.7 mW
     -
   * - bank, macros at 0.4 mW
     - 7.6 mW
     -
   * - bank
     - 51.3 mW
     - 6.75 uA/um2
   * - top logic
     - 74 mW
     -
   * - die
     - 484 mW
     - 4.43 uA/um2

In a bank, each VDD rail pair (M1 and M2 together, 27.9 ohm/um) serves
0.54 um of height and runs 5.4 um between M5 straps. Each M2 to M5 via stack
has three, two and two cuts (20 ohm). Each M5 strap (3.86 ohm/um) runs
10.8 um between M6 straps and each M5 to M6 via has two cuts (5.9 ohm).

.. list-table::
   :header-rows: 1

   * - part
     - current
     - drop
   * - rails between M5 straps
     - 3.7 uA/um
     - 0.37 mV
   * - M2 to M5 stack
     - 20 uA
     - 0.40 mV
   * - M5 between M6 straps
     - 36.5 uA/um
     - 2.05 mV
   * - M5 to M6 via
     - 394 uA
     - 2.32 mV
   * - bank, total
     -
     - 5.1 mV (0.73%)

At the top, the bumps are taken as a checkerboard with the VDD bumps and the
VSS bumps each 50 um apart, each a 16 um pad whose M9 straps are the sources.
A numerical solution of the M8 and M9 mesh (2.7 and 2.4 ohm per square for
one net) gives the mesh drop. That solution was made for the first outline,
at 5.16 uA/um2, and bounds the drop of the present die, whose density is
lower. Each M9 to M6 stack has six cuts on V6 and V7
and four on V8 (4.3 ohm) and carries the current of 9.6 x 10.8 um of bank.

.. list-table::
   :header-rows: 1

   * - part
     - current
     - drop
   * - M8 and M9 mesh between bumps
     -
     - 3.9 mV
   * - M9 to M6 stack
     - 0.70 mA
     - 3.0 mV
   * - bank M6 between stacks
     - 73 uA/um
     - 1.1 mV
   * - top, total
     -
     - 8.0 mV (1.1%)

Sign-off of the top must feed the grid at these bump sites. With the VDD
bumps every 50 um from (33.8, 29.3) um and the VSS bumps 25 um east of them,
the die holds 55 VDD bumps and 50 VSS bumps.

Static analysis of the placed bank at the same activity gives an average
drop of 0.36%, and a worst drop of 3.1% at the adders that count the entries
removed by a flush. Those adders switch only on a flush, so the vectorless
activity overstates them, and sign-off, which uses the workload's activity,
decides.

Placement
---------

Both levels are placed at the real clock with the mission-mode SDC, on the
slow corner with 5% OCV and the specification's uncertainty, after the scan
swap and with the clock gates in place. The steps are timing-driven global
placement, a kept buffer on every input port that meets logic directly,
repair of slew, load and fanout, setup repair, and legalization.
The scan enable's case analysis is lifted during the repair of slew and load,
so that its net gets a buffer tree. The top is placed with eight copies of
the placed bank's abstract, whose timing views are written one corner a
session without the SDC's driving cells.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - utilization
     - WNS
     - TNS
     - SLVT share
   * - ``tsb_bank``
     - 34,468
     - 60.2%
     - +94.2 ps
     - 0
     - 2.0%
   * - ``tsb_top``
     - 73,845
     - 21% of the spine
     - +6.4 ps
     - 0
     - 17.6%

The clock is ideal with a 30 ps transition, and hold is not yet timed. The
top's figures rest on the bank's views from placement, whose clock latency
is ideal, and on the SRAM's typical view, so they are estimates.

Checks
------

``make check-floorplan`` reads each placed level's DEF and the flow's settings
and fails on any of the following. It also runs on a small placed bank in
``tests/cases/floorplan_bad``, which must fail with the reasons listed there.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - rule
   * - utilization
     - bank
     - cells, taps and macros fill 56 to 62% of the partition
   * - macro columns
     - bank
     - ten macros MY against the west edge, nine R0 against the east edge
   * - keep-outs
     - both
     - no cell within the macro or bank keep-out of the flow's settings
   * - pin sides
     - both
     - bank pins on the north edge on M3 or M5, and each top interface on
       its edge
   * - channels
     - top
     - no channel or edge margin wider than 10 um
   * - bank rows
     - top
     - four banks R0 in the south row and four MX in the north row
   * - routing layers
     - both
     - the flow's top signal layer and the supply pin layer are the
       specification's, and no signal pin lies above it
   * - reserved M7
     - top
     - full-height M7 blockages at one pitch, over a third of the width
       within one point
   * - taps
     - both
     - every cell within 30 um of a tap in its row
   * - scan
     - both
     - no plain flop left, and every scan flop's enable fed from ``scan_en``
       through buffers alone

Scan chains, clock trees and routing
------------------------------------

After placement each level runs these stages, each of which saves a database
and a DEF in ``build/LEVEL``: ``scan``, ``cts``, ``grt`` (global route),
``route`` (detailed route), ``eco`` and ``final``. You run ``make
final-bank`` and ``make final-top``, ``make abstract`` for the bank views
from the finished bank, ``make abstract-top`` for the top's views, and ``make
gds`` for the streamed GDS of both levels.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops
   * - 4 in each bank
     - ``scan_in[4b+3:4b]``, ``scan_out[4b+3:4b]``
     - ``clk``
     - 1,593 or 1,594
   * - 4 in the top
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``clk``
     - 2,821 or 2,822
   * - 1 in the top
     - ``scan_in[36]``, ``scan_out[36]``
     - ``ring_clk``
     - 63

The scan flops of each clock domain are split into one strip of the level for
each chain, from west to east. A chain runs down the west half of its strip
and up the east half, so that both of its ends lie at the north edge, where
the scan ports are. The clock tree stage orders each chain again by leaf of
the tree, so that most links join two flops on one clock net. No chain ends on
the first stage of a synchronizer. Every scan flop has only an inverted
output, so a chain of odd length inverts its data. The chain lists are written
to ``build/LEVEL/scan_chains.txt``. ``make scan-check`` shifts a random
pattern through every chain of both routed netlists in the simulator and
fails on a chain that is broken or whose length differs from its list. It
also plants a broken and a miscounted chain in a copy of the bank, which must
fail.

The bank's tree is built for its registers with the SRAM clock pins taken off
the clock net. Each SRAM clock pin then gets a buffer of its own beside it,
fed from the input net of the nearest leaf buffer of the ungated ``clk``
tree, so that the SRAM is clocked as deep in the tree as the registers that
feed it. A gated leaf must never clock an SRAM, because the SRAM would then
stop whenever that register is not enabled. The clock tree and final stages
fail if an SRAM clock pin is reached through anything but buffers and
inverters. Clock wires are estimated on M5, and the tree is bounded to 25 ps
of skew and 54 ps of slew at the slow corner, which leaves room for the
routed wires under the 60 ps limit. After the tree the constraints are read
again, so that the port budgets count from the built tree, and setup and
hold are repaired with the slow and fast corners loaded. Hold repair runs
with the scan enable free, so that the shift paths are padded too, and may
use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which every other
repair leaves out. The top's tree feeds
the eight bank clock pins and the top's registers, and balances each bank pin
against the insertion delay of the bank's timing view (about 180 ps at the
slow corner). It is built for 54 ps at the registers too, with its cells at
most 60 um apart, because the tree builder's slew aim holds only at the
registers and routed trunks of 110 um between two tree buffers read up to
132 ps at the typical corner. Each clock port gets a buffer of its own at the
spine's north edge below the port, because the port's wire first crosses the
north bank row.

The slew at the input of the ``clk`` port buffer is the largest in the top's
tree: 75.0 ps at SS, 52.8 ps at TT and 41.7 ps at FF (run 019). It is set by
the ``BUFx2`` that the constraints assume outside the engine, which drives
about 92 um of wire across the north bank row. The port buffer is already the
largest buffer of the tree (``BUFx12f``), and its output slew is 10.6 ps, so a
larger one would not change it. Only a buffer nearer the port would, and the
port sits over the channel between two banks, which the keep-outs close.

At SS the top's registers are clocked 510.8 ps after the ``clk`` port (run
020), and the tree is 10 to 16 cells deep. The bank clock pins are reached
about 330 ps after the port, the bank's own tree adds 182.9 ps, and the top's
11,286 registers are balanced against the banks' registers. The latency could
only come down with a shallower tree in both levels (trunks on M7, fewer and
larger buffers further apart). It costs timing only through the 5% derate on
the part of the tree that launch and capture do not share, and the port
budgets count from the mean arrival at the top's registers, so it does not
reach the ports.

.. list-table::
   :header-rows: 1

   * - level
     - routing layers
     - note
   * - ``tsb_bank``
     - M1 to M6
     - M1 for pin access only, 20% of each layer held back at global route
   * - ``tsb_top``
     - M1 to M7
     - M7 under the reserved strips, no layer held back

Global routing stops the stage where its own passes leave overflow. Edges
that the incremental route after repair leaves short of tracks are reported
as a warning, and detailed routing must then find their way. Detailed
routing reports the
router's DRC count, antennas and opens, and the routed timing on extracted
wires. The ``eco`` stage repairs what the extracted wires still miss and
routes the changes again, and does nothing when timing is met. The top's
repair aims at 15 ps of setup and 5 ps of hold, because timed one corner a
session or flat the routed top read up to 5 ps worse than the flow's
three-corner session. Where that repair stops short because a round gains too
little, the top's stage repairs again with rounds for any gain. The ``eco``
stage then lifts the case analysis on ``scan_en`` and ``scan_mode`` and mends
slew and load with 5% margin. The mission constraints hold both ports
constant, so no earlier repair sees the routed slew of the scan enable's tree,
while sign-off judges it in both modes. On the bank of run 026 that tree left
11 scan enable pins up to 342 ps against the 320 ps limit at SS (run record
027). The ``final``
stage adds fillers, reads the slew at every pin of the clock trees (buffers,
inverters, clock gates and clock pins) at SS, TT and FF in both modes, and
stops before saving if one is over 60 ps at TT. The slews are written to
``build/LEVEL/final.clock_slew_MODE_CORNER.rpt``. It also stops if any pin is
over its slew or load limit at any corner with the scan ports free, and lists
such pins in ``build/LEVEL/final.limits.rpt``. It then writes the netlist,
SPEF and database, and the GDS is
streamed from its DEF with the kit's layer map, with the routed bank's GDS
for the top's eight copies. The kit has no SRAM layout, so each SRAM keeps
its abstract in the GDS. The bank's timing views are written from the
finished bank, one corner a session, from the SDC without its driving cells.

The bank's physical view closes every routing layer of the partition, but its
obstructions are cut back to the partition's edge. As written by the
abstract command they reach 17 nm past the edge over the outer ends of the
pins, where the top's wires must land, and the top's router then left 16,086
shorts along the bank pin edges. Outside the edge the view keeps only the
bank's real shapes, which are the ends of its rails and straps.

The top's views are made by the same script. Its closed view leaves every
routing blockage of the level open, so M7 is closed only between the 58
reserved strips, which stay free for the core's buses.

Global routing is followed by setup and hold repair on the global routes.
Slew and load are not repaired again there. On the top that repair read
crosstalk over the banks as slew limits and buffered 40,560 nets, after which
the global routes overflowed.
