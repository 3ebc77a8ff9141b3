Clatskanie-TSB specification
============================

The tile store commit engine (``tsb_top``) takes tile store rows from the
matrix unit, translates their addresses through the core's DTLB, holds them as
64-byte lines in eight line-interleaved bank partitions (``tsb_bank``), and
writes them to the L2 in program order once the core has committed the tile.
While lines are buffered it answers store-to-load forwarding queries from the
LSU and snoops from the L2. The engine runs on ``clk`` at 0.9375 ns
(1.0667 GHz, one sixth of DDR5-6400). Its configuration and error counters sit
on a register ring clocked by ``ring_clk`` at 10 ns, asynchronous to ``clk``.

Every port and register is listed in the interface description
(Clatskanie-TSB interface, all sections). This document gives the behaviour,
the pipelines and the physical plan.

The RTL is frozen at commit 7f68541. A later change to it needs a reason from
a sign-off report, a review finding or a failing test, and the change and its
reason are recorded in the run records. Two such changes followed, both called
for by the top's sign-off in run 011 (run record 012): the reset
synchronizer's test bypass is built from gates of its own, and the
assertions of the bank and its entries start at the first reset. A third was
called for by the top's failing setup paths at the larger bank partition
(run record 023): the rotator takes each row into a descriptor register
first, its stall decision comes from registers alone, and the forwarding
done check reads one registered bit per tag. A fourth adds the backlog rule
(section Bank port scheduling), called for by the rates after a fill (the
Clatskanie-TSB design review, section Drain backlog priority), and makes the
row input's queue reads select zero for a pointer past its 6 entries, so that
the simulator and the netlists agree on them (run record 030). A fifth adds
the lead rule (section Bank port scheduling), called for by the rates of 2-row
tiles at one base (the Clatskanie-TSB design review, section Drain backlog
priority). A sixth mends seven faults, each shown by a failing case of the
testbench (Clatskanie-TSB verification plan, section Phases of single rules),
in the flush check, the flush sequence, the done check at a descriptor, the
ring answer at a core reset, the ``STATUS`` fields of a 32-entry build, the
credit loop and the order-queue stall.

Terms and widths
----------------

.. list-table::
   :header-rows: 1

   * - item
     - definition
   * - VA, PA
     - 48 bits each; pages are 4 KB, so VA[11:0] equals PA[11:0]
   * - line address
     - address bits [47:6] of a 64-byte line
   * - word
     - 4 bytes; a line holds 16 words, word ``w`` at byte offset ``4w``
   * - bank index
     - (A[8:6] + A[11:9]) mod 8 of a line address A; it uses page-offset bits
       only, so it is known from the VA before translation
   * - CAM tag
     - PA[47:9] (39 bits); with the bank index it identifies the line, because
       PA[8:6] = (bank - PA[11:9]) mod 8
   * - tile tag
     - 5 bits; the core allocates tags in increasing order modulo 32, each at
       most 15 tags after the oldest live tag, so at most 16 are live at once.
       After a flush acknowledgement it continues from the flushed tag, or
       after the tag of a descriptor that it sent during the flush
   * - ENTRIES
     - line entries per bank, set in ``tsb_pkg`` (64; 32 to 64 allowed)
   * - live tile
     - a tag from its descriptor until its drained report, or until the flush
       acknowledgement that removes it

Tile age uses the modular difference of tags. An uncommitted tile ``t`` is at
or before tag ``q`` exactly when (q - t) mod 32 is below 16. A committed tile
counts as older than every query. Because the core allocates each tag after the
youngest live one and at most 15 tags after the oldest, two live tags lie at
most 15 apart, and every pair is ordered by this rule.

Normal operation
----------------

Descriptors
~~~~~~~~~~~

The LSU sends a descriptor when a tile store issues: its tag, base VA, stride
(a signed 32-bit byte count), the number of rows (1 to 16) and the row width in
words (1 to 16). Base and stride are multiples of 4 bytes. Row ``i`` starts at
VA = (base + i x stride) mod 2^48 and covers ``width`` words, so row addresses
wrap at the top of the VA space. The descriptor table keeps
one entry per tag. A descriptor for a tag that is still live is a protocol
error: it is dropped and counted in ``ERR_PROTOCOL``.

Rows
~~~~

Rows arrive on the matrix-unit link in program order, tile by tile and row by
row, at most one per cycle, each with its tag, row index and 512 bits of data
(word ``w`` of the row in bits [32w+31:32w]). The link is credit based. The
input queue holds 6 rows. After its reset ends, and once ``mx_ready`` is high,
the engine returns its 6 initial credits, one per cycle. It returns exactly one
credit for each row: when the row moves from the rotator's descriptor register
to the first stage, or when it is dropped before that, at the head of the
queue, in the queue by a flush or in the descriptor register by a flush. A row
that a flush drops from the first stage has already returned its credit and
returns none. A row's credit is loaded into the credit register in the cycle
in which the row leaves the descriptor register. A credit that cannot go out
at once (a second one in the same cycle, one while others are owed, or any
while ``mx_ready`` is low) is owed, and owed credits go out one per cycle. The
credit loop is 5 cycles (credit register, the matrix unit's register, its row
register, the engine's queue write, the descriptor register), so 6 credits
give one row per cycle with 1 row to spare.

A row waits at the head of the queue until its tile's descriptor is present. A
row whose index is not below the tile's row count is dropped and counted in
``ERR_PROTOCOL``.

The row rotator takes the head row with its tile's descriptor (base, stride
and width) into a descriptor register. From there it computes the row's VA,
rotates the data by VA[5:2] so that
each word lands at its line offset, and splits the row into at most two parts:
the words that fall in line L = VA[47:6] and those that wrap into line L+1. The
two lines always lie in different banks. Each part either merges into its
bank's youngest line or allocates the next entry of that bank.

