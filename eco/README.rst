Release 1.1 RTL and bench change
================================

The patch runs at commit 2d95994, and the current RTL, which holds its change,
the drain lead rule and the mends of seven later faults, is laid out by the
ordinary flow.

``tsb_top.patch`` is the RTL and testbench change of release 1.1 against
release 1.0. It touches only the top and its bench. Release 1.0's ``rtl/`` and
``tb/`` stay as they are, and the ECO stage applies the patch to a copy of both
from the repository root with ``patch -p1``. ``tsb_bank`` does not change.

To change the patch, edit the copy in ``build/tsb_top_eco/src`` and write a
unified diff of every changed file of ``rtl/``, ``tb/`` and ``model/`` against
the repository, with the labels ``a/PATH`` and ``b/PATH`` in place of
timestamps so that the patch stays the same from one build to the next.

What it changes
---------------

The drain goes ahead of the write in a bank while at least 32 committed lines
wait to drain or while some bank has no free entry (Clatskanie-TSB
specification, sections Throughput and Bank port scheduling). Without it, a
stream that the L2 has held back until the buffer filled loses one bank slot in
every K + 1 cycles for as long as it lasts. With it, the slot model gives 1,000
rows and 1,000 lines per 1,000 cycles after a fill for the 2 KB and 512 B
strides and for back-to-back 16-row tiles at every acknowledgement latency
from 0 to 40 (Clatskanie-TSB protocol models, section Slot model). The rule
and the answers to its review are in the design review, section Drain
backlog priority.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``tsb_bank_scheduler``
     - new register ``drain_backlog``, loaded at every edge with whether the
       drainable line count after the edge is at least 32
   * - ``tsb_row_rotator``
     - the first-stage row yields a bank that the drain wants when it has
       two parts, as before, or while ``drain_backlog`` is set or some
       ``bank_full`` flag is set
   * - ``tsb_row_path``, ``tsb_top``
     - carry ``drain_backlog`` from the scheduler to the rotator (section
       Row path boundary)
   * - ``tsb_row_input``
     - the queue selects the head entry and the entry after it by comparing
       the pointer with each of the 6 indexes, so that no read passes the end
       of ``entry_data``, ``entry_tag`` or ``entry_index`` (a pointer of 6 or
       7 selects zero), and an assertion checks that the read pointer stays
       below 6

The hold is taken from registers only. The new priority term is an OR of the
two-part flag, ``drain_backlog`` and the eight ``bank_full`` flags, and it meets
the wanted banks in the same last gate as the two-part yield of release 1.0,
so the write schedule of every bank waits no longer for it.

Registers
---------

Every register of release 1.0 keeps its name. One register is added, and it
needs a scan flop like any other:

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - reset
   * - ``drain_backlog``
     - ``u_bank_scheduler``
     - 0

The next-state logic changes for ``drain_backlog`` (new), for the rotator
registers that take the move decision (the first and second stage, the
occupancy counts and full flags, the youngest-line copies and the order-queue
pushes), for the registers that the drain grant loads, and for the queue head
registers ``head_tag`` and ``head_index`` and the rotator's descriptor
register ``s0_data``, which samples ``head_data``, because their read
multiplexers are built anew.

A patch that kept the indexed reads and only added the assertion was tried.
Synthesis then fills the reads past the end with values of its own choice,
which differ between release 1.0's netlist and the patched one in states that
the pointers never reach, and the netlist patch of the ECO could not be proved
equal to the patched netlist (18 points left after three rounds). Reads that
select zero past the end make both sides agree.

Bench changes
-------------

The release 1.1 bench holds the rates that the specification now promises
after a fill, and the design review's cases of the backlog rule (section Drain
backlog priority). Every change is in the ``stride`` run except the drain gap
check, which runs in all 12.

