Top level global route
======================

The top was placed, stitched and given its clock tree with eight copies of
the finished bank's abstract, and its global route stopped on overflow at the
south edge of the spine, around the middle of the die:

::

   [WARNING GRT-9012] 16% of the die asks for more than detailed routing can fill,
     up to 196% near (237.1, 93.5) um. With 174438 tracks over 115% and 7310 gcell
     edges short of free tracks ...
   [ERROR GRT-0116] Global routing finished with congestion.

Causes
------

Three causes were found, in this order.

The first route held back 20% of every layer, as the bank does. The spine
needs every track that the router counts (the floorplan guide puts its middle
at 76 to 84% of them), so this alone left 10,945 edges short. The top now
holds no layer back.

Setup repair buffers the long paths of the spine: the broadcasts of
``fwd_tag``, ``snoop_tag`` and ``wr_data`` to the eight banks, and the return
paths from them. The placed top holds about 22,000 repair buffers, most in
chains along the south half of the spine, where the south row's pins and the
forwarding return meet. Global routing of the placed top without setup repair
left no edge short. With repair it left 3,681 to 14,335, by placement seed and
density.

The bank's M3 pins were 0.038 um long, and in the mirrored north row the
router found no via onto them (DRT-0073 on 2,624 pins). The bank pins now
reach 0.192 um in.

Trials
------

Each trial ran the top from its floorplan in a scratch folder, with the
top's stage scripts changed as shown. Edges are those short of free tracks at
global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - WNS after the tree (ps)
     - edges short
     - WNS at global route (ps)
   * - flow
     - setup repair with buffers
     - -71.2
     - 7,310
     - not timed
   * - flow
     - the same, with the longer bank pins
     - -15.3
     - 3,753
     - not timed
   * - E1
     - sizing only in placement's setup repair
     - -50.0
     - 5,055
     - not timed
   * - E2
     - sizing only in every setup repair
     - -62.8
     - 494
     - not timed
   * - E3
     - E2, placement density 0.6
     - -54.8
     - 486
     - not timed
   * - E4
     - E2, another placement seed
     - -96.1
     - 0
     - -330.7
   * - E5
     - E4, buffers in the repair at global route
     - -96.1
     - 0
     - -330.6
   * - E6
     - E4 with the longer bank pins
     - -48.6
     - 0
     - -297.7
   * - E7
     - flow, 2.7 um keep-out above the banks
     - -50.1
     - 2,915
     - not timed
   * - E8
     - flow, 5.4 um keep-out above the banks
     - -15.5
     - 2,429
     - not timed

Without buffers the broadcast wires are driven by small cells across the
spine, and on global routes they miss by about 300 ps (worst hold -50 to
-61 ps). The route closes only where timing does not, so no trial met the
rule for detailed routing, and the top's scripts keep setup repair with
buffers. A wider keep-out above the banks, which leaves the pin edges to
wires, took a fifth to a third off the overflow (E7, E8) and was not enough
on its own.

E6 was taken into detailed routing to check the pin fix. The router found
access to every bank pin, began with 80,845 violations and gave up after one
round of 3.3 minutes with 41,153 (WNS -192.8 ps, worst hold -26.6 ps on the
extracted wires, 20 wiring faults):

::

   Violations left: 5688 Short on M3, 5501 Short on M5, 5307 Short on M6,
     4872 Lef58EolKeepOut on M4, 3839 Short on M2, 3544 Lef58EolKeepOut on M2, ...
   [WARNING DRT-9910] 41158 violations are left after 1 rounds; this layout does not close.

Of these, 8,597 lie within 5 um above the south row's pin edge (y 95 to
100 um) and 7,876 within 5 um below the north row's (y 160 to 165 um), where
each bank brings 1,315 pins on M3 and M5 to the spine in 120 um, and 23,000
lie in the middle of the spine (x 192 to 256 um).

What remains
------------

The top has no routed database. The paths that miss after the tree are RTL
depth (descriptor table to the row rotator's first stage, about 900 ps of
logic), the top to bank inputs (``fwd_valid``, about 470 ps of scheduler
before the spine), and the scan inputs of the banks in mission mode, whose
half-period budget leaves about 220 ps for up to 300 um of wire. Closing the
top needs more room at the bank pin edges and in the middle of the spine (a
taller spine, or bank pins spread over more of the partition's edge), a
register stage on the broadcasts near each bank column, and the RTL changes
that the first synthesis run named.