A part merges only if the bank's youngest line has the same line address and
the same tile tag, which TSO requires. Otherwise it allocates. A line therefore
belongs to exactly one tile, back-to-back tiles of 64-byte-aligned rows give one
line per row, and unaligned tiles give 17 lines for 16 rows, so they run at
16/17 of a row per cycle. Merge decisions use a copy of each bank's youngest
line (line VA and tag) kept in the top. That copy is cleared by a flush and by
``tlb_inval``, and a commit clears every copy that names the committed tile,
after which the next part to the bank allocates. A flush that removes no tile
may clear the copies or leave them, because a cleared copy only makes the next
part allocate. Without the commit rule a
copy could outlive its freed entry, and a later tile that reuses the tag would
merge into it. Two entries of
one tile can then hold the same line. They drain in order, and a forwarding
query reports the younger one with ``multi`` set.

The row path stalls at the rotator's first stage when a bank that the row
writes has no free entry, even for a part that would merge, when the order
queue has fewer than two free slots after the pushes of the row ahead of it,
while every page slot is pending, or when
it yields a bank's slot to a drain or a query (section Bank port scheduling).
These conditions are taken from registers alone, because the bank port
schedule of every bank waits for them (section Bank port scheduling), and the
merge compare and the page lookup would make that path too long. A stalled
row reserves nothing.
A row whose two lines lie in different pages takes two cycles in the rotator,
one for each part.

Translation
~~~~~~~~~~~

The translation sequencer keeps 8 page slots. A slot is free, pending (a DTLB
request is outstanding) or translated (it holds PA[47:12] and a fault flag).
A row part looks up its VA[47:12] among the slots that are pending or
translated and not stale.

- On a translated slot the part carries the PA and fault to its bank.
- On a pending slot the part carries the slot number, and its entry waits.
- With no slot, the part takes a free slot, or else the translated slot that
  was filled longest ago, and the sequencer sends one DTLB request for it. The
  slot records the requesting tile.

While every slot is pending, the row stalls, even if its page is among them.

Each response is broadcast to every bank and to every row still in the
rotator as (slot, PA[47:12], fault). Every entry and row waiting on that slot
takes it. A translated slot can be replaced at any time, because no entry or
row waits on it once its response has been broadcast.

``tlb_inval`` makes every translated slot free and every pending slot stale.
A stale slot still broadcasts its response to the entries that wait on it, but
no later row uses it. Rows that looked up a slot before the edge that samples
``tlb_inval`` keep what they found.

Bank entries
~~~~~~~~~~~~

Each bank holds ENTRIES lines as a circular buffer in allocation order. The
line data sits in a 64 x 528 store (512 data bits and 16 even parity bits, one
per word) built from nineteen ``fakeram7_64x28`` macros behind one SRAM
wrapper. The macros are single-port and have no write mask, so a merge writes
the whole line from a 512-bit merge register that holds the bank's youngest
line. Parity is computed for all 16 words on every write and checked on every
read before the read register, so neither register holds parity bits.