.. list-table::
   :header-rows: 1

   * - change
     - checked against
   * - ``REFILL_RATE`` raised for the 2 KB stride, the 512 B stride, the
       64 B pitch at one base and back-to-back tiles, at A = 12 and 13
     - 1,000 rows and lines per 1,000 cycles
   * - new refill stream of back-to-back 2-row tiles at one base
       (``refill_short``), at A = 0 and 12, measured over 3,000 cycles
       because the tags admit its rows in bursts
     - 941 and 858
   * - a query to one bank of the 2 KB stride in every cycle after its
       refill window (``refill2k_ack12_contended``, ``refill2k_ack13_contended``),
       800 cycles, with the cycles without a row taken printed
     - 937 lines
   * - ``short_tiles`` at A = 0 in place of A = 1 (2-row tiles without a fill)
     - 1,000 rows and lines
   * - a cycle without an L2 write while a credit and 40 or more committed
       lines wait fails unless an overdue query took the slot
     - no such cycle

The drain gap check is the port check that a first-stage row never takes a
slot that the drain wants while the backlog rule holds. Such a write shows at
the ports as a cycle without an L2 write while lines wait. The threshold of 40
rather than 32 covers the drains in flight and the commits that the bench sees
16 cycles late. The refill rates check the same thing over a window, with one
line allowed for the window's edges.

The 32-entry cases of the review cannot be bench phases, because the bench
runs the engine at the 64 entries that are built and takes no parameter
override. The slot model covers them at 32 entries (``make rates``).

Checks on the patched copy
--------------------------

Eleven of the 12 bench runs pass on the patched copy (sign-off bench with
``--only lock,design,bench``). The ``stride`` run fails one check, and the
release 1.0 column below is release 1.0's bench on release 1.0's RTL.

.. list-table::
   :header-rows: 1

   * - figure (per 1000 cycles)
     - release 1.0
     - patched
   * - ``refill2k_ack12`` rows, lines
     - 1000, 1000
     - 1000, 1000
   * - ``refill2k_ack13`` rows, lines
     - 963, 963
     - 1000, 1000
   * - ``refill512_ack12``, ``refill512_ack13``, ``refill64_ack12``,
       ``refill64_ack13`` rows and lines
     - 1000
     - 1000
   * - ``refill_tiles_ack12`` rows, lines
     - 980, 980
     - 1000, 1000
   * - ``refill_tiles_ack13`` rows, lines
     - 960, 960
     - 1000, 1000
   * - ``refill2k_ack12_contended``, ``refill2k_ack13_contended`` rows, lines
     - not run
     - 902, 975
   * - ``refill_short_ack0`` rows, lines
     - not run
     - 941, 941
   * - ``refill_short_ack12`` rows, lines
     - not run
     - 860, 858
   * - ``short_tiles`` rows, lines (A = 1 before, A = 0 after)
     - 1000, 1000
     - 940, 940
   * - ``random_base`` rows, lines
     - 1000, 977
     - 996, 977

No run of lost drain cycles with 40 or more committed lines waiting was seen
in any refill window of the patched copy. Under the queries to one bank, the
2 KB stride went 78 of 800 cycles without taking a row, while its lines stayed
above 937.

The miss is ``short_tiles`` at A = 0 without a fill, at 940 rows and lines
against the 1,000 that section Throughput of the specification states for
2-row tiles up to A = 7. Release 1.0's RTL gives the same 940 with this
bench, so the patch does not cause it. A likely cause, not yet traced, is that
the 16 tags run out within the first 32 rows of the stream, so the rows then
wait for tags as they would after a fill, which matches the 941 of the table
after a fill. The check stays in as a listed miss.

With release 1.0's RTL and the raised bounds, the drain gap check fails in
``refill2k_ack13`` with a lost drain cycle every 27 cycles (K + 1 at A = 13)
while 40 or more committed lines wait, and the run stops at its error limit.

The sustained workload keeps 1000 rows and 1000 lines per 1000 cycles and
6-cycle forwarding.

Synthesis of the top with the project's settings, against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - patched
   * - cells
     - 40,492
     - 40,368
   * - flops
     - 12,004
     - 12,005
   * - area
     - 6,438.1 um2
     - 6,422.7 um2
   * - estimated slack
     - 6.8 ps
     - 0.6 ps

The worst estimated path of the patched top runs from ``s0_index`` to
``s1_line`` through the row address multiplier, which the patch does not
touch, and no path of the estimate's worst list passes through the new hold.
The read warnings of the row input's arrays are gone.
