Spine paths at the larger bank partition, and the query wait bound
==================================================================

The bank partition grows to 136.080 x 85.86 um so that its routed utilization
meets the specification's 62%, and the top's die follows to 574.560 x
287.010 um with the same spine of 381 rows. Layouts 016 and 017 (run record
015) had missed top setup at such a size. This run rebuilt the top at the new
size from the RTL of the size change (commit 0d36ceb), changed the top's RTL
at the cause of each failing path, and rebuilt it (commit 586afa8). The
query wait bound of the specification (section Bank port scheduling) followed
in commit fd504b6, and its layout is reported at the end.

Failing paths before the change
-------------------------------

The top after the clock tree missed by -15.0 ps, at global route by
-106.7 ps (TNS -3,606.9 ps) and routed by -80.3 ps (TNS -1,794.3 ps). The
worst groups at global route, from ``grt.timing.rpt``::

    Startpoint: u_row_path.u_row_rotator.s1_line[11]$_DFFE_PP_
    Endpoint: u_bank7 (rising edge-triggered flip-flop clocked by clk)
                                -106.7   slack (VIOLATED)
    Startpoint: u_row_path.u_row_input.head_tag[1]$_DFFE_PP_
    Endpoint: u_row_path.u_row_rotator.s1_line[39]$_DFFE_PP_
                                 -75.3   slack (VIOLATED)
    Startpoint: u_row_path.u_flush_control.flush_tag[0]$_DFFE_PP_
    Endpoint: u_row_path.u_row_input.g_entry[4].u_entry_gate.u_icg
                                 -63.7   slack (VIOLATED)
    Endpoint: u_row_path.u_row_rotator.u_s1_gate.u_icg/ENA       -58.0
    Endpoint: u_row_path.u_row_input.head_tag[2]$_DFFE_PP_/D     -42.5
    Endpoint: u_forward_return.head_tag[6]$_DFFE_PP_/D           -36.1
    Endpoint: u_row_path.u_row_rotator.bank_full[6]$_SDFF_PP0_/D -33.3

Routed, the first stage's ``s1_line`` led with -80.3 ps and ``fwd_valid`` of
bank 7 followed with -37.4 ps.

Diagnosis
---------

Every path but the second and the third goes through the rotator's move
decision. The first stage compared its line with the youngest-line copies and
with the 8 page slots (36-bit compares), and the merge result and the page
lookup decided whether a full bank or a missing slot stalled the row. The move
set ``sched_wr_banks``, which the scheduler needs for every bank's query
grant, so the compare ran on to the forwarding return's head registers
(through the grant and the pop) and across the spine to the far banks'
``fwd_valid``, and on to the first-stage clock gate, the row input's head and
the occupancy counters. The done check added a compare of 32 tags between the
head query's tag and the grant.

The second path is the descriptor lookup by the head row's tag followed by the
VA arithmetic (base plus row index times stride) in one cycle: 200 ps for the
lookup and 690 ps for the multiply and the add. The third is the row input's
flush: the entry clock gates close early in the cycle, and the slot of a row
that arrives in a flush came from the count of flushed rows.

RTL change
----------

Each path was cut at its cause:

- The rotator takes the head row with its descriptor into a descriptor
  register, so the lookup and the VA arithmetic fall into two cycles. The
  matrix credit now returns when a row leaves that register, so a row never
  waits in the rotator after the next row's credit. The credit loop becomes
  5 cycles, and 6 credits still give one row per cycle.
- The first stage stalls on a full bank whether its part would merge or
  allocate, and while every page slot is pending whether or not its page is
  among them. The move decision then comes from registers alone.
- Forwarding reads yield to a register that holds the banks of the
  first-stage row, whether the row moves or stalls. Drains still yield only
  to the rows that move, because a stalled row may wait for the entries that
  they free. An assertion checks the register against the first stage.
- The descriptor table registers, for every query tag, whether a live
  uncommitted tile at or before it is not done, from the next state of its
  tag vectors. The done check reads one bit.
- The row input finds the entry of a row that arrives in a flush as the first
  flushed entry, without the count of flushed rows.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, ``tsb_top`` at 574.560 x 287.010 um
     - before (commit 0d36ceb)
     - after (commit 586afa8)
   * - synthesized cells
     - 38,602
     - 40,249
   * - setup after the clock tree
     - -15.0 ps
     - +34.1 ps
   * - setup at global route, WNS / TNS
     - -106.7 ps / -3,606.9 ps
     - -52.9 ps / -350.6 ps
   * - hold at global route
     - +9.5 ps
     - +10.7 ps
   * - overflow that the incremental global route left to reroute
     - 1,158 tracks (39,890 tracks over 115% of demand)
     - 373 tracks (22,667 tracks over 115% of demand)
   * - setup routed, WNS / TNS
     - -80.3 ps / -1,794.3 ps
     - -0.7 ps / -0.7 ps
   * - hold routed
     - +8.2 ps
     - +1.3 ps
   * - after the routed repair
     - not run
     - +28.0 ps, hold +8.0 ps
   * - final
     - not run
     - +23.9 ps, hold +8.0 ps, 0 router violations
   * - cells at global route, final
     - 72,201, not run
     - 76,085, 87,495
   * - area with the banks at global route
     - 105,354 um2
     - 105,642 um2