In flops each entry keeps a valid bit, its CAM tag (PA[47:12] and PA[11:9]),
16 word enables, its tile tag, its slot number and its state. The states are
waiting (for its slot's response), translated, faulted, committed and drained.
The CAM has two compare ports, one for forwarding and one for snoops. An entry
matches a compare when it is valid, translated, committed or drained (not
waiting and not faulted), and its CAM tag is equal.

Done, commit and flush
~~~~~~~~~~~~~~~~~~~~~~

A tile is done when every row has been written to its bank (word enables,
entry state and SRAM line updated) and every line of the tile holds its PA.
Acceptance alone never counts. The engine then reports the tile on
``lsu_done_*`` with a fault flag, once per tile, in no particular order among
tiles that become done together. The core retires the tile store only after
that report and then sends a commit for the tag. A commit of a tile that is not
done, is faulted, is already committed or is not live is ignored and counted
in ``ERR_PROTOCOL``. So is a descriptor that arrives while 16 tiles are live.
The core commits tiles in program order.

A flush names a tag and discards that tile and every younger live tile that is
not committed. The engine checks the named tag in the cycle after it samples
the flush. A flush that names no live uncommitted tile removes nothing, is not
broadcast to the banks, and is acknowledged two edges after it was sampled.
Otherwise the flushed tiles' rows in the input queue and the rotator, their
entries (a suffix of every bank buffer and of the order queue), their
descriptors and the pending slots that they requested are removed. A pending
slot whose requesting tile survives is kept, because that tile is the oldest
user of the slot. A cancelled slot turns stale and is freed when its response
returns, and that response is not broadcast. Once nothing of a flushed tile
remains, the engine pulses ``lsu_flush_ack``.

From the check to the acknowledgement the rotator takes no row from the queue
and holds the row in its first stage. The acknowledgement therefore never
waits for a surviving row, which may itself wait for entries that only a flush
frees, and that row moves on after the acknowledgement. Nor does the
acknowledgement wait for the DTLB's response to a cancelled slot or for a
request of that slot still on the DTLB port. A tile that the flush removes can still be reported
done at the first or second edge after the flush is sampled, never later, and
the LSU ignores that report. The matrix unit must stop sending rows of flushed
tiles before the flush, and the core reuses a flushed tag only after the
acknowledgement. The LSU sends no flush while another is unacknowledged. A
descriptor and rows that the engine samples after the flush are taken
normally, whatever their tags.

Drain and acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~

The order queue holds the bank index of every buffered line in program order
(8 x ENTRIES slots, two pushes per cycle). The line at its drain pointer drains
when its tile is committed, its bank's read slot is free, an L2 credit is
available and draining is enabled (``CTRL.drain_enable``). Only one line drains
per cycle, in order. A line is a full write when all 16 word enables are set
and a masked write otherwise. A line whose parity check fails is written with
``l2_wr_poison`` set and counted in ``ERR_PARITY``.

A drained line stays in its bank, in state drained, until the L2 acknowledges
its write. ``l2_ack`` pulses once for each write, in the order of the writes,
once the write is ordered in the L2 and stale copies in the cores are
invalidated. Until then the line still matches forwarding queries and snoops,
so a load can never miss a line that has left the buffer but has not reached
the L2. On the acknowledgement the oldest entry of that bank is freed. A freed
entry is not written again before every forwarding read that selected it has
read it (the top counts the freed entry as available two cycles after the
bank frees it).

When every line of a committed tile has been acknowledged, the engine reports
the tile on ``lsu_drained_*``, in program order, and its tag is no longer live.
Younger scalar stores and fences in the core must wait for that report, since
only then is the tile globally visible. The core may then reuse the tag.

Forwarding
~~~~~~~~~~

A query carries a line PA and, when ``lsu_query_older`` is set, the tag of the
youngest tile store older than the load. Without it, only committed tiles are
older than the load. The response is:

.. list-table::
   :header-rows: 1

   * - status
     - when
     - data
   * - retry (2)
     - a flush is in progress, or some live uncommitted tile at or before the
       query tag is not done
     - none
   * - hit (1)
     - the bank of the line holds a matching entry older than the load
     - the youngest such entry's line and word enables, and ``multi`` when an
       older matching entry also exists
   * - miss (0)
     - otherwise
     - none

Queries are answered in the order they were accepted. A query is issued to
its bank only in a cycle whose read slot in that bank is free and which no row
in the rotator's first stage writes, or once it is overdue (section Bank port
scheduling), and it holds that slot whether it hits or misses. A row in the
first stage holds its banks from queries whether it moves or stalls, so a
query to the bank of a stalled row meets contention even while that bank's
macros are idle. Otherwise it waits at the head of the query queue and is
checked and compared again when it issues. Only such contention stretches
the latency beyond 6 cycles, and never beyond 69. A query never waits
between its compare and its read.

Snoops
~~~~~~

A snoop carries a line PA. The response is hit when the bank of the line holds
a matching entry of any tile, and it is returned at a fixed latency of 4
cycles. The engine takes one snoop per cycle.

Throughput
~~~~~~~~~~

The engine accepts one row and drains one line per cycle on back-to-back tiles
of 64-byte-aligned rows, and on strides of 512 B to 2 KB, because the bank index
moves consecutive lines to different banks. A stride that is a multiple of 4 KB
keeps every line in one bank. That single-port SRAM must then take a write and
a drain for each line, so such tiles run at half rate. The testbench measures
both figures. Queries that wait for a bank of such a stream slow it down as the
section Bank port scheduling states. Tiles of unaligned rows drain one line per
cycle, and their rows run at the rate that section Rows gives, because such a
row yields its banks to the drain.

The rates in this section depend on the L2's acknowledgement latency A. A
write that the L2 samples at edge W has latency A when the engine samples its
``l2_ack`` at edge W + A + 1.

The sustained workload of the requirements is back-to-back tiles of 16
aligned rows at a 64 B pitch, with A from 12 to 24 cycles. The testbench
checks 1,000 rows and 1,000 lines per 1,000 cycles on it, with 6-cycle
forwarding for queries that meet no contention.

Short tiles are limited by the live tags. A tag stays live from the
descriptor to the drained report, so with the LSU answering every report at
once a tag serves one tile of R aligned rows every A + 2R + 21 cycles. The
parts are A + 15 cycles to the first row, R - 1 more rows, 8 cycles from the
last row leaving the rotator's first stage to the drain decision of the
tile's first line (with the LSU committing in the cycle after the done
report), and R - 1 more drains. Sixteen tags give at most
16R / (A + 2R + 21) lines per cycle, so back-to-back tiles of R aligned rows
keep one row and one line per cycle only while 14R >= A + 21. This holds for
16-row tiles up to A = 203 and for 2-row tiles up to A = 7. The loop is this
short only while no older committed line delays the drains of the tile, and
at low latency the lead rule (section Bank port scheduling) keeps it so.

