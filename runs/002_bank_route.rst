Bank partition to GDS
=====================

The bank was taken from placement through scan stitching, the clock tree,
global and detailed routing, the routed ECO stage and fill to GDS, with
``make final-bank abstract build/tsb_bank/final.gds`` on 8 threads. The whole
chain from the floorplan runs in about 80 seconds. Each stage saves its
database and DEF in ``build/tsb_bank``.

Macro pins off the M4 tracks
----------------------------

The first detailed route stopped before its first pass:

::

   [ERROR DRT-0073] No access point for u_sram.u_macro0/rd_out[0] (fakeram7_64x28).
   975 pins have none (fakeram7_64x28/addr_in[0] FN: 8, ... N: 7, ...)

The macro pins are on M4 at a 0.048 um pitch from 0.06 um above the macro
origin, and the M4 tracks run every 0.048 um from 0.012 um. With the macros
stacked every 6.21 um, only the slots at 0 and 49.68 um put the pins on a
track, which is the 8 + 7 of the message. The floorplan now lifts each macro
by less than one M4 pitch (at most 0.047 um) so that its clock pin, and with
it every pin, lies on a track. The columns keep their 6.21 um pitch.

Timing without wires
--------------------

The first routed report gave WNS +149.7 ps and hold -32.8 ps against +27 ps
at global route. ``extract_parasitics`` without ``-for_timing`` leaves the
timer without wires, so the routed report now extracts with
``-for_timing``. The same route then read +66.0 ps and +0.4 ps.

Bare input ports
----------------

The first sign-off run (slack and electrical only) passed slack and failed
one electrical item:

::

   fail port_buffers: 10 ports meet logic with no buffer or pad between:
        commit_valid, drain_valid, flush_valid, free_valid, fwd_valid and 5 more

Placement now puts a kept ``BUFx4`` between every input port and its loads
where a load is not a buffer (725 ports). The second run passed both checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - final
   * - router DRC violations
     - 0
     - 0
   * - global route overflow
     - 1 edge over the adjusted capacity, none short of tracks
     - 5 edges over the adjusted capacity, none short of tracks
   * - WNS, flow (ps)
     - +66.0
     - +62.7
   * - worst hold, flow (ps)
     - +0.4
     - +6.3
   * - sign-off setup slack (ps)
     - +65.9
     - +72.7
   * - sign-off hold slack (ps)
     - +0.9
     - +5.6
   * - electrical
     - fail (10 bare ports)
     - pass
   * - cells
     - 38,934
     - 38,312
   * - utilization
     - 68%
     - 68%

The final column is the layout with the port buffers, the chains ordered by
leaf and the longer bank pins of the top's route (run 004), routed on the
guides that the global route stage saved. The sign-off
figures are from ``signoff run signoff/tsb_bank.toml --only slack,electrical``
(func and shift, SS, TT and FF). The tree has a latency of 222 to 227 ps and
4.9 ps of skew at the slow corner, with the SRAM clock pins hung on its
leaves. No antenna violation was found, and the scan shift passed on all four
chains.

What was not checked
--------------------

DRC, LVS, IR drop, power, clocks and the other sign-off checks were not run on
this layout. The SRAM has a typical view only, so every path
through it is an estimate. The bank ends at 68% utilization against the
specification's 62%, because hold repair added about 3,500 buffers, most of
them on scan links.
