Protocol models
===============

The ordering and replay rules of the tile store commit engine are checked by
two Murphi models in ``model/``. The message model (``tsb_messages.m``) follows
every message between the engine and the matrix unit, the LSU, the DTLB and the
L2, one event at a time. The pipeline model (``tsb_bank_pipeline.m``) follows
the row, translation, drain and forwarding pipelines and the bank port
scheduler edge by edge, with every register that the Clatskanie-TSB
specification (sections Bank port scheduling and Pipelines) names. Both are
explicit-state models at the smallest size at which requests collide, and both
must pass before the ordering units of the RTL are trusted. A third model, the
slot model (``slot_rates.py``), counts the rates that the bank port priority
gives to long streams, which the Murphi models are too small to show.

Running the models
------------------

``make model`` runs the slot model (``make rates``) and then
``model/run_models.sh``, which you can also run by hand.
The script needs the Debian package ``rumur`` and a C compiler. For each model
it generates the verifier, compiles it with ``-std=c11 -O2 -mcx16``, runs it
with 2 threads and a limit of 300 s, and prints one line per model with the
state count. It exits non-zero when a model reports an error, when a run
reaches the time limit, or when a tool is missing. The work files and logs go
to ``build/murphi/``.

``model/run_models.sh --planted NAME`` sets one planted fault in a copy of its
model and expects the model to fail. It prints the failed property, writes the
counterexample to ``build/murphi/MODEL_NAME/counterexample.txt`` and exits with
0 only when the fault was caught. ``--list`` prints the planted faults. Note
that the verifier searches with two threads, so the length of a
counterexample can differ by a few steps from run to run.

``model/run_models.sh --liveness`` checks the pipeline model with its optional
liveness property, that the first rotator stage empties in the end. The
property roughly doubles the run time, so ``make model`` leaves it out. It
can be combined with ``--planted``, and the ``stall_on_one_free`` fault is
caught only with it.

.. list-table::
   :header-rows: 1

   * - planted fault
     - model
     - what it changes
   * - ``flush_cancels_all``
     - messages
     - a flush cancels every pending slot, not only those of flushed tiles
   * - ``copy_kept_at_commit``
     - messages
     - the youngest-line copy is cleared only by a flush and ``tlb_inval``
   * - ``drained_stops_matching``
     - messages
     - a drained line stops matching queries and snoops before its
       acknowledgement
   * - ``early_done``
     - pipeline
     - a row counts as written when it enters the rotator
   * - ``drain_ignores_write``
     - pipeline
     - the scheduler issues a drain without checking the write in that slot
   * - ``stage_one_misses_broadcast``
     - pipeline
     - rows in the rotator do not compare against the translation broadcast
   * - ``slot_table_at_response``
     - pipeline
     - the slot table turns translated at the edge that samples the DTLB
       response instead of with the broadcast register
   * - ``overdue_query_waits``
     - pipeline
     - a query that has reached its refusal count still waits for a free slot
   * - ``drain_loses_twice``
     - pipeline
     - a drain that lost its slot does not go ahead of the write in the next
       cycle
   * - ``row_not_held``
     - pipeline
     - the first-stage row moves in a cycle whose slot an overdue query or a
       drain that lost its last slot takes
   * - ``done_check_from_old_state``
     - pipeline
     - the done check register is loaded from the tile state before the edge
       instead of the state after it
   * - ``stall_on_one_free``
     - pipeline
     - the first stage stalls unless its bank has two free entries, so a row
       that would merge behind its own tile's line waits for ever
   * - ``write_ahead_of_backlog``
     - pipeline
     - the backlog rule is ignored, so the write keeps the slot that a drain
       with a backlog wants
   * - ``backlog_row_not_held``
     - pipeline
     - the drain with a backlog takes its slot, but the first-stage row that
       writes the same bank still moves
   * - ``write_ahead_of_full_bank``
     - pipeline
     - the full-bank half of the backlog rule is ignored, so the write keeps
       the slot that a drain wants while some bank is full
   * - ``write_ahead_of_lead``
     - pipeline
     - the lead rule is ignored, so a row that entered an empty first stage
       keeps the slot that a drain with a lead wants

