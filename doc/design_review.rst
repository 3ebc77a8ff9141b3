Design review
=============

The plan was reviewed before any design work by reviews that had only the
requirements and the plan, and a second set of cases was found later by
reading the plan against the requirements. Each row gives the failing case,
its severity, the fix that the specification now carries (or the reason for
none), and the testbench run or flow run that covers it. Bench runs are named
by their ``+test=`` argument (Clatskanie-TSB verification plan).

Findings of the plan's review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A stride-512 or 4 KB stream fills a bank. A query matches the head
       entry and waits in the SRAM address register behind drains and
       writes. The drain frees the entry, a younger row reuses it, and the
       waiting read returns the younger line.
     - serious
     - The top schedules every bank access. A query is issued only when its
       read slot is free, waits ahead of the CAM otherwise and compares
       again. A freed entry counts as available only two cycles after the
       bank frees it, so it is never rewritten before a read that selected
       it.
     - ``forward`` (same-bank stream, queries to the head line and to
       lines being drained); bank pipeline model
   * - The last row of a tile is accepted at edge a and the tile is done at
       a+1. A query at a+1 passes the done check and compares before the row
       reaches the bank at a+3, so the load reads stale memory.
     - serious
     - A row counts as written at its macro write, and done is set no
       earlier than the edge after it. A line counts only once it holds its
       PA.
     - ``forward`` (a query in every cycle after the last row, bank full
       and not full); bank pipeline model
   * - One DTLB request per page, but the PA went to one entry. Lines 1 to
       15 of a one-page tile never get a PA, and a late response after a
       flush writes an old page into a reused entry.
     - serious
     - 8 page slots, each entry records its slot, responses are broadcast as
       (slot, PA[47:12], fault), later lines take the PA with their write, a
       flush cancels slots, and a row stalls while no slot is free.
     - ``translate`` (page crossings, DTLB latency above 8 cycles),
       ``flush`` (flush with requests outstanding); message model
   * - Drain D1 loses its slot to a write, and D2, already sent a cycle
       later, reaches the drain mux in the same cycle.
     - serious
     - Arbitration is in the top, which knows each write three edges ahead.
       Banks run at a fixed latency, and a drain that loses its slot holds
       the next line behind it.
     - ``conflict`` (unaligned stride-64 streams in every phase, L2 order
       checked)
   * - A 4 KB row pitch keeps every line in one bank, which must take a
       write and a drain per line.
     - serious
     - Bank index (PA[8:6] + PA[11:9]) mod 8 spreads 512 B to 2 KB strides.
       Multiples of 4 KB run at half rate, which the specification states.
     - ``stride`` (512 B and 2 KB at full rate, 4 KB at the measured half
       rate)
   * - The planned forwarding path had seven stages.
     - serious
     - The top return register is removed, and latency counts from sampling
       edge to sampling edge, which gives 6.
     - ``workload`` (forwarding figure); placed timing of the return stage
   * - The L2 is not reset with the core. A core reset set the credit count
       back to its initial value while the L2 still held credits, and snoops
       were taken during reset.
     - serious
     - The credit count resets to 0 and ``l2_ready`` is low during a core
       reset. The L2 grants credits, snoops and acknowledges only while it
       is high.
     - ``reset`` (core reset with credits outstanding and snoops
       arriving, then traffic and a snoop in the first cycle after)
   * - Scan flops and CAM gates leave too little area per remaining cell at
       110 x 85 um partitions.
     - serious
     - Cells planned at about 4,600 um2, partitions at about 10,100 um2, die
       about 502 x 251 um. The floorplan is derived again from the first
       synthesis.
     - first synthesis area per level; the floorplan check on the placed
       partition
   * - The kit's SRAM view charges 1.345 pJ per clock edge, about 7.5 times
       the 0.4 mW that IR analysis must use.
     - moderate
     - The run-time Liberty carries no macro power, and the sign-off
       configuration adds 0.4 mW per instance.
     - kit set-up script; partition power report and IR run
   * - Queries that lose the port were not counted in any figure.
     - minor
     - The forwarding figure covers queries that met no contention, and the
       largest contended latency is printed beside it.
     - ``workload``

