Clatskanie-TSB verification plan
================================

The engine is verified at its ports by one self-checking testbench, ``tsb_tb``,
which instantiates ``tsb_top`` as ``dut`` and plays every unit around it: the
matrix unit, the LSU and core, the DTLB, the L2 and the register ring master.
A reference model, the package ``tsb_ref_model``, is written from the
Clatskanie-TSB specification and the Clatskanie-TSB interface description. It
keeps the buffered lines and the memory image and predicts the L2 write
stream, every forwarding and snoop response, every report and every register.
The bench uses only ports. It drives inputs at the falling edge of their clock
and samples outputs at the rising edge, and it judges no output before the
first reset has acted, so the same runs serve the RTL, the synthesized netlist
and the routed netlist.

Running the bench
-----------------

The bench is built by Verilator (``--binary --timing``) with the design's
files, the bench files ``model/tsb_ref_model.sv``, ``tb/tsb_tb_pkg.sv`` and
``tb/tsb_tb.sv``, and the kit cell models in ``sim/``. ``make bench`` builds it
and runs every entry of the design description's plusargs. To run one test by
hand, give its name and the core clock period, for example::

    build/bench/obj/bench +test=forward +period_ns=0.9375

Each run prints its progress every 1000 cycles, a line when each phase has
drained, its figures as ``FIGURE name value``, a summary, and ``BENCH PASS`` as
its last line. A failed check prints ``ERROR cycle N:`` with the rule that
failed, and the run ends with ``BENCH FAIL`` after the phase or at the
twentieth error. A run that stops making progress ends at its watchdog (60,000
core cycles unless ``+watchdog=N`` is given) and prints the state of every
agent. ``+seed=N`` changes all random traffic, and ``+trace`` prints one line
for every transfer, which you can compare between two simulators.

``make bench-entries32``, which CI runs, builds the bench on a copy of the RTL
with ``ENTRIES`` set to 32 in ``tsb_pkg`` and runs ``credit`` and ``flush`` on
it. The bench takes ``ENTRIES`` and the order-queue size from the package, so
these runs check ``STATUS``, the order-queue stall and the flush phases at the
smallest size that the specification allows. Its logs are in
``build/entries32``.

``make bench-cases``, which CI runs, shows that the bench's own checks can fail. It builds the
bench on planted copies of the RTL and passes only when each run fails
as listed below.

.. list-table::
   :header-rows: 1

   * - case
     - planted RTL
     - run and expected failure
   * - ``conflict_stall``
     - stops draining after the first drain that wants a bank of the row in
       the rotator's first stage
     - ``conflict`` fails with fewer than 16 phases counted
   * - ``drain_lost_hold``
     - never holds the write for a drain that lost its slot in the previous
       cycle
     - ``stride`` fails the drain slot check, with ``drain_lost_cycles``
       above 1
   * - ``entry_faults``
     - bank entries and select with nine faults, each switched on for one
       entry of bank 0 by a plusarg (``+plant_xlate_code=E`` and so on), and
       without the entry assertions (section Mutants)
     - ``translate`` fails in 18 runs, each first in its entry check

``scan_mode`` and ``scan_en`` are held low except in one step of the
``reset`` run. There ``scan_mode`` is raised while the engine runs, which
must leave it running, and ``rst_n`` is held low for the minimum length.
The readies must fall within the reset grace and rise 1 or 2 edges after
``rst_n`` rises, because the reset bypasses the two-flop synchronizer. The
inputs stay idle during this reset, since the engine takes them from the
first edge after ``rst_n`` rises. ``scan_mode`` is lowered again before any
traffic.

The ring clock runs at 10 ns, and the core clock at the period given in
``+period_ns``. Random numbers come from the bench's own generator, seeded by
``+seed``, so a run gives the same traffic in every simulator. The runs have
been checked to give identical transfer traces in Verilator and in the
four-state simulator.

How the bench judges the engine
-------------------------------

Agents
~~~~~~

.. list-table::
   :header-rows: 1

   * - agent
     - behaviour
     - checks
   * - matrix unit
     - sends rows in program order, one per credit, only after the tile's
       descriptor has been sent; drives ``mx_ready`` low in reset and can
       raise it late
     - never more than 6 credits held, no credit while ``mx_ready`` is low
   * - LSU and core
     - allocates tags in increasing order modulo 32 with at most 16 live,
       sends descriptors, commits in program order after the done report,
       flushes at chosen or random points after stopping the matrix unit,
       rolls its tag back to the flushed tag after the acknowledgement
       unless it sent a descriptor during the flush, and sends queries that
       hold until ``lsu_query_ready``
     - done, drained and flush acknowledgement reports, every forwarding
       response, forwarding latency
   * - DTLB
     - takes requests on a random ``tlb_req_ready``, answers after a
       configurable latency in any order, one response per cycle, with
       faults for chosen pages, and pulses ``tlb_inval``
     - no request on a slot that is still outstanding, no second request for
       a pending page without an invalidation or flush between, no request
       for a page that no row uses
   * - L2
     - grants its credit count when ``l2_ready`` rises and one credit per
       write after a latency, acknowledges writes in order after a delay,
       sends snoops, and updates its memory image when a write arrives
     - every write against the model, writes within the credits granted,
       snoop responses exactly 4 cycles after the snoop
   * - ring master
     - sends one packet at a time on ``ring_clk``, to this node or to others
     - responses, error responses, pass-through packets unchanged after one
       cycle, idle outputs during a ring reset

Reference model
~~~~~~~~~~~~~~~

The model takes every transfer at the edge that samples it. It splits each
row into its one or two line parts, merges a part into its bank's youngest
line only when that line belongs to the same live tile, and otherwise
allocates an entry, which gives the order of the L2 write stream. It computes
the PA of each line from the DTLB's page table and marks lines of faulted
pages. It keeps each entry's drain, acknowledgement and flush times.