Results
-------

Measured with ``model/run_models.sh`` on the 15-core build machine, 2 threads:

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - check time
   * - ``tsb_messages``
     - pass, with the three liveness properties
     - 2,859,694
     - 28,732,070
     - 148 s
   * - ``tsb_bank_pipeline``, with both halves of the backlog rule and the
       lead rule
     - pass
     - 2,903,305
     - 16,685,808
     - 187 s
   * - ``tsb_bank_pipeline`` with ``--liveness``, with the lead rule
     - pass, with the liveness property
     - 2,903,305
     - 16,685,808
     - 302 s

The pipeline model had 2,715,757 states (119 s) before the descriptor
register, the new stalls and the overdue query rule, 2,639,917 states
(171 s) before the backlog rule, 2,639,461 states (169 s) before the
full-bank half of that rule, and 2,643,145 states (164 s) before the lead
rule. The model found no fault in any of these rules. With ``--liveness``
it took 257 s before the backlog rule and takes 302 s with the lead rule,
which is past the script's limit of 300 s. That run was made with
``MODEL_TIME_LIMIT=900`` in the environment, and ``make model`` leaves it
out.

Every planted fault but three was caught. The planted faults were last run
on the model with the lead rule:

.. list-table::
   :header-rows: 1

   * - planted fault
     - failed property
     - states to the failure
   * - ``flush_cancels_all``
     - cancelled slot dropped a surviving tile's translation
     - 674
   * - ``copy_kept_at_commit``
     - merge into an empty bank
     - 880,723
   * - ``drained_stops_matching``
     - miss while the L2 holds an older value
     - 5,552
   * - ``early_done``
     - miss while the L2 holds an older value
     - 798
   * - ``drain_ignores_write``
     - two SRAM accesses on one edge
     - 17,988
   * - ``stage_one_misses_broadcast``
     - not caught (2,903,305 states, no error), see Pipeline model
     - none
   * - ``slot_table_at_response``
     - row captured another page's translation
     - 3,886
   * - ``overdue_query_waits``
     - query refused more times in a row than the bound
     - 1,464
   * - ``drain_loses_twice``
     - drain lost a second slot in a row to a write
     - 57,735
   * - ``row_not_held``
     - overdue query shares its slot
     - 4,019
   * - ``done_check_from_old_state``
     - miss while the L2 holds an older value
     - 341
   * - ``stall_on_one_free``, with ``--liveness``
     - liveness property "the first-stage row moves" (model before the
       backlog rule)
     - 513,961
   * - ``write_ahead_of_backlog``
     - not caught (2,903,305 states, no error), see Pipeline model; the slot
       model catches it
     - none
   * - ``backlog_row_not_held``
     - slot taken while pending
     - 7,162
   * - ``write_ahead_of_full_bank``
     - not caught (2,903,305 states, no error), see Pipeline model; the slot
       model catches it
     - none
   * - ``write_ahead_of_lead``
     - drain lost its slot to a row after a gap with a lead
     - 6,470

Message model
-------------

The core issues tiles in program order and sends each descriptor with the
issue. The matrix unit sends the rows of issued tiles in order, one per credit,
after ``mx_ready`` rises and the engine returns its initial credits. The engine
takes the row at the head of its input queue, looks up both pages of the row,
writes each part into its bank by merge or allocation, pushes new lines to the
order queue and returns the credit. DTLB responses arrive in any order and may
carry a fault, and ``tlb_inval`` may arrive in any state. The engine reports a
tile done once all rows are written and every line holds its PA. The core
commits the oldest done tile without a fault, or flushes any uncommitted tile
with no other flush outstanding. A flush is taken at once and completed by a
later step, so drains, acknowledgements, DTLB responses, commits of surviving
tiles and queries can fall in between. The L2 grants credits, takes writes and
acknowledges them in order. A drained report retires the oldest committed tile
once every one of its lines is acknowledged, and the core may then reuse its
tag.