The paths that still miss at global route have other causes. The registered
per-tag vector is placed beside the descriptor table, far from the forwarding
return's 32-to-1 select, and its wire leads the path to ``fwd_valid``
(-52.9 ps at bank 6). The descriptor table's field clock gates wait for the
count of flushed tiles (-37.1 ps), the same form as the row input's had. Two
``l2_wr_data`` outputs miss by -18.6 ps. The routed repair closed them all.

The bench, run in the four-state simulator (seed 1, 0.9375 ns)
on the RTL before and after the change, passed all 12 runs after it. Its
figures::

    figure                               before  after
    rows_per_kcycle / lines_per_kcycle   1000    1000 / 1000
    forward_cycles                       6       6
    forward_contended_cycles             9       9
    unaligned rows / lines / drained     985 / 971 / 906, unchanged
    stride4k rows / lines                501 / 498   496 / 500
    stride_forward_contended_cycles      1805    1922
    random_base_lines_per_kcycle         980     968

A query now also waits while a row stalls in the first stage on its bank,
which lengthened the 4 KB stride's longest wait.

The query wait bound
--------------------

The head query counts the cycles in which it wants its bank's slot and does
not get it. After 15 it is overdue and takes the slot ahead of the write and
the drain, and a drain that lost its slot in the last cycle goes ahead of the
write. The first-stage row that would write such a bank is held for a cycle.
The hold is taken from registers, so a row can be held in the rare cycle in
which the overdue query turns into retry. A cycle in which the query yields to
a stalled first-stage row counts as a refusal too, because that row holds
queries back. The top was rebuilt at the new size with the bound (commit fd504b6) and
closed without the routed repair:

.. list-table::
   :header-rows: 1

   * - figure, ``tsb_top`` at 574.560 x 287.010 um
     - commit 586afa8
     - commit fd504b6
   * - synthesized cells
     - 40,249
     - 40,273
   * - setup at global route, WNS / TNS
     - -52.9 ps / -350.6 ps
     - +2.8 ps / 0
   * - hold at global route
     - +10.7 ps
     - +10.3 ps
   * - setup and hold routed
     - -0.7 ps, +1.3 ps
     - +18.6 ps, +8.6 ps
   * - final
     - +23.9 ps, hold +8.0 ps, 87,495 cells
     - +18.6 ps, hold +8.6 ps, 75,484 cells
   * - overflow that the incremental global route left to reroute
     - 373 tracks
     - 255 tracks
   * - router violations, wiring faults
     - 0, 0
     - 0, 0

Its worst path at global route runs from the flush tag to the row input's
head tag (+2.8 ps), through the entry index of a row that arrives in a flush,
and ``fwd_valid`` of bank 7 has +15.0 ps. Routed, the worst path is the VA
arithmetic from the descriptor register (``s0_index`` to ``s1_line[38]``,
+18.6 ps). The two layouts differ by the
placement of the per-tag vector's register more than by the bound, so the
margin of the spine path is not yet firm.

The bench's ``FIGURE`` lines with the bound (the four-state simulator,
seed 1)::

    FIGURE rows_per_kcycle 1000
    FIGURE lines_per_kcycle 1000
    FIGURE forward_cycles 6
    FIGURE forward_contended_cycles 9
    FIGURE stride512_rows_per_kcycle 1000
    FIGURE stride512_lines_per_kcycle 1000
    FIGURE stride2k_rows_per_kcycle 962
    FIGURE stride2k_lines_per_kcycle 962
    FIGURE stride4k_rows_per_kcycle 488
    FIGURE stride4k_lines_per_kcycle 485
    FIGURE stride_forward_contended_cycles 52
    FIGURE random_base_rows_per_kcycle 1000
    FIGURE random_base_lines_per_kcycle 970
    FIGURE conflict_phases 16
    FIGURE forward_unacked_hits 54

``stride`` fails on the bench's present window of 1,000 lines per 1,000
cycles at the 2 KB stride (962), which the bound allows down to 937. The
bench's checks for the bound are not yet in. The 11 other runs pass. The
``unaligned`` figures fell to 897 rows, 899 lines and 840 drained rows per
1,000 cycles, because a drain that lost its slot now holds the next row.

Not run or not checked
----------------------

- ``make bench`` in Verilator was stopped after 75 minutes in the compile of
  one 15 MB file under the machine's load, so the bench figures above come
  from the four-state simulator alone.
- ``make function`` (mutants and coverage) was not run.
- ``make unit`` passes, with the row path and return path tests adapted to
  the new ports and the drain rule. The return path test drives a query
  against writes in every bank and expects it answered within 21 cycles
  with one write held. With the overdue flag tied low it fails on that
  check.
- ``make equiv-top`` proved the final netlists of commits 586afa8 and fd504b6
  equal to their RTL.
- The bank was not rebuilt for this change, and no sign-off check was run on
  these layouts.