Because the ports do not show every internal edge, the model bounds each
internal event by what the ports show and accepts any answer that a correct
engine can give within those bounds. These bounds come from the pipelines in
the Clatskanie-TSB specification, section Pipelines.

.. list-table::
   :header-rows: 1

   * - event
     - earliest edge
     - latest edge
   * - row part written to its bank
     - row sampled + 4, and an edge after an older entry of a full bank has
       been freed
     - the tile's done report
   * - tile done
     - last row sampled + 5, and page response + 3 for every page of the tile
     - the done report
   * - entry committed or freed
     - commit or ``l2_ack`` sampled + 1
     - the same + 10
   * - entry flushed
     - flush sampled + 1
     - the flush acknowledgement

A forwarding response sampled at edge R is judged against the done state at
R - 6 and the entries at R - 5, the edges of its done check and its compare.
A retry is required when a flush is certainly in progress or an uncommitted
tile at or before the query tag is certainly not done. It is allowed only
when one of them may be the case. A hit must carry the data and word enables
of the youngest entry that may match and is older than the load, with no
younger entry certainly matching, and ``multi`` must agree with the older
entries. A miss is wrong when any entry certainly matches. A snoop sampled at
edge S is judged against the entries at S + 1.

A flush or ``tlb_inval`` clears the youngest-line copies at an edge that the
ports do not show. The model therefore lets a merge that falls in that window
become an entry of its own, and it settles the choice when the L2 write of
the line arrives. At most one such split is accepted per bank and event.

Forwarding latency and contention
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Latency counts from the edge that samples the query to the edge that samples
the response. Every response must take at least 6 cycles. A query met
contention when its bank may have been written or drained at its read edge
(query sampled + 3, give or take one), or when the query ahead of it had not
yet issued. A row may write its banks from its sample edge + 3 until the next
row leaves the queue, which the credit return shows, and a drain reads its
bank 3 edges before its L2 write is sampled. A query without contention must
answer in exactly 6 cycles. The workload prints the largest latency of those
queries and, beside it, the largest latency of those that met contention,
which must not exceed 69 cycles.

The wait for a read slot is measured for every query at the ports. Each
response leaves exactly 5 edges after the edge at which its query left the
head of the query queue. A query reaches the head at the later of the edge
that accepted it and the edge at which the query ahead of it left, so the
bench knows both edges. The cycles between them beyond the first are the
query's refusals, which the Clatskanie-TSB specification, section Bank port
scheduling, bounds to 15. A query refused more often fails the run, and every
run with queries prints its largest count as ``forward_wait_cycles``. A query
with no query ahead of it is therefore answered within 21 cycles, and any
query within 69.

Drain slots
~~~~~~~~~~~

A drain that loses its bank's slot to a write goes ahead of the write in the
next cycle, and each overdue query can cost it one more cycle
(Clatskanie-TSB specification, section Bank port scheduling). The bench holds
the L2 write port to that rule. A line is due at an edge when all of these
hold:

- the core left reset, ``CTRL`` was last written, and no flush or
  ``tlb_inval`` was sampled, at least 64 edges before,
- ``CTRL.drain_enable`` is set,
- a credit granted at least 8 edges before is still unused,
- the next line in program order belongs to a tile whose commit was sampled
  at least 16 edges before.

These margins cover the commit bound of the model and the scheduler's
registered credit and line counts, so a correct engine always has a drain
ready at such an edge. A run of due edges without an L2 write may be 1 edge
long, plus one edge for each overdue query (a query with 15 refusals) whose
response falls within 3 edges of the run. A drain that an overdue query
displaces would have reached the port at about the edge of that query's
response, because both reads leave 3 edges before their port edge. A longer
run fails. When 40 or more lines of tiles committed at least 16 edges before
wait as a run starts, the drain loses no slot to writes (the backlog rule), so
such a run may be no longer than one edge for each overdue query beside it.
The margin over the engine's 32 covers the drains in flight and the commits
that the bench sees late. Each refill phase prints how many runs with such a
backlog it saw. Every run prints its longest run as ``drain_lost_cycles`` and
the number of runs that it judged. A run that ends with the line no longer due
is not judged.

End of run
~~~~~~~~~~

At the end of every run all queries and snoops must have been answered, every
tile must have drained or been flushed, no line may remain expected, and the
memory image that the L2 built from the writes must equal the model's.

Entry check
~~~~~~~~~~~

Most runs reach only the entries that their traffic happens to use. The
entry check at the end of ``translate`` puts a line into every entry of bank
0 and asks for each one. It starts with a core reset, so that the bank's tail
is at entry 0, and gives the L2 one credit with acknowledgements after 2 or 3
cycles and the DTLB a latency of 12 to 20 cycles, so that every line is
written while its page is pending and takes its PA from the broadcast. Each
pass sends a query and a snoop for every line, three of each, and the model
judges every answer as in the other runs. The pass also fails unless every
line gets the answer in the table.

.. list-table::
   :header-rows: 1

   * - pass
     - buffer state
     - query
     - every query
     - every snoop
   * - below the tail, youngest tag
     - entries 0 to 62 hold four done tiles held from commit, with
       draining disabled and their tags on ``lsu_commit_tag`` while
       ``lsu_commit_valid`` is low. The tail is at entry 63.
     - older tile, tag of the youngest tile
     - hit
     - hit
   * - done and uncommitted, no older tile
     - the same
     - no older tile
     - miss
     - hit
   * - committed, no older tile
     - a fifth tile in entry 63, then the five committed in consecutive
       cycles with an unused tag on the idle port
     - no older tile
     - hit
     - hit
   * - refilled behind the drains, no older tile
     - draining enabled with one L2 credit, so that four new tiles, held
       from commit, fill each entry as soon as its old line is acknowledged,
       while the old lines after it still drain
     - no older tile
     - miss
     - hit
   * - refilled behind the drains, youngest tag
     - the same
     - older tile, tag of the youngest tile
     - hit
     - hit
   * - faulted, youngest tag
     - four tiles whose 64 pages fault fill the bank and are not flushed
       until a tile on eight new pages in bank 4 has given every slot a page
       that translates. The pass asks for the 64 faulted lines and for the
       line of bank 0 on each new page, which an entry that wrongly waits
       would take.
     - older tile, tag of the youngest tile
     - miss
     - miss