Every possible forwarding query and snoop is checked in every state, against a
reference that holds the memory after each committed tile and the values of
the live tiles in program order.

.. list-table::
   :header-rows: 1

   * - size
     - model
     - engine
   * - tile tags, live tiles
     - 3, 2 (age rule (q - t) mod 3 below 2)
     - 32, 16 (age rule (q - t) mod 32 below 16)
   * - lines and banks
     - 2 lines, line b in bank b and page b
     - 8 banks
   * - entries per bank
     - 2
     - 64
   * - page slots
     - 2
     - 8
   * - input queue, matrix credits
     - 1
     - 6
   * - L2 credits
     - 1
     - set by the L2
   * - rows per tile
     - 1 or 2, each on line A or wrapping from A into B
     - 1 to 16

The model checks these properties:

- Ownership: a part merges only into its own tile's youngest line, which is
  neither committed nor drained. When a tag is issued again, no entry, queued
  row or uncancelled slot of its earlier use remains. Every entry belongs to a
  live tile, and a flush reaches only uncommitted entries, which form a suffix
  of every bank, of the order queue and of the input queue.
- Data: a query that is not answered with retry gets the youngest value that
  an older tile stored, either as a hit or, on a miss, from the L2. A snoop
  hits every line that is on its way to the L2. The L2 holds the committed
  value of every line that has no committed line buffered.
- Order: lines reach the L2 in program order, tile by tile and within a tile
  in allocation order. Acknowledgements free the entry that was written.
  Drained reports come in program order and only after every line of the
  tile is acknowledged. The flush set that the engine derives from the age
  rule equals the suffix of the program.
- Credits: matrix and L2 credits are conserved, and no row or write arrives
  without one.
- Progress: from every state, a state can be reached in which every committed
  tile has drained, every flush is acknowledged and no entry waits for a
  translation (Rumur liveness). A cancelled slot's response is dropped only
  when no entry waits on that slot.

The message model leaves out word enables and ``multi``, parity and poison,
``CTRL.drain_enable``, the register ring, resets, and rows that break the
rules (a row index beyond the tile, a descriptor for a live tag, a commit that
is not allowed). A page keeps its mapping across ``tlb_inval``, so the model
checks that translations are never lost but not which of two mappings a row
gets. A row on line B alone is left out, and the input queue holds one row,
because with either the run exceeded 5 minutes. The DTLB request port is
always ready.

Pipeline model
--------------

The pipeline model makes one step per clock edge. The inputs of an edge are a
row or none, a query or none, a DTLB response, a commit of the oldest done tile
and an L2 acknowledgement, in every combination. Every register is computed
from the values before the edge. The model keeps the descriptor register and
the rotator's two stages, the bank input registers, the youngest-line copies,
the top's free-entry counts with the free pulse delay, the page slot, the
response, broadcast and bank broadcast registers, the commit and bank commit
registers, the order queue with its drainable count, the drain head and bank
drain registers, the done check register (one bit per tag), the query queue
with the refusal count of its head, the bank query register and SRAM address
register, the macro output and bank read registers, and each bank's entries in
a circular buffer with their macro contents.

The first rotator stage stalls on a full bank, also for a part that would
merge, on fewer than two free order queue slots, and while the page slot is
pending, also on a hit. The page lookup and the merge decision are made as the
row leaves the first stage. The scheduler decides in this order: an overdue
query, a drain that lost its slot in the previous cycle, or that has a backlog
or finds some bank full, or that has a lead while the first-stage row entered
an empty stage, the write of the first-stage row, the drain, and a query. The
backlog and the lead are registers loaded at every edge with the comparisons
of the drainable line count after the edge with their thresholds, and a bank
is full when the top's free-entry count of that bank is zero. The first stage
keeps a flag, set as a row moves in from the descriptor register when the
stage held no row before the edge, for as long as the row stays. A query yields to the banks of the
first-stage row whether the row moves or stalls, and every cycle in which the
head query is not retried and not issued counts as a refusal. An overdue
query, or a drain that lost its last slot, holds the first-stage row for that
cycle when the row writes the same bank.

