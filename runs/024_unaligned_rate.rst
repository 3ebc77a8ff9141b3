Unaligned drain rate
====================

The bench's ``unaligned`` run feeds tiles of 16 rows at a 64-byte pitch whose
rows are not 64-byte aligned, so each tile gives 17 lines. The specification
(section Rows) has them drain one line per cycle and take 16/17 of a row per
cycle. Before the spine path change and the query wait bound (run record 023)
the run drained 971 lines per 1,000 cycles, and after them 899. This run
found the cause in a cycle trace and changed the bank port schedule at that
cause (commit 17cfbb7).

Cause
-----

A scratch copy of the testbench printed, in every core cycle, the scheduler's
drain readiness, wanted bank, grant and lost-drain flag, the write schedule and
the hold, and the rotator's first stage (parts, banks and each stall term).
It reproduced the bench's figures (897 rows, 899 lines, 840 drained rows).
Counted over the measured window of 1,200 cycles (seed 1):

.. list-table::
   :header-rows: 1

   * - cycles in the window
     - commit e9673fd
     - commit 17cfbb7
   * - drains issued
     - 1,078
     - 1,200
   * - drains lost to the write of a two-part row
     - 122
     - 0
   * - drains lost to an overdue query, a missing line or credit
     - 0
     - 0
   * - first-stage row held after a lost drain
     - 107
     - 0
   * - two-part row yielding to the drain
     - (no such rule)
     - 53
   * - row stalls on a full bank, order queue or page slots
     - 0
     - 0

Every lost drain went to a row whose parts lie in two lines, and every row
stall was the hold that follows a lost drain. The spine path change costs
nothing here, because the run never fills a bank (run record 023 had the
figures unchanged after it, at 985 rows and 971 lines). The cost came with
the query wait bound: after a lost drain the row waits one cycle, and then
writes the drain's old bank and the next one while the drain has moved on to
that next bank. The row thereby locks one bank behind the drain, and its
second part takes the drain's slot again::

    cycle  drain bank  issued  row banks  row moves  hold
    416    6           no      5, 6       yes
    417    6           yes     6, 7       no         6
    418    7           no      6, 7       yes
    419    7           yes     7, 0       no         7
    420    0           no      7, 0       yes

The loss ran at about one drain in ten and stopped only when a tile boundary
or a 512 B crossing moved the row's phase.

Fix
---

A row that writes two lines in one cycle now stays in the rotator's first
stage in a cycle in which the drain wants one of its banks. An unaligned
stream's rows need only 16 of every 17 cycles, so the drain keeps its slot in
every cycle at no cost to the row rate that the specification states. A row
with one part (aligned rows, and each part of a row that crosses a page)
keeps the write's priority, since it has no spare cycle. The overdue query
and the lost-drain rule stay as they were.

The move decision feeds the late write schedule across the spine, so the new
stall term must be as early as the registered ones. The scheduler's
``drain_wanted`` was two compares of the line and credit counts with the last
drain. Both counts are now compared with one and two on the edge before, and
the last drain only selects the result, so ``drain_wanted`` is a 2-to-1 mux,
an AND and the decode of the registered drain head. The specification's
section Bank port scheduling lists the three cases in which a write yields as
one rule.

Figures
-------

Bench in Verilator, seed 1, 0.9375 ns (``make bench``). Every run passed
before and after. The other ``FIGURE`` lines (``conflict_phases`` 16,
``forward_unacked_hits`` 54, ``cycles`` 3,217) did not change, and neither
did ``forward_wait_cycles`` except in two runs.