The rules behind the answers are those of the Clatskanie-TSB specification,
sections Forwarding, Bank entries and Done, commit and flush: a committed
line is older than every load, an uncommitted one only than a load whose tag
is at or after its tile, and a faulted line matches no compare. The engine
takes ``lsu_commit_tag`` only with ``lsu_commit_valid``, as the opening
paragraph of the Clatskanie-TSB interface says of every valid.

Five more fills, each after a core reset, check the select below the tail
where a line has several copies. Every fill writes entries from 0 with at
most 16 held tiles at a pitch of 4 KB, each tile one word narrower than the
one before, and asks for every line from the youngest tile. The answer must
be the youngest copy with ``multi`` set, so an older entry that the select
keeps beside the youngest one shows in the word enables.

.. list-table::
   :header-rows: 1

   * - fill
     - copies of each line
     - the select must look past
   * - copies in every block
     - four tiles on the same 16 pages, one copy in each block of 16 entries
     - younger candidates in a higher block
   * - copies in every group of a block
     - four tiles of four rows on the same four pages in each block
     - younger candidates in a higher group of four in the same block
   * - copies at offset 0, 1 or 2 of every group
     - 16 tiles, the first of 1 to 3 rows and then 4 rows each, each tile
       starting on the last page of the one before, so that a line is
       written on each side of a tile boundary inside groups 0 to 14
     - a younger candidate in the same group

Runs
----