A query comes from one of three loads: one after the youngest live tile, one
between the two live tiles, and one before every live tile (``lsu_query_older``
low, allowed only while no live tile is committed). The core commits no tile
that is younger than a load whose query has not yet been compared, because the
load retires first.

.. list-table::
   :header-rows: 1

   * - size
     - model
     - engine
   * - tile tags, live tiles
     - 3, 2
     - 32, 16
   * - banks, entries per bank
     - 2, 2
     - 8, 64
   * - page slots
     - 1, shared by two pages, so that a translated slot is replaced often
     - 8
   * - rows per tile
     - 1 or 2, one part each
     - 1 to 16, one or two parts each
   * - query queue
     - 1 query, to bank 0
     - 4 queries
   * - refusals before a query is overdue
     - 2
     - 15
   * - committed lines that make a backlog
     - 2
     - 32
   * - committed lines that make a lead
     - 1
     - 8

The refusal count is shrunk from 15 to 2 to keep the state count small. With
a count of one, every refused query would be overdue in the next cycle, so 2
is the smallest count at which a refused query can be refused again before it
is overdue. The bounds that the model checks are those for a count of 2, and
the latency figures for 15 are not checked.

The lead threshold is shrunk from 8 to 1 so that it lies below the backlog
threshold of 2. With one committed line waiting, a row that entered an empty
first stage then yields to the drain while a row behind another row keeps
the write's priority, so both cases occur at this size.

The model checks that:

- at most one access (write, drain read or forwarding read) reaches a bank's
  macros on any edge, and at most one drain result reaches the drain mux;
- a forwarding read returns the value that its compare selected as the
  youngest older store, so no entry is rewritten between compare and read and
  no tile is done before its rows are in the bank;
- a miss is answered only when the L2 already holds the youngest older value;
- lines reach the L2 in program order;
- every waiting row and every waiting entry has its DTLB request or its
  response still in flight, and a row or entry takes only its own page's
  translation;
- a query at the head of the queue is refused at most 2 times in a row, and an
  overdue query never shares its slot with a write or a drain;
- a drainable line loses at most one slot in a row to writes, and at most two
  in a row in all (one to a write and one to an overdue query);
- a drainable line loses no slot to a write while the backlog register is set
  or some bank is full, nor to the write of a row that entered an empty first
  stage while the lead register is set;
- the first-stage row is held by the scheduler at most ENTRIES + 2 cycles in a
  row (one for each committed line of its bank, one for an overdue query and
  one for the drain that it displaced).

Each of these is reached: a query is overdue, a drain loses a slot to a write
and then to an overdue query, a row is held twice in a row, a row is held by
a drain with a backlog, and a row that would merge waits in the first stage on
a full bank (each seen as a failing probe invariant, which the committed model
does not contain). A probe that the row is held less than three cycles in a
row passed over the whole space (2,639,461 states, and 2,903,305 with the
lead rule), so at this size neither the backlog rule nor the lead rule
lengthens a hold beyond the two cycles of the earlier rules.

The full-bank half of the rule adds 3,684 states, which differ only in the
count of cycles that a row has been held. At this size it never changes which
access takes a slot: with the condition ignored, no drain loses its slot to a
write while a bank is full anywhere in the space. The order queue has only as
many slots as both banks have entries, and the first stage stalls with fewer
than two of them free, which leaves almost no state in which a row can move
while a bank is full. The ``write_ahead_of_full_bank`` fault is therefore not
caught here. The slot model catches it at 32 entries (section Slot model).