Cases found later
-----------------

These cases change the plan's interfaces. The specification carries each fix,
and the same review applies to them as to the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A drained line leaves the buffer before the L2 has ordered it. A
       younger load queries in that window, misses, and reads the old value
       from its cache.
     - serious
     - The L2 acknowledges each write in order (``l2_ack``). A drained entry
       stays in its bank, still matching queries and snoops, until its
       acknowledgement frees it.
     - ``forward`` (query to a line drained but not acknowledged);
       message model
   * - The LSU never learns that a committed tile is globally visible, so a
       younger scalar store or fence can pass it.
     - serious
     - The engine reports each committed tile on ``lsu_drained_*`` once all
       its lines are acknowledged. Younger scalar stores and fences wait for
       it. Tags stay live until that report.
     - ``workload``, ``flush`` (drained reports in order, tag reuse only
       after them); message model
   * - A translated page slot has no end of life, and the OS can remap its
       page. Holding slots until their tile is done deadlocks a 16-row tile
       at a 4 KB stride.
     - serious
     - A translated slot can be replaced at any time, since no entry waits
       on it. ``tlb_inval`` frees translated slots, makes pending ones
       stale, and clears the youngest-line copies.
     - ``translate`` (``tlb_inval`` between rows of one page, 4 KB stride
       with 16 rows); message model
   * - A flush cancels a pending slot that an older surviving tile also
       waits on, and that tile is never done.
     - serious
     - Each pending slot records its requesting tile, which is its oldest
       user. Only a flush of that tile cancels the slot.
     - ``flush`` (flush of a tile that shares a pending slot with an older
       survivor); message model
   * - Forwarding compares 17 tags, and the sign of (entry - query) orders
       tiles 16 apart wrongly.
     - serious
     - One rule for the top and the banks: an uncommitted tile is at or
       before the query tag exactly when (query - tile) mod 32 is below 16.
       With tags live until their drained report, at most 16 are live.
     - ``forward`` (tag distance 16)
   * - Matrix credits returned while the matrix unit is still in reset are
       lost.
     - serious
     - The matrix unit drives ``mx_ready``, and the engine returns its
       initial credits only once it is high.
     - ``credit`` (``mx_ready`` rising late)

Open findings
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A 2 KB or 4 KB stride keeps one or two banks busy in every slot with
       writes and drains. A query to such a bank never finds a free read
       slot and waits as long as the stream lasts (1,805 cycles measured).
     - moderate
     - Fixed by the query wait bound (section Bank port scheduling,
       subsection Overdue queries, reviewed in section Query wait bound
       below): a query refused 15 times takes its bank's next slot, so every
       query is answered within 69 cycles, and the specification states the
       drain rate that this leaves under contention.
     - ``stride`` (longest wait 15 refusals, 67 cycles; 2 KB at 940 and
       4 KB at 468 lines per 1,000 cycles under contention) and
       ``forward``

Query wait bound
----------------