Every run starts with both resets at their minimum lengths, 64 core cycles
and 6 ring cycles. The review cases are those of the Clatskanie-TSB design
review.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - run
     - what it does
     - rules and review cases
     - figures
   * - ``workload``
     - 190 back-to-back tiles of 16 aligned 64-byte rows, one contiguous
       stream of 190 KB, with queries in 35% and snoops in 30% of cycles,
       32 L2 credits and acknowledgements after 12 to 24 cycles; throughput
       is measured over 2000 cycles once 300 rows are in, and the run is the
       activity for power
     - sustained rate, forwarding latency (review case on the 6-cycle path
       and on contended queries), drained reports
     - ``rows_per_kcycle``, ``lines_per_kcycle``, ``forward_cycles``,
       ``forward_contended_cycles``, ``cycles``
   * - ``unaligned``
     - a contiguous stream of 100 tiles whose rows start 20 bytes into a
       line, then 140 tiles of random width, row count, base and stride
       (0, 4, 8, 12, 32, 60, 64, 68, -64, -4, 128, 1000, 4100 and -4096
       bytes), which merge and overwrite words
     - 17 lines per 16 rows drained at one line per cycle (16/17 of a row
       per cycle), merge rule, ``multi``
     - ``unaligned_rows_per_kcycle``, ``unaligned_lines_per_kcycle``,
       ``unaligned_drained_rows_per_kcycle``
   * - ``stride``
     - 60 tiles at a row pitch of 512 B and 360 at 2 KB, each walked as one
       matrix, then 220 tiles at 4 KB in one bank, then 80 tiles at random
       bases; queries in 10% of cycles, except at 2 KB, where the full rate is
       measured without them. After its full-rate window the 2 KB stream
       runs at acknowledgement latencies of 12 and then 13 cycles, each with
       a query to the stream's banks in every cycle for 1600 cycles and then
       600 cycles without. The 4 KB stream gets a query to its bank in every
       cycle for 3200 cycles. Every such query has no older tile, so none is
       answered retry. Tiles that the 2 KB and 4 KB streams have not started
       by the end of their windows are not sent. Then the short-tile and
       refill phases (below).
     - bank index and half rate at 4 KB (review case on 4 KB pitches), drain
       rate under constant contention and after it (review case on the 2 KB
       stride at two latencies), wait for the read slot, review cases on
       2-row tiles and on the refill loss
     - ``stride512_*``, ``stride2k_*``, ``stride4k_*`` (rows and lines per
       1000 cycles), ``stride2k_ack12_*`` and ``stride2k_ack13_*``
       (``contended_lines_per_kcycle``, ``after_queries_rows_per_kcycle``,
       ``after_queries_lines_per_kcycle``),
       ``stride4k_contended_lines_per_kcycle``,
       ``stride_forward_contended_cycles``, ``random_base_*``,
       ``short_tiles_*``, ``refill*_ack*_*`` (refill phases, below)
   * - ``conflict``
     - 16 phases of four unaligned stride-64 tiles, each phase with a
       different commit delay (0 to 15 cycles) and start bank, so that
       drains start in every phase of the writes; a phase counts once its
       four tiles have drained within 2000 cycles, and the run stops at the
       first phase that does not; then 16 tiles of rows that cross a page
       end at a 4 KB pitch, each row in two parts (banks 6 and 0, one part
       per cycle), with a query to bank 0 in every cycle
     - L2 order under bank port conflicts (review case on drains that lose
       their slot), all 16 phases complete; review case on page-crossing
       rows, with at least 20 overdue queries while the rows stream
     - ``conflict_phases``, ``conflict_crossing_overdue_queries``,
       ``conflict_crossing_lines_per_kcycle``
   * - ``forward``
     - a same-bank 4 KB stream with 2 L2 credits and queries every cycle to
       the head line and to lines being drained; a query in every cycle
       after the last row of six tiles; the same with the bank full of
       committed lines while draining is disabled; queries and snoops to 16
       lines drained but not acknowledged; 16 live tiles younger than the
       query tag; bank 4 filled with the 64 lines of four done, uncommitted
       tiles and each line queried with the youngest tag, which must hit;
       then the stalled-row phase (below)
     - review cases on the head line, on the last row with the bank full and
       not full, on the unacknowledged window and on the tag distance 16;
       the wait for the read slot beside a same-bank stream;
       the age rule for uncommitted tiles in every entry, and the select
       among entries at or above the tail; review cases on queries to the
       bank of a stalled row; a tile live from its descriptor
     - ``forward_unacked_hits``, ``forward_slot_stall_cycles``,
       ``forward_full_bank_cycles``, ``forward_drain_off_cycles``
   * - ``translate``
     - DTLB latency 9 to 24 cycles, ready in 70% of cycles, answers out of
       order, two faulting pages; rows across page ends, pitches of 4160 and
       2052 bytes, three 16-row tiles at 4 KB through the 8 slots,
       ``tlb_inval`` every 150 cycles and beside a response, then pages
       moved to new frames and invalidated; eight rounds in which a 16-row
       tile streams on one page while its response arrives, behind 0 to 7
       slow pages (60 cycles) of an older tile, with the stream page
       faulting in rounds 3 and 6; then the entry check of bank 0, which
       starts with a core reset (section Entry check); then 16 live one-row
       tiles on faulting pages, held unflushed until all have reported
     - translation rules, faults and their flushes, review cases on page
       slots and on slots with no end of life; a row that looks up a pending
       slot just before its response, on each of the 8 slots; the done
       fault flag of a tile that waits on a faulting slot and of an older
       tile that waits on other slots; in every entry of bank 0, the age of
       committed and uncommitted lines, the select below the tail, tags on
       the idle commit port, drains ahead of younger lines, faulted lines
       whose slot is used again, and the youngest of several copies below
       the tail; the done fault flag from each of the 16 places of the
       descriptor table, which consecutive tiles take in turn
     - none; prints request and invalidation counts and the answers of each
       pass of the entry check
   * - ``flush``
     - random flushes in mixed traffic with commit delays of 0 to 20
       cycles; a flush of a tile that waits on a slot an older tile
       requested; a flush of the requesting tile and a later use of its
       page; a commit of a surviving tile in the cycle of a flush; flushes
       of no live tile, then the three flush phases (section Phases of
       single rules); a descriptor for a live tag, a row past the row
       count and a commit of a free tag; a tag used again 32 tiles later on
       the same line of an untouched bank; last the phase of a descriptor
       after a flush
     - flush rules, review case on a shared pending slot, tag reuse,
       ``ERR_PROTOCOL`` and ``FLUSHES``
     - none
   * - ``protocol``
     - each protocol error alone: a commit before the done report, a second
       commit, a commit of a faulted tile (then flushed), a commit of a free
       tag, a descriptor for a live tag, three rows past the row count and a
       descriptor while 16 tiles are live; then a burst of 47 errors in 16
       cycles from all three sources
     - ``ERR_PROTOCOL`` read exactly after each case and after the burst,
       the tile of a refused descriptor still drains at its own address
     - none
   * - ``credit``
     - one L2 credit at a time; no L2 credit for 1500 cycles while 40 tiles
       arrive; a core reset with ``mx_ready`` raised 150 cycles late;
       draining disabled through ``CTRL`` with ``STATUS`` read while lines
       wait, and again while they wait for acknowledgement; then the
       flushed-row and matrix reset phases (below) and the credit loop,
       ``STATUS`` and order-queue phases (section Phases of single rules)
     - credit rules on both links (review case on ``mx_ready``),
       ``drain_enable``, ``STATUS``; review cases on the credits of flushed
       rows and on the matrix unit across a core reset
     - ``flushed_first_stage_credits``,
       ``flushed_first_stage_rows_before_descriptor``,
       ``flushed_descriptor_credits``,
       ``flushed_descriptor_rows_before_descriptor``,
       ``reset_first_row_cycles``, ``reset_matrix_credits``
   * - ``ring``
     - every register read after reset, ``CTRL`` written and read, packets
       for other nodes and responses passed through, counters after faults,
       flushes, retries and a protocol error, each counter cleared by a
       write, lines written with ``parity_inject`` read by queries and
       drains, the same with ``parity_check`` off, and accesses during a long
       core reset; a write of ``CTRL`` and a packet for another node sent
       6 ring cycles into a ring reset of 18 cycles
     - register map, counters, ``ERR_PARITY``, poison on both read paths,
       error responses, packets dropped during a ring reset with the ring
       outputs idle and ``CTRL`` unchanged
     - none
   * - ``reset``
     - random inputs with both resets high, then both resets; a core reset
       in mid-traffic with credits, snoops and a ring access outstanding and
       random inputs during the reset, then a descriptor, a query and a snoop
       in the first cycle after it; a ring reset in mid-traffic with an
       access in flight, then an access in its first cycle; both resets
       together; each reset (core, ring, both) started in each of ring
       cycles 0 to 11 of a ring transfer; reads of ``ID`` cut by a core
       reset (section Phases of single rules); a core reset of the minimum
       length with ``scan_mode`` high, then traffic with ``scan_mode`` low
     - reset rules of the Clatskanie-TSB specification, section Resets;
       review case on the L2 across a core reset; ``scan_mode`` passes
       ``rst_n`` straight through
     - none; prints reset and error counts
   * - ``random``
     - six phases of mixed traffic with random credits, latencies, readiness,
       commit delays, flush rates, live-tile limits, query and snoop rates
       and invalidations, and one core reset
     - all rules together
     - none

Phases of the later review cases
--------------------------------