After a fill, for example when the L2 has held back its credits until no row
can enter, the rows wait for what the drain frees. A 2 KB stride waits for
entries of its two full banks. Tiles of 16 aligned rows at a 64 B or 512 B
pitch place only 32 lines in each bank while 16 tiles are live, so they wait
for tags. In both cases a write follows the drain that freed its resource at a
fixed distance. A row can write an entry K = A + 13 cycles after the macro
read of the line that held it, and the first row of a tile can write A + 15
cycles after the read of the last line of the tile whose tag it reuses.

If the write won every meeting with the drain in one bank, the drain would
slip by one cycle, the write that depends on it would slip as well, and the
next write would meet the drain again at the same distance. The stream would
then lose a slot in every K + 1 cycles or so for as long as it lasts. The drain therefore
goes ahead of the write while at least 32 committed lines wait or some bank
has no free entry (the backlog rule, section Bank port scheduling). The row
then takes the lost cycle once. No drain waits for it, so the distance between
writes and drains moves by one cycle and the meeting does not come back. The
rates after a fill at 64 entries, for every acknowledgement latency from 0 to
40 cycles (Clatskanie-TSB protocol models, section Slot model), are:

.. list-table::
   :header-rows: 1

   * - stream
     - rows per 1000 cycles
     - lines per 1000 cycles
   * - 16-row tiles at a stride of 512 B or 2 KB
     - 1000
     - 1000
   * - back-to-back tiles of 16 aligned rows at a 64 B pitch
     - 1000
     - 1000
   * - back-to-back tiles of 16 aligned rows at one base
     - 1000
     - 1000
   * - tiles of 16 unaligned rows at a 64 B pitch
     - 941
     - 1000
   * - 16-row tiles at a stride of 4 KB
     - 500
     - 500
   * - back-to-back tiles of 2 aligned rows at one base, A from 0 to 7
     - 1000
     - 1000
   * - the same, A from 8 on
     - limited by the tags, 960 (A = 8), 858 (A = 12), 842 (A = 13)
     - as rows

The testbench holds the engine to these rates at the acknowledgement
latencies that the Clatskanie-TSB verification plan gives (section Phases of
the later review cases).

The table holds at 64 entries, the size that is built. A smaller build keeps
it only while its banks can hold every line for as long as the line lives. A
tile is done only when every line holds its PA, so the DTLB's latency is part
of that life. With T the number of cycles from the DTLB taking a request to
the engine sampling its response, a 2 KB stride keeps its rate after a fill
while 2 x ENTRIES >= A + max(T, 2) + 38. A 32-entry build with T = 4 keeps
1,000 lines per 1,000 cycles up to A = 22 and gives 969 at A = 23 and 24, 941
at 25 and 26 and 914 at 27 and 28. With T = 1 or 2 it keeps 1,000 up to
A = 24, and with T = 8 up to A = 18. At 64 entries and T = 4 the rate holds up
to A = 86. The slot model, which leaves translation out, gives 500 for the
4 KB stride at 32 entries up to A = 19. The full-bank half of the backlog rule
is needed there, because at 32 entries a 2 KB stride keeps fewer than 32
committed lines waiting from A = 21 on.

Tiles of 2 aligned rows at one base keep their rate below A = 8 because of
the lead rule. Such a stream never keeps 32 committed lines waiting or a bank
full, and once the drain lags, its rows wait for tags. The first row of each
tile then enters an empty first stage, and at an even A below 8 it meets the
drain of a committed line in its bank once per tag loop. If the write took
that slot, every later drain would slip by one cycle, the next tag would be
freed one cycle later, and the next first row would meet the drain again at
the same distance. The stream would lose one cycle in every A + 17 for as long
as it lasts (941 at A = 0, 947 at A = 2, 952 at A = 4), with or without a
fill. While at least 8 committed lines wait, such a row lets the drain go
first, so the row takes the lost cycle once and the drains keep their
distance from the tags. With the rule the stream gives 1,000 up to A = 7 with
and without a fill. From A = 8 on the tags limit the stream, and at an even A
a write and a drain can also meet once per tag loop, which is why 2-row tiles
give 858 rather than the 865 of the tag limit at A = 12. The lead rule does
not change the figures from A = 8 on.

Bank port scheduling
--------------------

The top schedules every SRAM access of every bank, so a bank never arbitrates
and each access returns at a fixed latency. Every access is decided for the
macro edge M in the cycle that ends at edge M-2. For each bank the
priority is write, then drain read, then forwarding read. A write is known
from the rotator's first stage. The drain wants a bank in a cycle in which it
has a committed line and an L2 credit while ``CTRL.drain_enable`` is set, and
the line at the head of the order queue lies in that bank. The write yields its slot in five
cases, and the row then holds in the first stage for the cycle:

- An overdue query (below) takes the slot ahead of the write and the drain.
- A drain that lost its slot in the previous cycle goes ahead of the write.
- A row that writes two lines in one cycle (an unaligned row within one page)
  lets a drain that wants either of its banks go first.
- While at least 32 committed lines wait to drain, or while some bank has no
  free entry, every row lets a drain that wants one of its banks go first
  (the backlog rule).
- While at least 8 committed lines wait to drain, a row that entered an empty
  first stage lets a drain that wants one of its banks go first (the lead
  rule). A row entered an empty first stage when the stage held no row in the
  cycle before it moved in from the descriptor register. The row keeps this
  mark for as long as it stays in the first stage, both parts of a row that
  crosses a page included.