.. list-table::
   :header-rows: 1

   * - figure
     - commit e9673fd
     - commit 17cfbb7
   * - ``unaligned_rows_per_kcycle``
     - 897
     - 941
   * - ``unaligned_lines_per_kcycle``
     - 899
     - 1000
   * - ``unaligned_drained_rows_per_kcycle``
     - 840
     - 946
   * - ``rows_per_kcycle``, ``lines_per_kcycle``
     - 1000, 1000
     - 1000, 1000
   * - ``forward_cycles``, ``forward_contended_cycles``
     - 6, 9
     - 6, 9
   * - ``stride512`` rows, lines
     - 1000, 1000
     - 1000, 1000
   * - ``stride2k`` rows, lines, contended lines
     - 1000, 1000, 939
     - 1000, 1000, 939
   * - ``stride4k`` rows, lines, contended lines
     - 488, 490, 468
     - 488, 490, 468
   * - ``stride_forward_contended_cycles``
     - 67
     - 67
   * - ``random_base`` rows, lines
     - 1000, 967
     - 1000, 967
   * - ``forward_wait_cycles`` in ``ring``, ``random``
     - 2, 15
     - 3, 12

The 2 KB and 4 KB contended figures stay at 939 and 468, against the
specification's 937 and 468. The 4 KB stream and the random bases write rows
with one part, which the change does not touch. In the trace of the random
bases, 26 drains of the 800-cycle window went to the write of an aligned row
at a tile boundary, where the row has no spare cycle. In the 4 KB stream each
line takes a write and a drain in its one bank.

Layout of the top
-----------------

``make final-top`` rebuilt the top at 574.560 x 287.010 um from the new
netlist (40,492 synthesized cells, from 40,273) with the routed bank of run
022:

.. list-table::
   :header-rows: 1

   * - figure
     - commit fd504b6 (run 023)
     - commit 17cfbb7
   * - setup at global route, WNS / TNS
     - +2.8 ps / 0
     - -7.0 ps / -18.4 ps
   * - hold at global route
     - +10.3 ps
     - +11.4 ps
   * - setup and hold routed
     - +18.6 ps, +8.6 ps
     - +18.2 ps, +11.2 ps
   * - final
     - +18.6 ps, hold +8.6 ps, 75,484 cells
     - +18.2 ps, hold +11.2 ps, 76,014 cells
   * - router violations
     - 0
     - 0

At global route the three failing paths run from the flush tag to the
descriptor table's field clock gates, the path that run record 023 named at
-37.1 ps before its routed repair, and do not pass the rotator::

    Startpoint: u_row_path.u_flush_control.flush_tag[0]$_DFFE_PP_
    Endpoint: u_row_path.u_descriptor_table.g_fields[14].u_fields_gate.u_icg
                                  -7.0   slack (VIOLATED)

The routed repair closed them. The worst routed path is again the VA
arithmetic into the first stage (``s1_line[39]``, +18.2 ps).

Checks
------

``make unit`` passed (bank 2,616 checks, row path, return path with 42 L2
writes and 21 forwarding responses), and the row path test alone passed
again after its new check was added (115 bank writes). It now also holds a
two-part row while every bank is wanted by the drain and lets an aligned tile
through; it failed on a rotator without the hold and on one that holds every
row. ``make function`` passed lock, design, bench (16 of 16), coverage and
mutants, with four survivors::

    survivor 13: rtl/tsb_translation_sequencer.sv:122: response_broadcast[5] stuck at 0 in 'hit & response_broadcast'
    survivor 14: rtl/tsb_bank_scheduler.sv:99: 'drain_lost && drain_enable' stuck at 0
    survivor 18: rtl/tsb_reset_sync.sv:42: u_ring_reset_sync.port_term inverted at pin A of u_bypass_select
    survivor 92: rtl/tsb_descriptor_table.sv:297: report[14] stuck at 0 in 'entry_fault[e] & report[e]'

Survivor 14 removes the hold after a lost drain, and no bench run fails
without it. Whether it survived before this change was not checked. ``make equiv-top`` proved the final netlist equal to the RTL
(EQUIVALENT, exit 0, 17 s).

Not run or not checked
----------------------

- The flow's final report lists one slew of 342 ps against 320 ps at the
  input of ``rebuffer24216`` (-6.6 ps at global route). The layout of run 023
  was not at hand to compare.
- The route log reports two wiring faults (loops) that the router does not
  count as violations.
- No sign-off check beyond those named in this record was run on the layout.
- The bench's ``unaligned`` check still asks for 17 lines in 19 cycles, so it
  would not catch the loss again.