The lead rule adds 260,160 states. A row that entered an empty first stage is
held by a drain with a lead while no backlog is set and no bank is full, and
a row behind another row takes the slot of a drain with one committed line
waiting (each seen as a failing probe invariant). At this size the lead rule
covers every meeting that the count half of the backlog rule decides: a probe
for a row behind another row that could take the slot of a drain with a
backlog, with no bank full, passed over the whole space (2,903,305 states).
The ``write_ahead_of_backlog`` fault is therefore no longer caught here. The
slot model catches it with the rule ``nobacklog`` (section Slot model).

The pipeline model leaves out flushes, ``tlb_inval``, faults, snoops, parity,
the register ring and L2 credits. Queries go to bank 0 only and the query
queue holds one query, because queries to both banks made the run exceed 5
minutes. Retry is answered when the query leaves the queue. The LSU and L2
output registers are left out because they only delay a result. Rows have one
part each, so the hold of a part to the other bank of the same row is not
checked, nor is the drain and write priority of unaligned rows. With one page
slot, the stall while every slot is pending means that no row ever leaves the
first stage on a pending slot, so the rows in the rotator never need the
broadcast and the ``stage_one_misses_broadcast`` fault is no longer caught. A
model with several slots would be needed for that case. The core issues no
tag that the age rule places at or before the tag of a query still in flight,
because with 3 tags the next tag but one already wraps onto a query whose
tile has just drained. With 32 tags this takes 17 new tiles during one query's
wait, which the model does not check.

Deadlock is checked by the bounds above, by Rumur's default search for
states with no successor other than themselves and, with ``--liveness``, by
the property that from every state a state with an empty first rotator stage
can be reached. With it neither a held row nor a row that would merge into a
full bank waits for ever. Drain progress rests on the starvation bounds and on
the message model.

Slot model
----------

The slot model follows the bank port scheduler of the engine cycle by cycle
for long streams of rows, with 8 banks, 64 entries per bank and 16 live tiles.
Run it with ``make rates`` or ``python3 model/slot_rates.py``. For each stream
and each L2 acknowledgement latency A from 0 to 40 cycles it holds back the L2
credits until no row has moved for 64 cycles, grants them, lets the loops
settle for 1000 cycles and counts the rows and lines of the next 4000. It
prints one table for the rule that ``--compare`` names (``today``, the write
first in every meeting, by default) and one for the checked rule, the lowest
rates of both without a fill, and the lowest drain rates of the 2 KB and 4 KB
strides under constant query contention. The rules are:

- ``today``: the write first in every meeting;
- ``backlog``: the drain first from 32 committed lines;
- ``full``: the same, or while some bank is full;
- ``lead``: the same, or for a row that entered an empty first stage while
  8 committed lines wait, which is the design's rule;
- ``nobacklog``: ``lead`` without the count of 32;
- ``drain``: the drain always first.

The model exits with 1 when the checked rule (``--check``, ``lead`` by
default) gives a stream less than the specification promises (section
Throughput and section Drain rate under contention). It holds 2-row tiles at
one base to 1,000 only up to A = 7, while 14R >= A + 21, because above that
the tags set their rate. ``--entries`` sets the entries per bank (64). Below
64 the model checks the 2 KB stride only while 2 x ENTRIES >= A + 36 and the
4 KB stride not at all. That bound is the life of a line in the model, which
leaves translation out. The engine's own limit adds the DTLB latency and is
stricter (specification, section Throughput).

``make rates`` runs the model at 64 entries against ``full``, which shows the
figures before the lead rule, and at 32 entries against ``backlog``. Both
pass. At 64 and at 32 entries ``lead`` differs from ``full`` only for 2-row
tiles after a fill at an even A below 8 (1,000 against 941, 947, 952 and 956
at A = 0, 2, 4 and 6). At 64 entries ``full`` and ``backlog`` give the same
figure for every stream and latency, with and without a fill and under
contention. These runs fail:

.. list-table::
   :header-rows: 1

   * - run
     - misses
   * - ``--check full``, the design's rule without the lead rule
     - 4, the 2-row tiles above
   * - ``--check nobacklog``
     - 16, all after a fill: 16-row tiles at one base at 13 latencies (941
       at A = 1 to 3, 17 to 19 and 33 to 35, 970 to 984 at the others) and
       back-to-back 16-row tiles at a 64 B pitch at A = 5, 12 and 19 (970
       and 980)
   * - ``--check today``
     - 51, the lowest being 933 lines for the 2 KB stride at A = 1 and 903
       for it under contention after a fill
   * - ``--entries 32 --check backlog``, the rule without its full-bank half
       and the lead rule
     - 8, the 2-row tiles above and 972 to 976 lines for the 2 KB stride
       after a fill at A = 21, 23, 25 and 27

Each run takes about 40 s.

The model keeps the descriptor register and the first stage of the rotator
with the mark of a row that entered it empty, the occupancy count and full
flag of every bank, the order of the lines, the drain with its lost-slot
register and the backlog and lead registers, and the head of the query queue
with its refusal count. It takes the delays of the loops from
the RTL and the testbench: a freed entry can be written K = A + 13 cycles
after the drain's macro read, a tile's tag is taken again by the first row of
the tile 16 later A + 13 edges after the drain decision of its last line, and
the lines of a tile can drain 8 edges after its last row moves. With these
delays it gives, under ``today``, 963 lines per 1000 cycles for the 2 KB stride
at A = 13, 1000 at A = 12, and 980 and 960 for back-to-back tiles at A = 12
and 13, the figures that the testbench measured on the RTL of commit cce3e7d,
which gives the write its priority. Under ``full`` it gives the 1000 of these
streams and the 941 and 858 of 2-row tiles after a fill at A = 0 and 12 that
the testbench measured on the RTL before the lead rule. Under ``lead`` it
gives the 1,000 and 858 that the testbench measures on the RTL of commit
bd793fb. The model does not show the loss of 2-row tiles without a fill that
the testbench measured before the lead rule (940 at A = 0). Without a fill
the model's stream gives 1,000 up to A = 7 under ``full`` as well, because
its drain never lags there.

The model leaves out translation (every page is translated when its row
arrives), the order queue limit, L2 credits after the fill (32 credits return
faster than they are used), gaps in the matrix unit's rows and in the LSU's
commits, flushes, snoops and resets. Queries appear only in the contention
runs, where the head of the query queue always holds a query to the bank of
the last row written. Its rates are those of the scheduling rule under these
assumptions, not a measurement of the RTL.

Rules for the specification
---------------------------

These rules were found by the models or had to be decided to write them. Each
should go into the specification.

1. A commit clears every youngest-line copy that names the committed tile.
   The specification clears the copies only on a flush and ``tlb_inval``,
   which is a fault (see below).
2. The core allocates each tag after the youngest live tag and at most 15
   tags after the oldest. After a flush acknowledgement it continues from the
   flushed tag, or after the tag of a descriptor that it sent during the
   flush. The live tags then lie within 16 consecutive tags, which the age
   rule needs. The specification's
   statement that two live tags exactly 16 apart are ordered by the rule is
   wrong, because (q - t) mod 32 is then 16 both ways and neither tag is at or
   before the other.
3. The rotator looks up both pages of a row before either part moves. A part
   that needs a slot never takes the translated slot that the other part of
   the same row found, and when the row cannot get a slot for each part it
   stalls whole.
4. A flush cancels every pending or stale slot whose requesting tile it
   removes.
5. The engine reports no done for a tile that a flush in progress removes.
6. Faulted lines never match a query, so a load younger than a faulted tile
   can miss on a line that the tile wrote. The core flushes such a load with
   the faulted tile, and the models do not check its answer.
