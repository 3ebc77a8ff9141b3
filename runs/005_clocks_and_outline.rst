SRAM clocks, clock slew and a taller spine
==========================================

A whole sign-off run of the routed bank from run 002 failed gate-level
simulation, equivalence, power, IR drop and clocks. The bank's clock tree and
hold repair were changed, and the partition outline was made wider and
shorter so that the top's spine grows. Both levels were rebuilt with ``make
final-bank`` and the top up to global route.

SRAM clocks on a gated leaf
---------------------------

The clock tree stage hung each SRAM clock pin on the leaf net nearest to it,
and every leaf near the macro columns belonged to a gated branch. The macros
then clocked only when the merge, write or read register was enabled:

::

   equiv  macros fail 19 of 703 macro inputs differ from the synthesised netlist:
          u_sram.u_macro9/clk, u_sram.u_macro8/clk, ...
   gatesim  final/test=workload fail ... L2 write of line 0168f6785c0 word 0 is
          00000000, expected ad215035

Each SRAM clock pin now gets a ``BUFx6f`` of its own, placed at the pin and
fed from the input net of the nearest leaf buffer of the ungated ``clk``
tree, so the SRAM sits as deep in the tree as the registers of that leaf. The
clock tree stage and the final stage both trace every SRAM clock pin back to
the port and stop where they meet anything but a buffer or inverter. In the
bank at its old outline, the SRAM clocks arrived at 212.8 to 215.2 ps at the
slow corner, and the read register at 213.0 to 218.1 ps.

Clock slew
----------

::

   clocks  slew/func/TT fail 130.04 ps (at most 60), u_merge.merge_line[510]$_DFF_P_/CLK;
           206 of 6373 pins over

The gated branches already had trees of their own. The slew came from the
SRAM clock pins, which load 25 fF each: two of them on the leaf that drives
``merge_line[510]`` brought it to 62.8 fF. With the SRAMs on their own
buffers no leaf is overloaded. The tree is now built for 54 ps at the slow
corner, so that routing leaves every pin under 60 ps there too.

The final stage now reads the slew at every pin of the clock trees (buffers,
inverters, clock gates and the clock pins where the trees end) at SS, TT and
FF in the functional and shift modes, writes
``build/LEVEL/final.clock_slew_MODE_CORNER.rpt``, and stops before saving if a
pin is over 60 ps at TT. On the layout of run 002 it reported 190 pins over at
TT (worst 100.4 ps). On the final bank:

::

   final: clock slew func SS worst 58.0 ps at clkbuf_macro_12/Y, 0 of 6808 pins over 60 ps
   final: clock slew func TT worst 42.8 ps at clkbuf_macro_1/A, 0 of 6808 pins over 60 ps
   final: clock slew func FF worst 37.9 ps at clkbuf_macro_3/A, 0 of 6808 pins over 60 ps

Hold buffers
------------

The hold paths of the bank after the tree, before any repair and with the
scan enable free, were read endpoint by endpoint. Of 1,107 endpoints under
0 ps, 479 were SRAM inputs at down to -45.4 ps (their hold time is 50 ps, and
the gated leaf clocked the SRAM 45 ps after the merge register at the fast
corner), 618 were input registers at down to -28.2 ps (the port's minimum
delay of 0 counts from the mean clock arrival, and most of these registers
sit behind the write, query and snoop gates), and only 10 were scan links.
The ordering of the chains by leaf (run 003) had already removed the scan
links, so that was not where the buffers went.

Two changes were made. The SRAMs are clocked at the depth of the registers
that feed them, so that their inputs no longer see the late gated leaf.
Hold repair may also use the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
which the ban on weak cells had kept out and which are made for more delay
in a small area (0.058 to 0.102 um2, against 0.073 um2 for ``BUFx2``). The
two changes were tried together, so their shares are not separated. Of the
1,228 hold cells of the bank at its old outline, 509 pad SRAM inputs, about
650 input registers and 38 scan links.

Partition outline
-----------------

The top stopped at global route with 3,781 tracks over along the south edge
of the spine (run 004). The bank was made wider and shorter at the same area,
132.192 x 82.08 um in place of 121.824 x 89.10 um, which gives a spine of
381 rows (102.87 um) on a die of 559.008 x 279.450 um. The derivation is in
the floorplan guide. The macro columns fit with 20.19 um of rows above them,
and the first M6 strap of the bank moved to 6.075 um so that the north row's
straps still land on the south row's tracks. ``make check-floorplan`` passed
on both placed levels (bank at 64.8%).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
     - old outline, new tree
     - new outline, final
   * - SRAM clock pins on a gated net
     - 19
     - 0
     - 0
   * - sign-off clock slew at TT (ps)
     - 130.0
     - 42.9
     - 35.5
   * - hold cells after the tree
     - 3,536
     - 1,228
     - 1,345
   * - cells
     - 38,312
     - 36,024
     - 35,857
   * - utilization
     - 68%
     - 66.2%
     - 66.2%
   * - WNS, flow (ps)
     - +62.7
     - +71.6
     - +61.5
   * - worst hold, flow (ps)
     - +6.3
     - +2.9
     - +3.6
   * - sign-off setup slack (ps)
     - +74.6
     - +78.6
     - +70.7
   * - sign-off hold slack (ps)
     - +6.3
     - +3.2
     - +4.1
   * - router DRC violations
     - 0
     - 0
     - 0

The middle column is the bank at its old outline with the new tree built for
60 ps. A run of the new outline with a 60 ps tree passed the same checks with
+79.3 ps setup, +2.2 ps hold and 42.5 ps of clock slew, but read 61.7 ps at
the slow corner, which is why the tree is now built for 54 ps. Sign-off
figures are from ``signoff run signoff/tsb_bank.toml --only
clocks,slack,electrical``, and each of the three runs passed all three
checks. The final bank's tree has 168 ps of latency and 13.4 ps of skew at
the slow corner, and its port registers lie within 6.2 ps of the mean
arrival.

.. list-table::
   :header-rows: 1

   * - top, global route
     - run 004
     - new outline
   * - gcell edges short of tracks
     - 3,753 (3,781 tracks), stopped
     - 2 (2 tracks)
   * - WNS (ps)
     - not timed
     - -349.5
   * - TNS (ps)
     - not timed
     - -50,694
   * - worst hold (ps)
     - not timed
     - -38.4
   * - cells
     - 63,545
     - 71,751

The first routes of the top overflowed on 34,951 edges, and the router's extra
passes cleared them. The repair after it added buffers whose routes left 2
edges short, which the stage let through as a warning (GRT-9014) rather than
stopping. A run of the top on the views of the 60 ps bank also left 2 edges
short, with WNS -213.9 ps. The setup misses are the paths that run 004
named: the ``fwd_tag`` broadcast to banks 0 and 1, ``wr_data`` to bank 7, and
the drain and forwarding returns (``l2_wr_data``, ``lsu_fwd_data``).

What was not checked
--------------------

Gate-level simulation, power, IR drop, DRC and LVS were not run on the new
bank. The equivalence target run on the routed netlist (``make equiv-bank
BANK_LAST_NETLIST=build/tsb_bank/final.v``) failed with a first difference
at ``scan_out[0]``. It holds the scan enable at 0 but keeps the scan outputs
as compare points, which the stitched chains change, so the SRAM clocks are
shown ungated by the flow's own trace alone. The utilization stays above the
specification's 62%, because the placed bank is already at 64.8% before the
tree and the input registers still need about 650 hold cells. The top was not taken past global
route. The IR drop estimates of the floorplan guide were not redone for the
new outline.