The rule that lets a query refused 15 times take its bank's next slot ahead
of the write and the drain was reviewed from the requirements and the
specification with the proposed rule (sections Bank port scheduling,
Forwarding and Throughput). In the cases below, K is the number of cycles from
a drain's macro read to the write of the row that takes the entry freed by
its acknowledgement. K depends on the acknowledgement latency of the L2, which
the specification leaves free, so every value of K can occur.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A 2 KB stride runs under constant contention. Drains fall to 14 of
       16 cycles while rows still come at one per cycle, so both banks fill
       and every row then waits for the entry that an acknowledgement frees.
       With K = 18 the stream locks into a 19-cycle pattern in which three
       drains lose their slots to writes and three rows find no entry. That
       gives 842 lines per 1,000 cycles, below the stated 875, and the rate
       stays at 842 after the queries stop, against the statement that the
       cost is one overdue query's share per waiting query.
     - moderate
     - A drain that lost its slot in the previous cycle takes its bank's
       next slot ahead of the write, and the row is held one cycle as for
       an overdue query. An overdue query still goes first. An overdue query
       then costs one drain cycle and one row cycle, so the 2 KB figure
       becomes 937 (1 - 1/16). Worked slot by slot with 32 and 64 entries
       and K from 10 to 43, the stream keeps 937 or more under contention
       and returns to 1000 once the queries stop. Where the buffer had
       already filled for another reason it keeps 909 or more, and that
       loss is the next case.
     - ``stride``, 2 KB phases at acknowledgement latencies 12 and 13 (a
       query to both banks in every cycle, then none)
   * - The sentence kept from the present rule, that a stream settles after
       at most two lost cycles, fails once rows wait for freed entries. The
       L2 withholds credits until the buffer fills, and then writes follow
       drains by K cycles. With a 2 KB stride and K even, a drain that meets
       a write at cycle t goes at t+1. No row writes at t+K, and at t+K+1 a
       write and the drain meet in one bank again. One slot in every K+1 is
       lost for as long as the stream lasts (909 per 1,000 cycles at
       K = 10). A 512 B pitch loses the same way when K is a multiple of 8
       (941 at K = 16), and aligned rows at a 64 B pitch lose one cycle in 9
       at K = 15.
     - moderate
     - Not fixed by the query wait bound, because the fault lies in the
       priority of write over drain. Giving the drain priority while the row
       waits for a free entry removes the loss for the 2 KB and 512 B
       strides, but not for every case at a 64 B pitch, so the fix needed a
       change and review of its own. It is fixed by the backlog rule
       (section Bank port scheduling, reviewed in section Drain backlog
       priority below), and the specification states the rate that each
       stream keeps after a fill (section Throughput).
     - ``stride``, refill phases (credits withheld until the rows stop, then
       released, at acknowledgement latencies 12 and 13 for the 2 KB,
       512 B and 64 B pitches and for back-to-back tiles, each held to
       1,000 rows and lines, and at 0 and 12 for 2-row tiles at one base,
       held to 941 and 858)
   * - The rule states that aligned rows at a pitch of 64 B or 512 B write a
       bank at most once in any 7 lines, so no query becomes overdue. Back to
       back tiles of 2 rows at one base write lines in banks b, b+1, b, b+1,
       each bank is written and drained in alternate cycles, and a query to
       bank b is refused in every cycle. It becomes overdue, and the stream
       loses drain cycles as a 2 KB stride does. Tiles of 16 rows at one base
       also write bank b in two consecutive lines at each tile boundary, so
       a query can be refused four times, not two.
     - moderate
     - State the condition across tile boundaries. Within a tile at a pitch
       of 64 B or 512 B no bank is written twice in 7 consecutive lines, and
       at a boundary between tiles of 16 rows a query is refused at most
       four times, so neither makes a query overdue. Streams of short tiles
       that alternate between two banks go with the 2 KB row of the rate
       table.
     - ``stride``, 2-row tile phase (back-to-back 2-row tiles at one base,
       then a query to one of their banks in every cycle)
   * - A row whose two parts lie in different pages moves one part per
       cycle. When the overdue query wants the bank of its second part, the
       first part has already left the rotator, so the row cannot be held
       with both of its parts as the rule says.
     - minor
     - Hold the part or parts that would move in the cycle of the overdue
       query. A part that has already moved keeps its slot.
     - ``conflict``, page-crossing phase (rows across page ends with a query
       to the second part's bank in every cycle, at least 20 of them overdue)

These cases were worked and found sound:

- A drain that loses its slot to an overdue query keeps its credit and its
  place, the lines behind it wait, and the drain mux and the L2 see the lines
  in program order.
- An entry freed by an acknowledgement and allocated again by a held row is
  rewritten no earlier than before, because the hold only delays the write. A
  query to the old line compares before the free and reads one cycle later,
  or compares after it and misses.
- A query to a line that is being drained, or drained and not acknowledged,
  hits with the same data whether its read is placed before or after the
  drain read.
- A held row whose other part goes to another bank, a merge into the youngest
  line of a bank whose write was held, and a flush or ``tlb_inval`` in the
  held cycle give the same entries, lines and youngest-line copies as any
  other stalled row, and the held tile cannot be done before its write.
- The bounds of 15 refusals, 21 cycles with no query ahead and 69 cycles for
  any query follow from the rule with a queue of 4, and the per-query check
  at the ports gives them. An overdue query cannot be refused, because no
  second overdue query can fall within 16 cycles. A drain loses at most one
  slot in 16 to overdue queries, and a row is held at most one cycle in 16.
- The 4 KB figure of 468 holds (15 of 16 slots at two slots per line), and
  a query that meets no contention still takes 6 cycles.

Descriptor register and registered stalls
-----------------------------------------

The descriptor register in the rotator, the stall decision taken from
registers, the yield of queries to the first-stage row and the done check from
one registered bit per tag were reviewed from the requirements and the
specification (sections Rows, Translation, Bank port scheduling, Pipelines and
Row path boundary), with the query wait bound only where it meets them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A row of tile 7 stalls in the first stage while every page slot is
       pending. Its credit went back when it left the descriptor register. A
       flush of tile 7 drops the row, and the rule that a row dropped by a
       flush returns a credit returns a second one, so 7 credits now
       circulate. The matrix unit sends 7 rows of the next tile back to back
       and its descriptor comes late. The head row waits for it with the
       descriptor register empty, the seventh row finds the 6-row queue full
       and is lost, and the tile is never done. A flushed row in the
       descriptor register is counted twice by the same wording, once for
       leaving the register and once for the drop.
     - serious
     - Return exactly one credit per row: when it moves from the descriptor
       register to the first stage, or when it is dropped from the queue or
       from the descriptor register. A row dropped from the first stage
       returns none, because its credit has already gone back.
     - ``credit``, flushed-row phase (flush of a tile with a row stalled in
       the first stage, and of one with a row in the descriptor register,
       each followed by rows sent while the head waits for a late
       descriptor, with the credits held by the matrix model checked against
       6)
   * - A row of a tile younger than the load writes bank 3 and stalls in the
       first stage for 40 cycles, because every page slot is pending. No
       write or drain reaches bank 3 in that time (the L2 holds its
       credits). A query to a committed line in bank 3, accepted with no
       query ahead, yields to the row 15 times, becomes overdue and is
       answered after 21 cycles while the macros of bank 3 stay idle. The
       section Forwarding says that only a read slot that is not free
       stretches the latency beyond 6 cycles, and the bound table gives 6
       for a query that meets no contention.
     - moderate
     - State in the section Forwarding and in the bound table that the row
       in the first stage holds the read slot of its banks from queries,
       whether it moves or stalls, so that such a query is contended and is
       answered within 21 cycles. The forwarding figure of the workload run
       then counts it with the contended queries. Keeping 6 cycles for an
       idle bank would need a query to go ahead of a row that stalled in the
       previous cycle, with the row held, which changes the row rate and
       needs a review of its own.
     - ``forward``, stalled-row phase (queries to the bank of a row stalled
       on pending page slots and on a full bank, with no write or drain to
       that bank)
   * - The L2 holds its credits until bank 3 fills, and a row that writes
       bank 3 stalls in the first stage. A query from a load older than the
       row's tile, to a committed line in bank 3, yields to the row and
       becomes overdue after 15 refusals. The
       section Return path decides the query after the banks in
       ``first_stage_banks``, and the section Bank port scheduling says a
       read is never issued to them, so the overdue query still waits for as
       long as the L2 holds its credits, past 69 cycles. With
       ``CTRL.drain_enable`` clear it is never answered. Only the meaning of
       ``hold_wr_banks`` implies that the overdue query goes first.
     - moderate
     - State in both sections that an overdue query is issued whatever
       ``first_stage_banks`` holds, and that its bank is then in
       ``hold_wr_banks``, so the stalled row stays where it is in that
       cycle.
     - ``forward``, stalled-row phase (overdue queries to the bank of a row
       stalled on a full bank, with L2 credits held and with draining
       disabled)
   * - ``rst_n`` resets the engine while the matrix unit stays out of reset,
       holding 6 unused credits, so ``mx_ready`` stays high. After the reset
       the engine returns its 6 initial credits, the matrix unit holds 12,
       and 12 rows sent back to back with a late descriptor overflow the
       6-row queue. Rows that the matrix unit sends during the reset are
       ignored and their credits are lost. The section Resets only delays
       the initial credits until ``mx_ready`` is high. The fault predates
       the descriptor register.
     - minor
     - State that a core reset also resets the matrix unit, so that its
       credit count is cleared and ``mx_ready`` is low until the engine's
       reset has ended.
     - ``credit``, matrix reset phase (core reset in mid-traffic with the
       matrix unit reset with it, and a row on the first credit after)

These cases were worked and found sound:

- Over the 5-cycle loop, 6 credits give one row per cycle in steady flow and
  after a stall of any length, because the queue then holds the 5 rows that
  cover the cycles before new rows arrive. The same holds after a flush, with
  ``mx_ready`` rising late, and after a ring reset, which touches no credit.
- A part that would merge into the youngest line of a full bank waits, and
  that line stays, because its tile cannot be committed while the row waits.
  A tile has at most 16 entries in one bank and no younger tile has any yet,
  so at least ENTRIES - 16 entries of the bank belong to older tiles, which
  become done, commit, drain and free. Rows behind the stalled row wait in
  order, so TSO holds. A ``tlb_inval`` during the wait makes the row
  allocate instead of merging, which is allowed.
- A row that hits a pending slot and stalls while every slot is pending
  waits only for responses to requests of rows ahead of it, stale and
  cancelled slots included. A flush cannot leave a slot of a flushed tile
  ahead of a surviving row. At a 2 KB stride with a slow DTLB the rate
  stays two rows per response.
- A row that moves at edge E writes the macros at E+2, and the query decided
  in that cycle yields to it. A row that enters the first stage at E is in
  ``first_stage_banks`` from E. No query therefore reads a line before a
  write that it must see, and a query that yields to a moving row is counted
  once. A flushed first-stage row meets only retried queries, which are
  never counted.
- Done is set at the edge after the macro write and ``tile_blocked`` is
  taken from the next state, so a query that passes the check compares after
  the entry and line are in place. A tile that becomes done, is committed or
  is flushed in the cycle of a query gives either retry or the state before
  the edge, and both are correct. A descriptor sampled at the edge of a query,
  for a new tag or one reused after its drained report or flush
  acknowledgement, must give retry when its tag is at or before the query
  tag, so ``tile_blocked`` also takes the accepted descriptor at that edge.
- A row that arrives during a flush waits in the queue, is taken after the
  roll-back and allocates the first flushed entry's slot at least five edges
  later, after every read that selected the flushed entry.
- With the overdue query issued ahead of a stalled row, the bounds of 15
  refusals, 21 cycles and 69 cycles hold. The sustained aligned workload is
  unchanged, because a moving row is counted once whether its banks come
  from ``sched_wr_banks`` or ``first_stage_banks``, and the 6-cycle
  forwarding pipeline is unchanged.

The specification text was changed for all four findings as proposed: one
credit per row (section Rows), a row in the first stage counted as contention
(section Forwarding), the overdue query issued whatever the first-stage banks
hold (sections Bank port scheduling and Return path), and the matrix unit's
credit count cleared with every core reset (section Resets, and the
integration notes). The RTL already behaved so: the row input returns one
credit for each row that leaves the descriptor register or is dropped before
it, and the scheduler grants an overdue query regardless of the first-stage
banks and holds that bank's write. The phases of ``credit`` and ``forward``
named above pass on that RTL.

Drain backlog priority
----------------------

The rule that lets the drain go ahead of the write while at least 32
committed lines wait was reviewed from the requirements and the specification
alone (sections Bank port scheduling, Overdue queries, Drain rate under
contention and Throughput, with the port names of the interface description).
The cases were worked slot by slot from the text, with K = A + 13 and the tag
loop of A + 15 that section Throughput gives, for every acknowledgement
latency A from 0 to 40 at 32 and at 64 entries.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - ENTRIES is 32, which the specification allows. A 2 KB stride fills
       its two banks, 64 entries in all, and each entry is busy for about
       A + 36 cycles (23 from write to drain, then K). At A = 21 fewer than
       32 of the 64 lines are committed and waiting, so the backlog rule
       never applies, the write keeps its priority and the loss of one slot
       in K + 1 comes back (971 lines per 1,000 cycles at A = 21, 977 at
       A = 29, at every odd A from 21 to 29). From A = 30 on the two banks
       cannot cover the lifetime at all, with or without a fill
       (2 x ENTRIES / (A + 36), 842 at A = 40). A 4 KB stride falls below
       500 from A = 20 (446 at A = 27). Section Throughput states its rates
       for every A from 0 to 40 without naming ENTRIES.
     - moderate
     - The table after a fill is stated for 64 entries, with the capacity
       condition of a 2 KB stride for smaller builds, which adds the DTLB
       latency T to the line's life (2 x ENTRIES >= A + max(T, 2) + 38), and
       the slot model's 500 up to A = 19 for a 4 KB stride at 32 entries
       (section Throughput). The backlog rule also applies while some bank has no
       free entry, taken from the full flags that the stall already
       registers (section Bank port scheduling).
     - ``make rates`` (the slot model at 32 entries, Clatskanie-TSB
       protocol models, section Slot model). The testbench runs the engine
       at the 64 entries that are built and takes no parameter override, so
       the bench cannot hold a 32-entry phase.
   * - Section Throughput states one row and one line per cycle on every
       stream of back-to-back tiles of aligned rows. Tiles of 2 rows at one
       base never reach 32 committed lines, so the write keeps its priority.
       After a fill at an even A up to 6, a write and a drain meet once per
       tag loop for as long as the stream lasts (941 at A = 0, 956 at A = 6),
       although the tags alone would allow 1,000. From A = 8 the tags limit
       the stream, with or without a fill (960 at A = 8, 859 at A = 12). The
       sustained workload that the requirements ask for is not tied to a
       tile length or an acknowledgement latency.
     - moderate
     - The full-rate statement for short tiles is limited to tiles of R rows
       with 14R >= A + 21, and 2-row tiles have their own rows in the table
       after a fill, with the loss at even A below 8 and its cause. The
       sustained workload is back-to-back tiles of 16 aligned rows at a 64 B
       pitch with A from 12 to 24 (section Throughput). The rule is not
       extended to short tiles (see below).
     - ``stride`` (``refill_short_ack0`` and
       ``refill_short_ack12``, back-to-back 2-row tiles at one base after a
       fill, checked against 1,000 and 858, and ``short_tiles`` without a
       fill at A = 0, checked against 1,000)
   * - The row path boundary gives ``hold_wr_banks`` as the banks taken by
       an overdue query or by a drain that lost its last slot. No signal
       brings the backlog register or the drain's wanted bank to the row
       path. A row path built to that table moves the row, the drain sees
       the write in ``sched_wr_banks`` and yields, and the rule has no
       effect (the 2 KB stride at A = 13 stays at 963 after a fill). The
       paragraph after the list of yields still says that a row with one
       part keeps the write's priority.
     - minor
     - The row path boundary lists ``drain_wanted`` and a new registered
       input ``drain_backlog``, and the rotator holds a row that writes a
       wanted bank while ``drain_backlog`` is set or a bank is full. The
       paragraph after the list says that a row with one part keeps the
       write's priority unless the backlog rule applies.
     - ``stride`` (``refill2k_ack12`` and
       ``refill2k_ack13``, checked against 1,000 rows and lines). The bench
       also fails, in every run, any cycle without an L2 write while a
       credit and 40 or more committed lines wait, unless an overdue query
       took the slot. That check sees a write that took the drain's slot
       at the ports.
   * - A 2 KB stride runs after a fill with the drain leading and a query to
       bank b in every cycle. The overdue query falls on a slot of bank b
       that a write would take, and the drain wants bank b in the next
       cycle. The row is held by the query and then by the backlog rule, so
       it loses two cycles and the drain none. Later overdue queries fall on
       write slots again, the writes drift away from the drains and the
       backlog falls below 32. The lines stay at 937 per 1,000 cycles, but
       the statement that the query costs one drain cycle and one row cycle
       and that the writes keep their distance is wrong for this case.
     - minor
     - Sections Overdue queries and Drain rate under contention state that
       an overdue query costs the stream one slot of its bank, taken from the
       drain or, by a row held twice, from the row path, and that the 937
       after a fill is met with the rows falling back behind the drain. The
       rule is unchanged.
     - ``stride`` (``refill2k_ack12_contended`` and
       ``refill2k_ack13_contended``, a query to one bank in every cycle
       after a fill, lines checked against 937, and the cycles without a row
       taken printed as the row holds)
   * - Back-to-back 2-row tiles at one base at A = 0 give 940 rows and lines
       per 1,000 cycles without a fill and 941 after one, where section
       Throughput states 1,000 without a fill. Once the drain lags, the 16
       tags pace the rows. At an even A below 8 the row after each tag gap
       writes the bank that the drain wants, every later drain slips by one
       cycle and so does the next tag, and the rate locks at
       (A + 16)/(A + 17) (947 at A = 2, 952 at A = 4).
     - moderate
     - The lead rule: a row that entered an empty first stage lets a drain
       that wants its bank go first while at least 8 committed lines wait,
       from a register next to the backlog comparison (section Bank port
       scheduling). Section Throughput states 1,000 for such tiles up to
       A = 7 with and without a fill. The rates at A = 12 and 13 are
       unchanged.
     - ``stride`` (``short_tiles`` and ``refill_short_ack0``, checked against
       1,000), ``make rates`` and ``make model`` (Clatskanie-TSB protocol
       models, sections Slot model and Pipeline model)

These cases were worked and found sound:

- A drain that loses its slot, or takes one, is still issued at most once per
  cycle in order from the head of the order queue, so two drains never meet at
  the drain mux and the L2 sees the lines in program order. The credit is
  taken only when the drain is issued. The drain still checks
  ``sched_wr_banks``, so a missed hold costs a cycle and never puts two
  accesses in one slot. Under the rule a drain loses no slot to writes and at
  most one in 16 to overdue queries.
- A row held by the rule reserves nothing and only moves later, so an entry
  freed by an acknowledgement is written no earlier than two cycles after the
  bank frees it, and a forwarding read that selected the old line has read it
  by then.
- A query to a line being drained, or drained and not acknowledged, hits with
  the same data in either order, because the drain only marks the line. A
  held row belongs to a tile that is not done, so a query either gets retry or
  ignores that tile's lines, and a merge never meets a drain of the same
  entry.
- An overdue query still goes first, and no second query can become overdue
  within 16 cycles. The bounds of 15 refusals, 21 cycles and 69 cycles, the
  6-cycle latency without contention, and the figures of 937 and 468 under
  constant contention hold.
- A flush removes only uncommitted tiles, so the committed count and the
  backlog register do not change. A held row of a flushed tile is dropped
  from the first stage, and a held row of a surviving tile waits at most for
  the drains described next. A ``tlb_inval`` in the held cycle makes the row
  look up its page again, as for any stalled row.
- A row held by the rule waits only in cycles in which the drain is issued to
  one of its banks or an overdue query takes it. Those lines are committed and
  older than the row, and no other row writes its banks meanwhile, so the wait
  ends after at most 2 x ENTRIES drains and the overdue queries between them.
  The drain never waits for a held row, because it wants a bank only with a
  committed line at its head. Rows that wait for a free entry, a page slot or
  a tag wait no longer because of the rule.
- At 64 entries, after a fill, the 2 KB stride gives 1,000 at every A from 0
  to 40 (963 at A = 13 under the write's priority), the 512 B stride gives
  1,000 (970 at A = 2 and A = 10 before), tiles of 16 aligned rows at a 64 B
  pitch and at one base give 1,000 (941 at A = 1 to 3 at one base before),
  unaligned rows give 941 rows and 1,000 lines, and the 4 KB stride gives 500.
  At a 64 B pitch or at one base the first hold can move the distance between
  writes and drains onto another distance at which they meet, so a stream can
  take two or three holds before it settles. The rates are unchanged by this.
- The sustained workload of back-to-back 16-row tiles without a fill keeps
  about 10 committed lines waiting, so the rule never applies and the
  workload runs at 1,000 rows and 1,000 lines per 1,000 cycles with 6-cycle
  forwarding, as before.
- The tag limit of 16R / (A + 2R + 21) agrees with the slot working (859 at
  A = 12 and 842 at A = 13 for 2-row tiles), but its parts as listed added up
  to A + 2R + 22. Section Throughput now lists R - 1 more drains as the last
  part.

The slot working models the bank slots, entries, tags and commits as section
Throughput gives them, and not the page slots, the DTLB or the flush
sequence. The figures above come from it. The bench measures the streams
after a fill on the RTL (1,000 for the 2 KB, 512 B and 64 B pitches and
back-to-back tiles at A = 12 and 13, 941 and 858 lines for 2-row tiles at
A = 0 and 12). It also gave 940 for 2-row tiles at one base without a fill
at A = 0, with the backlog rule and without it, where section Throughput
states 1,000. The last finding of the table traces that loss, and with the
lead rule the bench gives 1,000 for both 2-row phases at A = 0.

The specification answers the findings as the table says. The full-bank
condition was taken as "some bank has no free entry", because a row that
writes a full bank stalls whatever the priority, so a condition on the row's
own banks would change nothing. In the slot model it restores 1,000 for the
2 KB stride after a fill at 32 entries from A = 21 to A = 28, where the
committed-line condition alone gives 972 to 976. At 64 entries it changes no
figure of the model, with or without a fill or queries.

Short tiles keep the loss after a fill that the second finding describes. A
hold of every row that enters an empty first stage, while 3 or more committed
lines wait, gives 2-row tiles at one base their rate without a fill at every
A in the slot model. It also holds every row that follows a gap in the matrix
unit's rows, and a 2 KB stride with one such gap in 16 rows falls from 941 to
889 rows per 1,000 cycles. A hold of rows that waited at the queue head for
their descriptor avoids that cost, but it needs a flag at the queue head, in
the descriptor register and in the first stage, and still leaves back-to-back
2-row tiles at a 64 B pitch at 960 after a fill at A = 1 and 4-row tiles at a
64 B pitch at 970 at A = 10. Neither was taken at first. The first was taken
later with a threshold of 8 committed lines as the lead rule, after the bench
showed the same loss without a fill. With 8 lines, a run of the slot model
with a one-cycle gap added before every tile gives the same rates with and
without the rule for a 2 KB stride and for back-to-back 16-row tiles at a
64 B pitch, at 64 entries, with and without a fill, at every A from 0 to 40.