7. The LSU sets ``lsu_query_older`` only while the named tile is live.
   Otherwise it clears the bit, because every older tile store has drained.
8. A slot turns translated, and so may be replaced, at the edge that loads the
   broadcast register, not at the edge that samples the DTLB response.
9. Rows in both rotator stages, a stalled row in stage 1 included, compare
   their slot with the broadcast register in every cycle. The bank applies its
   broadcast register to its existing entries only. A row that is already in
   a bank input register when the broadcast register is loaded is written
   before the bank broadcast register updates the entries, so this covers
   every row. With the descriptor register a row in stage 1 has not yet looked
   up a slot, so the rule now concerns stage 2 only.
10. A row that found no slot when it entered stage 1 looks the slot table up
    again as it leaves stage 1, because its first lookup did not see the slot
    that the row ahead of it allocated on the same edge. With the descriptor
    register the only lookup is made as the row leaves stage 1, which settles
    this.
11. The drainable line count takes a commit at the edge that samples the
    commit, so the scheduler can first decide a drain in the next cycle. The
    drain then reads the macros at the third edge after the commit, one edge
    after the bank has marked the lines committed (commit register, bank
    commit register, entries updated). A scheduler that drains in the cycle of
    the commit reads an entry that is still translated.
12. Done is set at the edge after the last macro write of the tile, or after
    the translation update of its last line, whichever is later. The model
    passes with this rule and fails when a row counts as written on
    acceptance.
13. The two-cycle delay before a freed entry counts as free is not needed for
    forwarding. The pipeline model also passes with no delay (2,045,041
    states with the descriptor register and the query wait bound), because a
    freed entry is written no earlier than three edges after its free and a
    query reads its entry on the edge after its compare. The delay can stay
    as margin.
14. Without the drain that lost its slot going ahead of the write, a
    drainable line loses up to two cycles in a row to writes, and a limit of
    one cycle fails in the model (``drain_loses_twice``). With that priority
    it loses at most one cycle to writes and one to an overdue query.
15. ENTRIES must hold the lines that one tile can place in a bank (16).
    Otherwise the oldest uncommitted tile can fill a bank with its own lines
    and stall for ever. The models respect this with 2 entries and at most 2
    rows per tile.
16. A load retires before every younger tile store, so the core commits no
    tile younger than a load whose query is still in the queue, and a query
    with ``lsu_query_older`` low is sent only while no live tile is committed.
    The pipeline model fails with a miss while the L2 holds an older value
    when its environment breaks this, so the testbench's LSU must keep it too.
17. A query that is accepted at the edge at which its named tile reports
    drained carries a tag that is no longer live. The age rule then places
    the 17th tile issued after it at or before the query tag. The overdue rule
    bounds the wait at 69 cycles, which does not by itself exclude 17 short
    tiles. The specification should state that the core issues no such tag
    while the query is in flight, or that the LSU does not name a tile in the
    cycle of its drained report. The pipeline model assumes the first.

Fault in the specification
--------------------------

The youngest-line copy in the top keeps the line address and tag of each
bank's youngest line and is cleared only by a flush and ``tlb_inval``. Once
that line drains and is freed, the copy still names it. When the tag comes
round again and its first row to that bank writes the same line, the row
merges into an entry that no longer exists, so its data never reaches the L2.

The ``copy_kept_at_commit`` trace (32 steps) shows it with three tags. Tile 0
has one row that wraps from line A into line B, so the copy of bank 1 names
tile 0. Tile 1 writes line A. Both tiles commit, their three lines drain and
are acknowledged, and tile 0 reports drained. Tile 2 writes line A, which
moves the copy of bank 0, and tile 1 reports drained. Tag 0 is then issued
again for a row that wraps from A into B. Its part on line B finds the old copy
of bank 1, with line B and tag 0, and merges into bank 1, which is empty.

