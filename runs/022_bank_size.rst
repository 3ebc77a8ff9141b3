Bank at 62% routed utilization
==============================

Run 022 builds both levels with the bank partition grown from 132.192 x
82.080 um to 136.080 x 85.860 um, at the RTL of commit 7f68541 with the
later changes of run record 012, so that the routed bank meets the
specification's 62%. The bank was sized for 62% at synthesis (run record 005)
and ended at 66.2% routed (run 019, 66.5% with the taps), because the layout adds a fifth to the
synthesized area.

Where the area grows
--------------------

``make cell-area`` reads each saved stage of the bank and adds up the area of
each kind of cell. The table is in the floorplan guide, section Sizes. From
synthesis to the routed bank the cells, taps and SRAMs grow from 6,217 to
7,225 um2:

.. list-table::
   :header-rows: 1

   * - stage
     - added (um2)
     - what
   * - scan swap
     - 464.6
     - 6,373 scan flops in place of plain ones
   * - taps
     - 38.6
     - 1,323 taps
   * - placement repair
     - 314.1
     - about 1,600 buffers and 1,100 inverters for slew and fanout
   * - clock tree
     - 46.2
     - 208 buffers
   * - hold repair
     - 152.0
     - 2,066 delay cells in chains before 774 register inputs (719 data
       inputs, 55 scan inputs)

The 4,618 inverters behind the flops (211 um2) were the first candidate. The
kit's scan flops have an inverted output only, and synthesis keeps each
register's stored value as the RTL names it, because the sign-off pairs the
registers by name. A scratch synthesis without the same-polarity rule gave the
same netlist (31,589 cells, 5,978.9 um2), so the inverters stay. The clock
gates inferred in synthesis (run record 019) brought the bank only to 65.1%.
The partition was therefore grown to hold the routed area at 62%: 318 rows by
315 steps of 0.432 um, 11,684 um2, within the outline goal of 11,700 um2. The
first M6 strap moves from 6.075 to 7.965 um (2.565 um from run 025 on) so that the mirrored north row's
straps still land on the south row's tracks at the top. The die follows the
2:1 derivation: 574.560 x 287.010 um (164,904 um2, goal 166,000 um2) with
the same spine.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 022
   * - bank utilization, routed (cells and SRAMs; with taps)
     - 66.2%; 66.5%
     - 61.5%; 61.8%
   * - bank setup, routed (flow, SS)
     - +56.9 ps
     - +75.2 ps
   * - bank hold, routed (flow)
     - +8.7 ps
     - +6.6 ps
   * - bank cells, router violations
     - 36,519, 0
     - 36,561, 0
   * - top setup at global route
     - -83.7 ps
     - -106.7 ps (TNS -3,606.9 ps)
   * - top setup routed, before the routed repair
     - -80.0 ps
     - -80.3 ps (TNS -1,794.3 ps)
   * - top setup after the routed repair
     - +4.1 ps
     - -28.3 ps, then -32.2 ps in rounds for any gain (stopped)

The bank meets the target (``check_targets`` on run 022: "PASS utilization:
61.5% of the partition (5518.1 um2 of cells and 1667.8 um2 of macros in
11683.8 um2), target 62%"), with its clock skew at 23.5 ps. The top does not
close at the larger die. The worst paths at global route and routed are the
ones that run record 015 names for layouts 016 and 017::

    -106.7  u_row_rotator.s1_line[11] -> u_bank7/fwd_valid  (global route)
     -75.3  u_row_input.head_tag[1] -> u_row_rotator.s1_line[39]  (global route)
     -63.7  u_flush_control.flush_tag[0] -> u_row_input entry clock gate enable
     -80.3  u_row_input.head_tag[1] -> u_row_rotator.s1_line[39]  (routed)
     -80.3  u_descriptor_table tag[2] -> u_row_rotator.s1_line[41]  (routed)

The routed worst path has 953 ps of logic (the row's address, page lookup
and bank index in one cycle) against a 937.5 ps period, with the launch
clock at 535.5 ps, the capture at 468.7 ps and 42.1 ps of common path. The
routed repair could not make up this logic, so the paths are restructured in
the RTL (run record 023). The routed repair of this layout was stopped when
it lost ground, and its final stage was not run.