A held row keeps both of its parts in the first stage, so its other bank is
not written either, and like any stalled row it reserves nothing. A tile of
16 unaligned rows at a 64-byte pitch gives 17 lines, so its rows need only 16
of every 17 cycles, and yielding to the drain keeps the drain at one line per
cycle. A row with one part (an aligned row, or either part of a row that
crosses a page) has no spare cycle and keeps the write's priority unless the
backlog rule or the lead rule applies. Rows whose two parts merge into lines that are already allocated (a pitch below 64 bytes)
yield too, and run slower while the drain reads their banks. Every hold is
decided from registers, because the write schedule of every bank waits for it.

The backlog rule tells a drain that leads the rows from one that follows them.
With 32 or more committed lines waiting, the drain waits for no row, while the
rows may wait for the entries and tags that its acknowledgements free. A slot
that the drain takes from the write then costs the row path one cycle once. A
slot that the write takes from the drain comes back K cycles later as a
missing write (section Throughput). With fewer lines waiting, the drain
follows the rows through their commits, and the write keeps its priority,
because a held row delays the commit that the drain will wait for. A bank
with no free entry shows the same thing in a smaller build, where a 2 KB
stride can wait for entries with fewer than 32 committed lines (section
Throughput). The scheduler registers the comparison of the drainable line
count with 32 on the edge before, next to its comparisons with one and two,
and the rotator already registers the full flag of every bank for its own
stall. The hold therefore needs only those registers and the drain's want of
each bank, and it meets the want in the same gate as the yield of a row with
two parts. A row that the backlog rule holds waits while the drain takes consecutive lines of its banks. Those lines
are committed and so older than the row, which therefore waits for at most
2 x ENTRIES of them and for the overdue queries between them.

The lead rule covers streams that the tags pace before 32 lines can wait,
such as short tiles whose drain lags. Such a stream leaves the first stage
empty before the first row of each tile, because that row waits for the tag
that the drains free. A slot that the write of that row takes from the drain
delays every later drain and the tag that the last of them frees, and it
comes back as the next gap, once per tag loop (section Throughput). A row
that directly follows another row keeps the write's priority, so the rule
holds no row of an unbroken stream. The scheduler registers the comparison with 8 next to the one with
32 (``drain_lead``), and the rotator registers the mark of the first-stage
row as the row moves in, so this hold also comes from registers and meets the
want in the same gate. A row that the lead rule holds waits for committed
lines only, as under the backlog rule, and its wait has the same bound.

A drain whose slot is taken by a write or by an overdue query is not issued
that cycle, and the next line waits behind it, so two drains never meet at the
drain mux. A drain therefore loses at most one cycle in a row to writes, and
one more for each overdue query. While the backlog rule holds it loses none to
writes, and while the lead rule holds it loses none to the row that it
applies to. Both rules only choose which of the two accesses takes the
slot, so a drain that is not issued still holds the next line behind it.

The order allows the drain to go ahead of a held row. The drain reads a
committed line, and the held row belongs to a tile that is not done, so the
row merges only into its own tile's youngest line or allocates a free entry.
A drained entry is freed only on its acknowledgement, so the row never writes
the entry that is being drained. The argument is the same for a row held by
the backlog rule or the lead rule, and a row held one cycle longer writes its
freed entry later, never earlier.

Overdue queries
~~~~~~~~~~~~~~~

A query is refused in a cycle when it is at the head of the query queue, is
not answered retry, and its bank's read slot goes to a write or a drain. After
15 refusals the query is overdue. In the next cycle it takes its bank's slot
ahead of both the write and the drain:

- A drain that wanted that slot is not issued. It keeps its place at the head
  of the order queue and its L2 credit, and it takes its bank's next slot
  ahead of the write. The lines behind it wait, so the L2 still
  receives every line in program order.
- A row that would write that bank in that slot holds, for one more cycle in
  the rotator's first stage, the part or parts that would move in that cycle,
  so its write takes the next slot. A part that has already moved keeps its
  slot. Like any other stalled row it reserves nothing. A part to the other
  bank that would move in the same cycle moves one cycle later too.

The overdue query also goes ahead of a drain that the backlog rule or the lead
rule places ahead of the write. That drain keeps its place and credit and
takes the next slot of its bank, by that rule and as a drain that lost its
slot. In every case the query costs the stream one slot of its bank. The slot is taken
from the drain when the drain wanted it, and otherwise from the row that
would write the bank. Such a row can then be held twice, once by the query and
once by the backlog rule for the drain that wants the bank in the next cycle,
so it loses two cycles and the drain none.

The overdue query then goes through the forwarding pipeline like any other
query, so its compare and read keep their fixed latency. A query that is
answered retry needs no slot and is never overdue. A flush that begins in the
cycle in which a query is due turns it into retry, as it does any query.
Whether a row is held in that cycle is then left open, because either outcome
is correct.

The order allows the query to go ahead of both accesses. A query that is not
answered retry reads only entries of tiles that are done or committed and
older than the load. A written row belongs to a tile that is not yet done. If
that tile is at or before the query tag the query is answered retry, and
otherwise the tile is younger than the load and the select ignores its
entries. A drain reads a committed line and only marks it drained, and a
drained line matches queries until its acknowledgement. The query therefore
returns the same result whether the write or the drain reaches the macros
before or after its read. A freed entry is still written again no earlier
than two cycles after the bank frees it, whichever order the slots take.