The cases that the design review found in its sections Query wait bound,
Descriptor register and registered stalls, and Drain backlog priority run as
phases at the end of the runs below, after each run's own traffic has
drained. Every check of the other runs applies in them too.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - phase (run)
     - traffic
     - checks
   * - 2 KB at two latencies (``stride``)
     - the 2 KB stream at acknowledgement latencies of 12 and 13 cycles,
       with and then without a query to its banks in every cycle
     - at least 937 lines per 1000 cycles with the queries (section Drain
       rate under contention of the specification), 1000 rows and lines
       without them
   * - 2-row tiles (``stride``)
     - 1200 tiles of 2 aligned rows at one base at acknowledgement latency
       0, so that 16 live tags cover the stream; 400 cycles alone, then
       1600 cycles with a query to the first line's bank in every cycle
     - 1000 rows and lines alone, at least 937 lines with the queries
   * - refill (``stride``)
     - four streams of 16-row tiles (2 KB and 512 B pitches walked as one
       matrix, 64 B rows with every tile at one base, and back-to-back tiles
       of one contiguous stream) at acknowledgement latencies of 12 and 13
       cycles, and back-to-back 2-row tiles at one base at 0 and 12; the L2
       withholds its credits until no row has been taken for 40 cycles and
       then releases them, and rows and lines are counted over 600 cycles
       (3000 for 2-row tiles, whose rows the tags admit in bursts) from 150
       cycles after the release; the 2 KB stream then runs 800 cycles more
       with a query to one of its banks in every cycle
     - 1000 rows and lines for the 16-row streams, 1000 and 858 for 2-row
       tiles (section Throughput of the specification), and at least 937
       lines for the 2 KB stream with the queries (section Drain rate under
       contention), with one row or line allowed for the edges of the
       window, which can take in one lost cycle more than their share. The
       bench keeps the rates in one table, ``REFILL_RATE`` in
       ``tb/tsb_tb.sv``.
   * - page-crossing rows (``conflict``)
     - 16 tiles at a 4 KB pitch whose rows start 4 to 60 bytes before a
       page end, so that each row writes bank 6 and then bank 0 in the next
       cycle, with a query to bank 0 in every cycle
     - at least 20 queries with 15 refusals while the rows stream
   * - stalled row (``forward``)
     - one query at a time to a committed line of bank 3 while a row to bank
       3 waits in the rotator's first stage: on eight pending page slots
       (DTLB latency 200, draining disabled); on bank 3 full of committed
       lines while the L2 holds its credits, after the engine has spent its
       own on lines of bank 5; and on the same full bank with draining
       disabled and the credits granted again
     - every query answered in 7 to 21 cycles, so refused while the row
       waits and then issued as overdue; no L2 credit left with the engine
       while bank 3 is full; the stalled row's tile not done while no line
       can drain
   * - flushed rows (``credit``)
     - a 9-row tile at a 4 KB pitch with DTLB latency 120, whose ninth row
       waits in the first stage while every slot is pending, and a younger
       4-row tile behind it, one row in the descriptor register and three in
       the queue; a flush of the older tile, and in a second round a flush
       of the younger one alone; after each, a 16-row tile whose descriptor
       comes 40 cycles after the matrix unit may send its rows
     - exactly 2 credits held by the matrix unit before the flush and 6
       after the acknowledgement; exactly 6 rows sent before the late
       descriptor, and the tile drains whole. In the second round the flush
       is acknowledged before any page response, because the older tile's
       row survives it and stays in the first stage until its slots are
       answered.
   * - matrix reset (``credit``)
     - a core reset after 150 cycles of mixed traffic, the matrix unit reset
       with it (credit count cleared, ``mx_ready`` low until 4 cycles after
       ``rst_n`` rises), and a 4-row tile waiting
     - the first row sampled in the cycle after the first credit, and
       exactly 6 credits with the matrix unit once the tile has drained

Phases of single rules
----------------------