The proposed fix is rule 1: a commit clears every youngest-line copy that names
the committed tile. A committed tile receives no more rows, so no merge is
lost. With the fix the message model passes.

Testbench cases
---------------

Each counterexample becomes one testbench case. Every case checks the L2
writes and the forwarding answers against the reference model.

.. list-table::
   :header-rows: 1

   * - case
     - order of events
     - expected outcome
   * - flush keeps a survivor's slot
     - Tile A's row needs page P while the DTLB holds back the response.
       Tile B follows on another page. Flush B while A's request is
       outstanding, then let the DTLB answer A's slot.
     - ``lsu_flush_ack`` for B. A's lines take the PA, A is reported done,
       commits and drains.
   * - reused tag on an old line
     - Tile T writes line X in bank b and is the last tile to write bank b. T
       commits, drains and is reported drained. Run tiles on other banks until
       tag T comes round, then send tag T with a row to line X again.
     - The row allocates a new entry and line X reaches the L2 with the new
       data.
   * - drained line before its acknowledgement
     - A committed tile writes line X. Hold back ``l2_ack`` after the write
       leaves, and send a query to X with ``lsu_query_older`` low and a snoop
       to X.
     - Query hit with the tile's data and snoop hit until ``l2_ack``, then a
       miss.
   * - query after the last row
     - A tile of two rows on a page whose DTLB response is late. Send a query
       that names the tile in every cycle from the cycle after its last row is
       accepted, with the bank full and not full.
     - Retry until the tile is done, then a hit with the last row's data.
       Never a miss.
   * - drain against a write
     - Commit a tile whose next line is in bank b in the cycle in which a row
       of the next tile to bank b leaves the rotator's first stage. Repeat in
       each phase of an unaligned stride-64 stream.
     - At most one macro access per edge in bank b (assertion at the SRAM
       wrapper), the line reaches the L2 intact and in order, and it waits at
       most one cycle for writes.
   * - broadcast while a row waits in the rotator
     - Two rows of one tile on one page. Sweep the DTLB latency over 1 to 8
       cycles and the gap between the rows over 0 to 8 cycles, with the bank
       full for some of the cycles so that the second row stalls in the first
       stage.
     - Every line is translated, the tile is done, and it drains.
   * - slot replaced after its response
     - Keep every slot but one pending. The free slot's DTLB response arrives
       and, in the next cycle, a row of another page takes that slot.
     - The row's lines are written to the L2 at their own page's PA.
   * - drain just after the commit
     - Commit a done tile whose line is at the drain pointer, with an L2
       credit ready, and send a query to the line in the same cycle.
     - The line drains with its data, and the query hits with it.
   * - query while a first-stage row waits on its bank
     - A tile of two rows to one line in bank b, on a page whose DTLB response
       is held back, so the second row waits in the first rotator stage. In
       the cycle after the second row is accepted, send a query to bank b with
       ``lsu_query_older`` low.
     - The query is refused 15 times, then takes the slot and is answered
       within 21 cycles while the row still waits. The row's line reaches the
       L2 with both rows' data.
   * - drain after a lost slot
     - Commit a tile whose next line is in bank b in the cycle in which a row
       to bank b leaves the first rotator stage, with a second row to bank b
       right behind it. Repeat with a query to bank b that becomes overdue in
       the next cycle.
     - The drain takes the next slot and the second row is held one cycle.
       The drain waits at most one cycle for writes, and at most two with the
       overdue query. Lines reach the L2 in order.
   * - query in the cycle of a tile's first row
     - Send a query that names a new tile in the cycle in which the tile's
       first row is accepted.
     - Retry until the tile is done. Never a miss.
   * - merge into a full bank
     - Fill bank b so that the youngest line belongs to a tile whose next row
       merges into it, with the older lines committed and the L2 holding back
       its acknowledgements.
     - The row waits in the first rotator stage until an acknowledgement
       frees an entry, then merges. The tile is done and drains with the
       merged line.