Only the head of the queue is counted, and the next query starts from zero
refusals when the previous one leaves the head. Overdue queries therefore take
at most one slot in every 16 cycles, in the whole engine, whatever the query
rate. The query queue holds 4 queries, so a query accepted behind a full queue
has 3 ahead of it, and each of them holds the head for at most 16 cycles.

.. list-table::
   :header-rows: 1

   * - bound
     - cycles
   * - refusals of a query at the head of the queue
     - at most 15
   * - latency of a query accepted with no query ahead of it
     - at most 21 (6 + 15)
   * - latency of any query
     - at most 69 (3 x 16 at the head behind others, then 6 + 15)
   * - latency of a query that meets no contention
     - 6, unchanged

A query that meets no contention is never refused, so the rule does not
change its 6-cycle latency. The sustained workload of aligned rows is not
changed either. Within a tile at a pitch of 64 B or 512 B no bank is written
twice in 7 consecutive lines. At a boundary between tiles of 16 rows a bank is
written at most twice and drained at most twice in any 7 cycles, so a query is
refused at most four times in a row and never becomes overdue.

Drain rate under contention
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule costs bank slots only where a stream keeps the queried bank busy in
every cycle. The figures below hold under constant contention, in which the
query queue always holds a query to such a bank, so that one query becomes
overdue every 16 cycles. With fewer queries the cost is one overdue query's
share for each query that the stream keeps waiting.

.. list-table::
   :header-rows: 1

   * - stream
     - cost of one overdue query
     - lines per 1000 cycles under constant contention
   * - aligned rows, stride 64 B or 512 B
     - none, no query becomes overdue
     - 1000
   * - stride 2 KB (lines alternate between two banks, each busy in every
       cycle), and streams of short tiles whose lines alternate between two
       banks
     - one slot of the queried bank, one line
     - at least 937 (1 - 1/16)
   * - stride of a multiple of 4 KB (every line takes a write and a drain
       in one bank)
     - one slot of that bank, which is half a line
     - at least 468 (15/32)

The throughput rule for strides of 512 B to 2 KB (section Throughput) holds for
streams whose banks are not contended by queries, and the table above gives
the rate when they are. The table also holds after a fill. There the slot
that an overdue query takes can fall on a write, and the row is then held
twice (section Overdue queries). After such holds the writes fall back
behind the drains and fewer than 32 committed lines may wait, but every
overdue query still costs the stream one line, and the 2 KB stride keeps 937.

Queries also yield to the row in the rotator's first stage. A forwarding read
is not issued to any bank that this row writes, whether the row moves in the
cycle or stalls. The banks of that row are held in a register, so the issue of
a query does not wait for the stall decision, and a row that stalls keeps the
read slot of its banks from queries but not from drains, which free the
entries that it may wait for. A cycle in which a query yields to such a row
counts as a refusal, as one in which the slot goes to a write. An overdue
query does not yield to it: it is issued, and its bank is then in
``hold_wr_banks``, so the row stays where it is.

Pipelines
---------

Latency counts the clock edges from the edge that samples a request at the port
to the edge that samples its response at the port.

Forwarding, 6 cycles:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work in the cycle before
   * - 0
     - top query queue
     - LSU input delay of 420 ps
   * - 1
     - bank query register
     - done check, slot check and issue; spine to the bank
   * - 2
     - SRAM address register
     - CAM compare and youngest-older select
   * - 3
     - macro samples the address
     - address fan-out to 19 macros
   * - 4
     - bank read register
     - access and gather of 528 bits, parity check
   * - 5
     - LSU output register
     - partition output, spine, 8:1 return mux
   * - 6
     - LSU samples the data
     - LSU output delay of 420 ps

Drain, from the credit that allows it: credit register, which samples
``l2_credit`` (0), credit count (1), head select with slot and credit check
(2), bank drain register (3), macro access (4), bank read register (5), L2
output register after the drain mux (6), sampled by the L2 at 7. These edges
hold when a committed line waits at the head of the order queue and its bank's
slot is free. Row write: input queue head (0), descriptor lookup (1), VA and bank (2),
page lookup, rotation, merge decision and slot allocation (3), bank input
register (4), merge, parity and macro write (5). Snoop: input register (0), bank snoop register (1), CAM
compare to hit register (2), output register (3), sampled by the L2 at 4.
Translation: response sampled (0), broadcast register (1), bank broadcast
register (2), entries updated (3).

A row counts as written at the edge of its macro write. Done is set no earlier
than the edge after that, so a query that passes the done check compares after
the row's entry and line are in place. The done check reads one bit of a
per-tag vector that the descriptor table registers from the next state of its
tiles: bit q is set when some live uncommitted tile at or before tag q is not
done. The check therefore sees the same tile state as a compare of the tags
would, and only one bit crosses to the forwarding return. The table takes a
descriptor in the cycle after the port samples it, so at the edge that samples
a descriptor it also sets the bits of every tag at or after the descriptor's
tag, unless the descriptor is refused. A query sampled at the same edge as its
tile's descriptor therefore gets retry. A query that arrives in any cycle
after the last row of a tile is accepted, with the bank full or not, either
gets retry or sees the row.