Each of these phases puts the engine where one rule of the Clatskanie-TSB
specification is easy to break and checks that rule at the ports. They run
after their run's own traffic has drained, and every check of the other runs
applies in them too.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - phase (run)
     - traffic
     - checks
   * - flush of a drained tag (``flush``)
     - three one-row tiles drain, then six 2-row tiles wait for pages that
       the DTLB answers after 150 cycles, and the LSU flushes the first of
       the drained tags; four queries follow the acknowledgement, with the
       youngest tag, for a line of the oldest waiting tile
     - the queries are answered retry and the six tiles are reported done,
       because a flush that names no live uncommitted tile has no effect
       (section Done, commit and flush)
   * - flush of a committed tag (``flush``)
     - a one-row tile committed with draining disabled, four 2-row tiles
       behind it on slow pages, and a flush that names the committed tile
     - the four tiles are reported done and drain once draining is enabled
   * - flush past a stalled row (``flush``)
     - four 16-row tiles at a 4 KB pitch fill bank 6, and the page of their
       first row faults and is answered 300 cycles after its request; a
       2-row tile to bank 6 stalls in the first stage, a 3-row tile to banks
       1 to 3 follows, and the LSU flushes that tile
     - the flush is acknowledged within 2000 cycles. The stalled row can
       move only once the faulted tile is flushed, which the LSU may do only
       after this acknowledgement, so an acknowledgement that waits for the
       row never comes.
   * - descriptor after a flush (``flush``)
     - tiles t and t+1 of 4 rows at a 64 B pitch wait for pages answered
       after 40 cycles, and the LSU flushes t+1 at edge f. The descriptor
       and first row of a 2-row tile t+2 on the page of t+1 are sampled
       together at f+1, and in three more rounds at f+2, f+3 and f+4, and
       its second row 3 cycles later.
     - the flush is acknowledged, and t+2 is reported done within 3 edges
       of the later of its page's entry update and its last row write,
       counted from the edge after the acknowledgement (section Pipelines
       of the specification, with one edge per row for a drain that goes
       first). Tiles t and t+2 drain whole, and the matrix unit ends with
       6 credits.
   * - query with a descriptor (``forward``)
     - four 4-row tiles, each with a query sampled at the edge of its
       descriptor, with ``lsu_query_older`` set, the tile's tag and the
       tile's first line; two tiles send their first row with the
       descriptor, and two hold their rows until the answer
     - every such query is answered retry, because a tile is live from its
       descriptor (section Terms and widths). The reference model requires
       retry for any tile whose descriptor is sampled at or before the
       query's edge.
   * - ``ID`` across a core reset (``reset``)
     - 80 reads of ``ID``, with ``rst_n`` falling for 64 cycles 0 to 79
       core cycles after the ring master sends each one, so that the reset
       meets every step of the transfer
     - every response is an error or reads 0x54534201 (section Resets)
   * - credit loop (``credit``)
     - one row into an idle engine whose descriptor is present, then 60
       tiles of 16 aligned rows from a matrix unit that passes each credit
       through two registers more than the bench's own, one more than the
       loop counts
     - the single row's credit sampled exactly 3 edges after the row, and
       1000 rows per 1000 cycles from the slower matrix unit, which the
       5-cycle loop and 6 credits allow with 1 row to spare (section Rows)
   * - ``STATUS`` with one tile (``credit``)
     - one committed one-row tile with draining disabled
     - ``STATUS`` reads 0x00200001
   * - two order-queue slots free (``credit``)
     - the L2 holds its acknowledgements while 16-row tiles fill all but two
       order-queue slots. Each tile covers 32 lines, four in every bank,
       with 2-line rows at a 128 B pitch from word 15. The last tile has a
       124 B pitch, so its last row is one aligned line to one of the two
       banks with a free entry, and that row is held until the others have
       drained.
     - the last row is written and its tile reported done within 40 cycles,
       because the row path stalls on the order queue only while fewer than
       two slots are free (section Rows); ``STATUS`` read with the
       acknowledgements still held
   * - one-line tiles beside a full order queue (``credit`` at 32 entries)
     - with draining disabled, tiles as above fill all but six slots, which
       leaves one free entry in each of six banks; then five one-line tiles
       to five of those banks, one at a time
     - each tile reported done within 40 cycles, the fifth with exactly two
       slots free; ``STATUS`` read before and after. At 64 entries 16 live
       tags cannot hold enough lines with draining disabled, so the phase
       runs only in ``make bench-entries32``.

Results on the RTL
------------------

These figures come from ``make bench`` on the RTL with seed 1, on commit
bd793fb. All twelve runs pass. The rates are rows accepted and lines written per 1000 core cycles over
the measured window.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - ``rows_per_kcycle``
     - 1000
     - one row per cycle
   * - ``lines_per_kcycle``
     - 1000
     - one line per cycle
   * - ``forward_cycles``
     - 6 (68 queries without contention)
     - at most 6
   * - ``forward_contended_cycles``
     - 9
     - at most 69
   * - ``forward_wait_cycles``
     - workload 2, unaligned 15, stride 15, conflict 15, forward 15,
       translate 15, flush 15, protocol 1, credit 2, ring 3, reset 15,
       random 14
     - at most 15 in every run
   * - ``unaligned_lines_per_kcycle``
     - 1000
     - one line per cycle
   * - ``unaligned_rows_per_kcycle``
     - 941
     - none checked (16/17 of a row per cycle is 941)
   * - ``unaligned_drained_rows_per_kcycle``
     - 946
     - none checked
   * - ``stride512_rows_per_kcycle``, ``stride512_lines_per_kcycle``
     - 1000, 1000
     - one per cycle
   * - ``stride2k_rows_per_kcycle``, ``stride2k_lines_per_kcycle``
     - 1000, 1000
     - one per cycle
   * - ``stride4k_rows_per_kcycle``, ``stride4k_lines_per_kcycle``
     - 485, 488
     - 450 to 520
   * - ``stride2k_ack12_contended_lines_per_kcycle``,
       ``stride2k_ack13_contended_lines_per_kcycle``
     - 940, 940
     - at least 937 (15/16)
   * - ``stride2k_ack12_after_queries_*``, ``stride2k_ack13_after_queries_*``
       (rows and lines)
     - 1000 for each
     - one per cycle
   * - ``stride4k_contended_lines_per_kcycle``
     - 468
     - at least 468 (15/32)
   * - ``stride_forward_contended_cycles``
     - 67
     - at most 69
   * - ``random_base_rows_per_kcycle``, ``random_base_lines_per_kcycle``
     - 996, 977
     - not checked
   * - ``conflict_phases``
     - 16
     - all 16
   * - ``forward_unacked_hits``
     - 54
     - at least 40
   * - ``short_tiles_rows_per_kcycle``, ``short_tiles_lines_per_kcycle``
     - 1000, 1000
     - one per cycle
   * - ``short_tiles_contended_lines_per_kcycle``
     - 938
     - at least 937
   * - ``refill2k_ack12_*``, ``refill2k_ack13_*``, ``refill512_ack12_*``,
       ``refill512_ack13_*``, ``refill64_ack12_*``, ``refill64_ack13_*``,
       ``refill_tiles_ack12_*``, ``refill_tiles_ack13_*`` (rows and lines)
     - 1000 for each
     - 1000
   * - ``refill_short_ack0_*``, ``refill_short_ack12_*`` (rows and lines)
     - 1000, 1000 and 860, 858
     - 1000 and 858
   * - ``refill2k_ack12_contended_*``, ``refill2k_ack13_contended_*`` (rows
       and lines)
     - 901, 976 and 902, 975
     - at least 937 lines
   * - ``conflict_crossing_overdue_queries``
     - 25
     - at least 20
   * - ``conflict_crossing_lines_per_kcycle``
     - 928
     - not checked
   * - ``forward_slot_stall_cycles``, ``forward_full_bank_cycles``,
       ``forward_drain_off_cycles``
     - 21, 21, 21
     - 7 to 21 for every query
   * - ``flushed_first_stage_credits``, ``flushed_descriptor_credits``,
       ``reset_matrix_credits``
     - 6, 6, 6
     - exactly 6
   * - ``flushed_first_stage_rows_before_descriptor``,
       ``flushed_descriptor_rows_before_descriptor``
     - 6, 6
     - exactly 6
   * - ``reset_first_row_cycles`` (from ``rst_n`` rising)
     - 7
     - the first row in the cycle after the first credit
   * - ``drain_lost_cycles``
     - workload 0 (0 runs judged), unaligned 1 (25), stride 2 (2058),
       conflict 1 (23), forward 1 (1), translate 1 (4), flush 1 (1),
       protocol 0 (0), credit 1 (5), ring 0 (0), reset 1 (37), random 1 (9)
     - 1, plus one per overdue query beside the run