Budgets at the slow corner with 5% OCV: 937.5 ps less 28 ps of uncertainty
leaves 909.5 ps, about 865 ps after the derate. The CAM cycle holds
clock-to-Q (about 100 ps), the query fan-out (80 ps), the 39-bit compare
(150 ps), the select over 64 entries (350 ps) and setup (35 ps), which leaves
about 150 ps for wires. The SRAM view is typical only and is timed with a 10%
derate. The read stage is budgeted with 320 ps of access, which leaves about
500 ps for gather wiring. The return stage (bank read register to LSU output
register) has about 100 um in the partition, up to 230 um of spine and the 8:1
mux. Figures that rest on the SRAM view are estimates.

Resets
------

``rst_n`` (core domain) and ``ring_rst_n`` (ring domain) are active low and
asynchronous. Each is synchronized inside its own domain by a two-flop reset
synchronizer, and the domain resets synchronously from it. Clock-gate enables
are forced on during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 64 cycles of ``clk`` and 6 cycles of ``ring_clk``
     - empties the buffer, the queues, the slots and the descriptor table,
       clears the L2 credit count to 0, sets configuration registers and
       counters to their reset values. The ring node answers every access
       with an error until the reset ends. It sees that end through its
       synchronizer, so an access that it takes up to 3 ``ring_clk`` cycles
       later may still get an error. An access that the core domain
       performed just before the reset began may instead be answered as it
       would be without the reset, because the answer words are kept through
       the reset.
   * - ``ring_rst_n`` alone
     - 4 cycles of ``ring_clk`` and 8 cycles of ``clk``
     - clears the ring node. Configuration and counters are unchanged. An
       access in flight at the reset may or may not take effect and gets no
       response.
   * - both
     - the longer of the two
     - both effects

Each bank registers its reset once more at its boundary, so a bank enters and
leaves reset one edge after the top. The top's outputs to the banks are idle
during reset, so nothing is lost. The core-domain reset ends at the third rising edge of ``clk`` after ``rst_n``
rises, give or take one edge of synchronizer uncertainty. The ring domain's
reset ends at the third rising edge of ``ring_clk`` after ``ring_rst_n``
rises. The ring node ignores packets sampled at the first and second of these
edges, so a packet for another node is lost there, and takes them from the
third. The ring master sends nothing before that edge. No port accepts a
transfer while the logic behind it is in reset. ``l2_ready``, ``lsu_ready`` and
``lsu_query_ready`` are low during a core reset and rise when it ends. The L2
grants credits, sends snoops and sends acknowledgements only while ``l2_ready``
is high. When ``l2_ready`` rises the L2 grants its credits again, and it never
acknowledges a write that it received before. The LSU sends descriptors,
commits and flushes only while ``lsu_ready`` is high. Initial matrix credits
are returned only once ``mx_ready`` is high, so a matrix unit that leaves reset
later than the engine loses none. The engine returns them after every core
reset, so the matrix unit must clear its own credit count whenever ``rst_n``
resets the engine.

The 64-cycle minimum of ``rst_n`` covers the ring node: the core reset must
reach the ring domain through its synchronizer (up to 3 ring cycles), the ring
node must drop its request, and the request must be seen low in the core domain
before the core reset ends.

Ring registers
--------------

The ring passes packets from node to node on ``ring_clk``. A node takes
a request whose node number equals ``ring_in_node`` and whose response bit is
clear, performs it in the core domain through a request and acknowledge
handshake with two-flop synchronizers, and sends the response in its place. All
other packets pass with one cycle of delay. While the node waits for the core
domain it sends idle cycles. The ring master keeps at most one packet on the
ring. The register map is in the interface description.

Clocks, test and power
----------------------

The core clock tree feeds the eight partitions' clock pins at the middle of
their spine edges and the top's registers, balanced against the partitions'
insertion delay from their timing views. ``ring_clk`` reaches only the ring
node. In mode ``shift`` every clock runs at 10 ns with ``scan_en`` high. Scan
is full, with ASAP7 scan flops swapped in after the floorplan and chains
stitched by location: 4 chains in each bank and the top's own chains per clock
domain (4 in the core domain, 1 in the ring domain), 37 chains in all on
``scan_in[36:0]`` and ``scan_out[36:0]``. Clock gates are integrated clock-gate
cells behind the project's wrapper, with the test enable driven by ``scan_en``.
``scan_mode`` makes each reset synchronizer pass its reset input straight
through, so that resets are controlled from the port during test.

For IR analysis each macro counts 0.4 mW at one access per cycle. The static
drop limit of 3% per rail is shared as 1.0% in a partition and 2.0% at the top.

Units
-----

The top is split into two groups of units. The row path (``tsb_row_path``)
holds the row input queue, the descriptor table with the done, commit, flush
and drained logic, the row rotator and the translation sequencer. The return
path holds the order queue, the bank port scheduler, the drain return, the
forwarding return, the snoop unit and the ring node. ``tsb_top`` joins them
with the eight ``tsb_bank`` instances ``u_bank0`` to ``u_bank7``, the reset
synchronizers and the clock gates. SRAMs, clock gates and synchronizers are
always instantiated through the project's wrappers (``tsb_sram_64x528``,
``tsb_clock_gate``, ``tsb_sync2``, ``tsb_reset_sync``).

Row path boundary
~~~~~~~~~~~~~~~~~