Note that a stream of aligned rows reaches one line per cycle only while the
bank order of its lines stays in one phase. Each tile at a new base moves the
drain's phase against the writes, and a drain that meets a write loses its
cycle, once, because it then goes ahead of the write (section Bank port
scheduling). Tiles at random bases drain 977 lines per 1000 cycles, which no
rule bounds. They drained 967 when they started behind the whole 4 KB stream,
against 980 before the drain-after-loss rule. An unaligned stream
has a spare row cycle in every 17, and a row with two parts yields its banks
to a drain that wants one of them, so it drains one line per cycle and takes
16/17 of a row. The contended windows of ``stride`` hold a query to the
stream's banks in every cycle, and each overdue query costs the 2 KB stream
one row cycle and one drain cycle.

Checks on the routed levels
---------------------------

The sign-off command runs the bench on the RTL and on each level's routed
netlist. The project's own checks cover what it does not, each with a planted
input under ``tests/cases`` that must fail.

.. list-table::
   :header-rows: 1

   * - make target
     - what it checks
   * - ``scan-check``
     - shifts a random pattern through every chain of both routed netlists
       (4 in each bank, 4 and 1 in the top) and fails on a broken chain or one
       whose length differs from its list
   * - ``reset-x``
     - holds the inputs idle, gives both resets their minimum lengths and
       fails on any control output that is unknown afterwards, on the RTL and
       on each level's routed netlist in the four-state simulator; data buses
       may be unknown while their valid is low
   * - ``equiv-bank``, ``equiv-top``
     - proves each level's routed netlist equal to its RTL, with the scan
       enable held at 0 and the scan outputs taken off both sides
   * - ``flat-timing``
     - times the routed top with its eight banks flat, in both modes at SS
       and FF, with the port budgets counted from the same registers as at
       the top's sign-off (Clatskanie-TSB constraints, section Top level port
       budgets), and fails on negative slack of any path, port paths
       included, that the pending list does not name
   * - ``layout-check``
     - holds the final stage's router violations, open nets, unconnected
       supply pins and slack of both levels to the pending list
   * - ``check-targets``
     - partition utilization, plain channels, SLVT share, the reserved third
       of M7, and the skew of each clock tree against 5% of its period, with
       the insertion delays reported
   * - ``check-pins``
     - holds every signal pin of both routed levels to the edge, layer,
       interface and order of its level's pin order file in ``pins/``

Mutants
-------

The sign-off command's mutants check plants one fault at a time and runs the
bench on it. For the bank partition it plants the fault in ``dut.u_bank0``
alone and reads the RTL without its assertions, so only the bench's own checks
count. A draw of the bank left eight survivors, of which five change what the
ports show. The entry check answers them, and the ``entry_faults`` case shows
each of its faults failing the check on the survivor's entry and on others.
With the check, the bank's draw catches 29 of 30 mutants and 18 of 20 in
control logic (``signoff run signoff/tsb_bank.toml --only mutants`` on
commit 7cb32f9, 454 s at ``-j 2``), against 26 and 16 without it.

.. list-table::
   :header-rows: 1

   * - mutant
     - fault
     - pass that fails
   * - 16
     - a translation without a fault leaves entry 58 in the unused state code
       3'b011, so it never commits
     - committed, no older tile (miss)
   * - 21
     - below the tail, entry 32 is chosen even when a younger candidate lies
       in a higher group of its block
     - copies in every group of a block (the word enables of both copies)
   * - 22
     - bit 2 of the drain index is stuck at 0 in the drain decode of entry 43,
       so the drain of entry 47 marks the new line in entry 43 drained
     - refilled behind the drains, no older tile (hit)
   * - 103, 108
     - the commit valid is inverted in the commit decode of entries 43 and
       23, so the idle commit tag commits their lines and the real commit
       does not
     - done and uncommitted, no older tile (hit), and committed, no older tile
       (miss) where the idle tag has not committed the line first

The planted case also covers a faulting translation that leaves the entry
waiting, which the faulted pass catches, in case the draw's constant is read
the other way.

The other three survivors change nothing that the engine's ports show, and no
check claims them.

- Mutant 6 inverts the test enable of the query register's clock gate. With
  ``scan_en`` low the gate then passes every clock, and the query register
  also loads in cycles without a query. Every use of that register is
  qualified by the registered query valid, so only power changes. The fault
  would stop the scan chain in shift, which the RTL bench does not run.
- Mutant 94 drops the reset of ``rd_multi`` in the bank's read register. The
  register then takes ``access_multi`` in reset, which is itself cleared at
  the first reset edge, so ``rd_multi`` is low from the second edge on, and a
  core reset lasts at least 64 cycles. The top clears ``lsu_fwd_multi`` in its
  own reset, one edge earlier, and passes ``rd_multi`` only for a selected
  forwarding read, which no query selects before the reset ends.
- Mutant 95 makes the commit decode of entry 38 ignore the entry's state. The
  top broadcasts a commit only for a tile that is done and not faulted (the
  descriptor table drops every other commit and counts it in
  ``ERR_PROTOCOL``), and done means that every line of the tile holds its PA.
  The commit reaches the entries four edges after the done report at the
  earliest, so every entry of a committed tile is already translated. No
  other entry carries the tag, because a tag is used again only after its
  tile has drained or has been flushed.

At the top the check plants faults anywhere in the RTL, banks included. The
release draw (``signoff run signoff/tsb_top.toml --only mutants`` with the
default seed) left three survivors, 13 and 18 of the draw over all modules and
92 of the control draw. Two of them change what the ports show, and the bench
now catches them. With these checks the top's draw catches 29 of 30 mutants and
20 of 20 in control logic (on commit 755b740, 945 s at ``-j 3``), against 28
and 19 without them.

.. list-table::
   :header-rows: 1

   * - mutant
     - fault
     - run and check that fails
   * - 18
     - the output gate of the ring reset synchronizer takes the port term
       inverted, so with ``scan_mode`` low the ring node never resets. The
       bench starts every flop at 0, which is the node's reset state, and
       a transfer in flight at a ring reset ends within the reset grace, so
       only a packet that arrives during a ring reset shows the fault. The
       node passes it on or answers it, and a write reaches ``CTRL``.
     - ``ring``, packets during a ring reset: ring outputs active during the
       reset, and ``CTRL`` read back with ``parity_check`` changed
   * - 92
     - the done fault flag leaves out place 14 of the descriptor table, so a
       faulted tile reported from that place reads as not faulted. No
       faulted tile of the earlier runs was reported from place 14.
     - ``translate``, 16 live faulted tiles: the fifteenth is reported done
       without a fault

Mutant 13 changes nothing that the ports show. It sets bit 5 of the response
broadcast to 0 where the translation sequencer hands a response to the row at
its page lookup (``hit_captured``). A row part that looks up pending slot 5 in
the cycle in which that slot's response is sampled then leaves the lookup
waiting on slot 5, with no PA and no fault, where it would carry both. The
response still reaches the part's entry and its tile, as follows.

- The broadcast register loads at the same edge as the part's bank write
  registers, so the bank registers both at the next edge. An entry allocated
  for a write that waits on the slot being broadcast takes the PA and fault
  of the broadcast (``write_takes_xlate`` in the bank entries), which are
  those the part would have carried.
- A part that merges adds only word enables and data to its entry, so the
  entry's translation is the same with or without the fault.
- In the descriptor table, the fault books a wait on slot 5 for the tile one
  edge after the part leaves the rotator. The wait clear of slot 5, which
  follows the broadcast by one edge, removes it at the next edge and sets the
  tile's fault flag from the response. The tile cannot be reported in the
  cycle between, because the part's own row is counted as written at that
  next edge at the earliest. The fault flag is read only with the done
  report and by a commit, which comes after it.
- If ``tlb_inval`` is sampled with the response, the slot is freed, and a
  younger row can take slot 5 in the next cycle. Its wait is booked at the
  edge of the clear and wins over it, as it does without the fault.

This rests on reasoning. A copy of the RTL with the fault in place and a
count of the cycles in which it acts (a row part taking pending slot 5 in the
cycle of its response) meets it 58 times in the twelve runs, in 54 parts that
allocate and 4 that merge, and every run passes. None of these responses
carries a fault or meets ``tlb_inval``, so those two cases rest on the
argument alone.

What is not checked
-------------------

- That mutant 13 of the top changes nothing at the ports. The argument in
  section Mutants is not backed by a proof.
- Counter saturation at 0xFFFF, which takes 65,535 events.
- Every entry of the banks other than bank 0. The entry check fills bank 0
  only, and the eight banks are copies of one module.
- A younger candidate in the same group as entries 60 and 61, because one
  fill holds at most 16 tiles and so 15 tile boundaries. The select among
  entries at or above the tail is checked by the ``forward`` run alone.
- The write bit and data field of the response to a ring write.
- That a row stalls while fewer than two order-queue slots are free. The
  order-queue phases stop at two free slots.
- The exact count in ``ERR_FAULT`` and ``FLUSHES`` when a flush meets an
  outstanding translation or names no live tile. The bench accepts any count
  between the events that certainly count and all events.
- Whether a ring access in the first ring cycles after a core reset ends gets
  an error. The bench accepts an error there and requires the next access to
  succeed.
- The engine's internal timing beyond the bounds above, including the edge at
  which a flush or ``tlb_inval`` clears a youngest-line copy.
- Which slots overdue queries take. The ports do not show that at most one
  query is overdue in any 16 cycles, or that a drain loses its slot only to
  an overdue query. The contended drain rates of ``stride`` bound their cost.
- Lost drain slots in the first 16 edges after a commit, and while the L2
  has granted no credit in the last 8 edges. The drain slot check judges no
  edge there, so it judges none in ``workload`` and in the 16 phases of
  ``conflict``, whose drains follow their commits closely. The 2 KB and 4 KB
  streams of ``stride`` give most of the judged runs.
- Which part of a page-crossing row an overdue query holds. The ports show
  only that the lines, their order and every answer stay right while at least
  20 overdue queries meet the stream.
- Rates after a fill at acknowledgement latencies other than those of the
  refill phases. The table of section Throughput of the specification for
  latencies of 0 to 40 cycles comes from the slot model.
- Rates of a build with fewer than 64 entries, because the bench runs the
  engine as it is built and takes no parameter override.