Besides the matrix, LSU control and DTLB ports of the top, ``tsb_row_path``
has these signals. Timing is given for the cycle that ends at edge E.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``bank_wr_valid``, ``bank_wr_alloc``
     - out
     - 8, 8
     - per bank, from the rotator's second-stage register
   * - ``bank_wr_mask``, ``bank_wr_offset``
     - out
     - 8 x 16, 8 x 3
     - per bank
   * - ``wr_data``, ``wr_tile``, ``wr_slot``, ``wr_translated``,
       ``wr_fault``, ``wr_ppn``
     - out
     - 512, 5, 3, 1, 1, 36
     - shared by the two parts of a row (one rotated word vector, one page)
   * - ``xlate_valid``, ``xlate_slot``, ``xlate_ppn``, ``xlate_fault``
     - out
     - 1, 3, 36, 1
     - translation broadcast register
   * - ``commit_valid``, ``commit_tile``, ``flush_valid``, ``flush_tile``
     - out
     - 1, 5, 1, 5
     - broadcasts to the banks
   * - ``bank_flush_done``, ``bank_flush_count``
     - in
     - 8, 8 x 7
     - from the banks
   * - ``sched_wr_banks``
     - out
     - 8
     - combinational: banks written by the row that moves from the first
       to the second rotator stage in this cycle, whose macro write is at
       E+2
   * - ``first_stage_banks``
     - out
     - 8
     - registered: banks of the row in the first rotator stage, whether it
       moves or not
   * - ``hold_wr_banks``
     - in
     - 8
     - banks whose slot an overdue query or a drain that lost its last slot
       takes in this cycle, so a first-stage row that writes one of them does
       not move
   * - ``drain_wanted``
     - in
     - 8
     - from registers: the bank of the line at the head of the order queue,
       while that line is committed, a credit is held and draining is
       enabled. A first-stage row with two parts, any row while
       ``drain_backlog`` is set or some bank is full, and a row that entered
       an empty first stage while ``drain_lead`` is set do not move into it
   * - ``drain_backlog``
     - in
     - 1
     - registered: at least 32 committed lines wait to drain
   * - ``drain_lead``
     - in
     - 1
     - registered: at least 8 committed lines wait to drain
   * - ``oq_push``, ``oq_push_bank0``, ``oq_push_bank1``
     - out
     - 2, 3, 3
     - order-queue pushes of new lines, in line order, registered
   * - ``oq_space``
     - in
     - 3
     - registered: bits 0, 1 and 2 are set when the order queue has at least
       2, 3 and 4 free slots after the edge. The rotator reads the bit that
       its own pushes in ``oq_push`` select (none, one or two), because the
       queue counts them only at the next edge
   * - ``bank_freed``
     - in
     - 8
     - pulse: bank b freed its oldest entry at least two cycles ago
   * - ``ack_valid``
     - in
     - 1
     - pulse: the L2 acknowledged the oldest drained line
   * - ``commit_lines_valid``, ``commit_lines``
     - out
     - 1, 6
     - a tile was committed with this many lines
   * - ``flush_oq_valid``, ``flush_oq_count``
     - out
     - 1, 10
     - remove this many slots from the order-queue tail
   * - ``flush_busy``
     - out
     - 1
     - a flush is in progress
   * - ``tile_blocked``
     - out
     - 32
     - per query tag: some live uncommitted tile at or before it is not
       done, registered
   * - ``live_count``
     - out
     - 5
     - live tiles
   * - ``ev_fault``, ``ev_flush``
     - out
     - 1
     - counter events
   * - ``ev_protocol``
     - out
     - 2
     - protocol errors in the cycle, 0 to 3

The flush control steps through a flush as follows:

1. In the cycle after the flush is sampled, stop taking rows from the queue,
   hold the first-stage row, and read the live and committed bits of the named
   tag. If the tag is not a live uncommitted tile, acknowledge and stop.
   Otherwise drop the flushed tiles' rows in the queue, so that a row sampled
   at the next edge is written after them and kept. A row that left the first
   stage before the flush reaches its bank in this cycle.
2. Drop the flushed tiles' rows in the descriptor register and the first
   stage (a first-stage row could wait for ever on a bank full of flushed
   entries), their descriptors and their pending slots, and load the flush
   broadcast.
3. Clear the youngest-line copies, take each bank's count, roll back the
   occupancy counters and the order queue, and acknowledge. The first-stage
   row of a surviving tile moves again from the next cycle.

Return path
~~~~~~~~~~~

The scheduler decides, in the cycle that ends at edge E, the drain and the
query whose macro access is at E+2, the drain after the writes in
``sched_wr_banks`` and the query after the banks in ``first_stage_banks``,
except that an overdue query is issued whatever ``first_stage_banks`` holds.
Its bank is then in ``hold_wr_banks``, so the first-stage row that writes it
stays where it is.
The drain head register (E) drives the bank's ``drain_valid``. The query leaves
the query queue in the same cycle and is registered in the bank's query
register at E. Both returns follow their requests through shift registers of
(valid, bank, status), so the drain mux and the forwarding mux are selected
from registers. The order queue keeps three pointers: acknowledgement, drain
and tail. An ``l2_ack`` reads the bank at the acknowledgement pointer, sends
``free_valid`` to it and ``ack_valid`` to the row path. The drainable line
count grows by ``commit_lines`` and falls by one for each drain. The scheduler
also registers whether that count is at least 32 after the edge
(``drain_backlog``) and whether it is at least 8 (``drain_lead``).
