-- Bank pipeline and port scheduler

const
  TAGS: 3;
  MAX_LIVE: 2;
  AGE_WINDOW: 2;
  BANKS: 2;
  ENTRIES: 2;
  ROWS: 2;
  ORDER_SLOTS: 4;
  NO_VALUE: 0;
  PARTS: 2;

  -- Cycles from the bank's free to the top counting the entry again
  FREE_DELAY: 2;

  -- Cycles that a drainable line may wait for its read slot: one to a
  -- write and one to an overdue query
  DRAIN_WAIT_LIMIT: 2;

  -- Refusals after which the query at the head is overdue. The engine
  -- uses 15. With one, every refused query would be overdue in the next
  -- cycle, so two is the smallest count at which a refused query can be
  -- refused again before it is overdue.
  OVERDUE_REFUSALS: 2;

  -- Committed lines waiting to drain from which the drain goes ahead of
  -- the write. The engine uses 32. With 2 the backlog rule and the write's
  -- priority both occur at this size.
  BACKLOG_LINES: 2;

  -- Committed lines waiting from which the drain also goes ahead of a row
  -- that entered an empty first stage. The engine uses 8. With 1 a row
  -- after a gap yields to every drain, and a row behind another row keeps
  -- the write's priority below the backlog.
  LEAD_LINES: 1;

  -- Cycles in a row that the scheduler may hold the first-stage row: one
  -- for each committed line of its bank that drains ahead of it, one for
  -- an overdue query and one for the drain that it displaced
  HOLD_LIMIT: ENTRIES + 2;

  -- Progress check, set by run_models.sh --liveness. It doubles the run
  -- time, so the default run leaves it out.
  CHECK_LIVENESS: false;

  -- Planted faults, set by run_models.sh --planted
  PLANT_EARLY_DONE: false;
  PLANT_DRAIN_IGNORES_WRITE: false;
  PLANT_STAGE_ONE_MISSES_BROADCAST: false;
  PLANT_SLOT_TABLE_AT_RESPONSE: false;
  PLANT_OVERDUE_QUERY_WAITS: false;
  PLANT_DRAIN_LOSES_TWICE: false;
  PLANT_ROW_NOT_HELD: false;
  PLANT_STALL_ON_ONE_FREE: false;
  PLANT_DONE_CHECK_FROM_OLD_STATE: false;
  PLANT_WRITE_AHEAD_OF_BACKLOG: false;
  PLANT_BACKLOG_ROW_NOT_HELD: false;
  PLANT_WRITE_AHEAD_OF_FULL_BANK: false;
  PLANT_WRITE_AHEAD_OF_LEAD: false;

type
  tag_t: 0..TAGS-1;
  bank_id_t: 0..BANKS-1;
  index_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  row_t: 0..ROWS-1;
  row_count_t: 0..ROWS;
  seq_t: 0..PARTS-1;
  part_count_t: 0..PARTS;
  position_t: 0..MAX_LIVE;
  value_t: 0..TAGS*ROWS;

  -- Line b sits in bank b and page b. One page slot.
  look_t: enum { LOOK_NONE, LOOK_WAIT, LOOK_DONE };

  row_reg_t: record
    valid: boolean;
    tile: tag_t;
    row: row_t;
    bank: bank_id_t;
    alloc: boolean;
    look: look_t;
    page: bank_id_t;
  end;

  tile_t: record
    live: boolean;
    last_sent: boolean;
    sent_rows: row_count_t;
    written: row_count_t;
    allocated: part_count_t;
    drained: part_count_t;
    done: boolean;
    committed: boolean;
    line_value: array [bank_id_t] of value_t;
  end;

  entry_state_t: enum { WAITING, TRANSLATED, COMMITTED, DRAINED };

  entry_t: record
    tile: tag_t;
    seq: seq_t;
    state: entry_state_t;
    page: bank_id_t;
  end;

  bank_t: record
    head: index_t;
    count: count_t;
    entry: array [index_t] of entry_t;
    sram: array [index_t] of value_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_PENDING, SLOT_TRANSLATED };

  xlate_reg_t: record
    valid: boolean;
    page: bank_id_t;
  end;

  access_t: enum { NO_ACCESS, DRAIN_READ, QUERY_READ };

  query_reg_t: record
    valid: boolean;
    bank: bank_id_t;
    older: boolean;
    tag: tag_t;
    hit: boolean;
    index: index_t;
    expect: value_t;
  end;

  read_reg_t: record
    kind: access_t;
    value: value_t;
    tile: tag_t;
    seq: seq_t;
    expect: value_t;
  end;

var
  -- core program and reference memory
  tile: array [tag_t] of tile_t;
  program: array [0..MAX_LIVE-1] of tag_t;
  live_count: position_t;
  next_tag: tag_t;
  sending: boolean;
  golden: array [bank_id_t] of value_t;
  memory: array [bank_id_t] of value_t;

  -- rotator, bank input registers and youngest-line copies
  descriptor: row_reg_t;
  stage1: row_reg_t;
  stage1_after_gap: boolean;
  stage2: row_reg_t;
  bank_input: array [bank_id_t] of row_reg_t;
  copy_valid: array [bank_id_t] of boolean;
  copy_tile: array [bank_id_t] of tag_t;
  top_free: array [bank_id_t] of count_t;
  freed_pulse: array [bank_id_t] of array [0..1] of boolean;

  -- page slot and translation broadcast
  slot_state: slot_state_t;
  slot_page: bank_id_t;
  dtlb_outstanding: boolean;
  response: xlate_reg_t;
  broadcast: xlate_reg_t;
  bank_broadcast: xlate_reg_t;

  -- commit broadcast
  commit_valid: boolean;
  commit_tile: tag_t;
  bank_commit_valid: boolean;
  bank_commit_tile: tag_t;

  -- order queue, drain and acknowledgement
  order_count: 0..ORDER_SLOTS;
  order_drained: 0..ORDER_SLOTS;
  order: array [0..ORDER_SLOTS-1] of bank_id_t;
  drain_head: array [bank_id_t] of boolean;
  drain_request: array [bank_id_t] of boolean;
  drainable: 0..ORDER_SLOTS;
  drain_backlog: boolean;
  drain_lead: boolean;
  drain_wait: 0..DRAIN_WAIT_LIMIT;
  hold_count: 0..HOLD_LIMIT;
  l2_pending_count: 0..ORDER_SLOTS;
  l2_pending: array [0..ORDER_SLOTS-1] of record line: bank_id_t; value: value_t; end;
  free_request: array [bank_id_t] of boolean;

  -- done check register and forwarding
  blocked: array [tag_t] of boolean;
  query_queue: query_reg_t;
  refusals: 0..OVERDUE_REFUSALS;
  bank_query: query_reg_t;
  sram_address: query_reg_t;
  macro_out: array [bank_id_t] of read_reg_t;
  read_register: array [bank_id_t] of read_reg_t;

  -- banks
  bank: array [bank_id_t] of bank_t;

-- Age rule and reference

function at_or_before(t: tag_t; q: tag_t): boolean;
begin
  return (q + TAGS - t) % TAGS < AGE_WINDOW;
end;

function position(t: tag_t): position_t;
begin
  for i: 0..MAX_LIVE-1 do
    if i < live_count then
      if program[i] = t then
        return i;
      end;
    end;
  end;
  error "tag is not in the program";
  return MAX_LIVE;
end;

function value_of(t: tag_t; r: row_t): value_t;
begin
  return 1 + t * ROWS + r;
end;

-- Youngest value that a load after tile q (or after the committed tiles)
-- must see
function expected(b: bank_id_t; older: boolean; q: tag_t): value_t;
var
  v: value_t;
  t: tag_t;
begin
  v := golden[b];
  for i: 0..MAX_LIVE-1 do
    if i < live_count then
      t := program[i];
      if !tile[t].committed & older then
        if at_or_before(t, q) & tile[t].line_value[b] != NO_VALUE then
          v := tile[t].line_value[b];
        end;
      end;
    end;
  end;
  return v;
end;

-- Forget the history of a line that the L2 holds with its committed value
-- and that no committed line in the bank still carries. The value only has
-- to differ from every value still in flight, so this keeps old tags out of
-- the state.
procedure settle(b: bank_id_t);
begin
  for k: index_t do
    if (k + ENTRIES - bank[b].head) % ENTRIES < bank[b].count then
      if bank[b].entry[k].state = COMMITTED | bank[b].entry[k].state = DRAINED then
        return;
      end;
    end;
  end;
  if memory[b] = golden[b] then
    memory[b] := NO_VALUE;
    golden[b] := NO_VALUE;
  end;
end;

-- Bank entries

function slot_of(b: bank_id_t; k: count_t): index_t;
begin
  return (bank[b].head + k) % ENTRIES;
end;

function drained_in_bank(b: bank_id_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for k: 0..ENTRIES-1 do
    if k < bank[b].count then
      if bank[b].entry[slot_of(b, k)].state = DRAINED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function tile_waits(t: tag_t): boolean;
begin
  for b: bank_id_t do
    for k: 0..ENTRIES-1 do
      if k < bank[b].count then
        if bank[b].entry[slot_of(b, k)].tile = t & bank[b].entry[slot_of(b, k)].state = WAITING then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function tile_has_entries(t: tag_t): boolean;
begin
  for b: bank_id_t do
    for k: 0..ENTRIES-1 do
      if k < bank[b].count then
        if bank[b].entry[slot_of(b, k)].tile = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function entry_older(e: entry_t; older: boolean; q: tag_t): boolean;
begin
  if e.state = COMMITTED | e.state = DRAINED then
    return true;
  end;
  if e.state = TRANSLATED then
    return older & at_or_before(e.tile, q);
  end;
  return false;
end;

-- Bit q of the done check register: some live uncommitted tile at or
-- before q is not done
function blocked_of(q: tag_t): boolean;
begin
  for t: tag_t do
    if tile[t].live & !tile[t].committed then
      if at_or_before(t, q) & !tile[t].done then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The core retires no tile store younger than a load before the load has
-- its compare
function load_after(q: query_reg_t; t: tag_t): boolean;
begin
  return q.valid & (!q.older | !at_or_before(t, q.tag));
end;

-- With three tags the next tag can fall at or before the tag of a query
-- whose tile has just drained, so the core issues no such tag while the
-- query is in flight
function tag_wraps(q: query_reg_t): boolean;
begin
  return q.valid & q.older & at_or_before(next_tag, q.tag);
end;

function query_retry(older: boolean; q: tag_t): boolean;
begin
  return older & blocked[q];
end;

-- Scheduler holds, from registers only

function query_due(): boolean;
begin
  return !PLANT_OVERDUE_QUERY_WAITS
         & query_queue.valid
         & !query_retry(query_queue.older, query_queue.tag)
         & refusals = OVERDUE_REFUSALS;
end;

-- A drain that lost its slot in the previous cycle goes ahead of the write
function drain_first(b: bank_id_t): boolean;
begin
  if PLANT_DRAIN_LOSES_TWICE | drainable = 0 | drain_wait = 0 then
    return false;
  end;
  if order[order_drained] != b then
    return false;
  end;
  return !(query_due() & query_queue.bank = b);
end;

-- Some bank has no free entry in the top's count
function bank_full_any(): boolean;
begin
  for b: bank_id_t do
    if top_free[b] = 0 then
      return true;
    end;
  end;
  return false;
end;

-- With a backlog of committed lines, or while some bank is full, the drain
-- goes ahead of the write, and with a lead it goes ahead of a row that
-- entered an empty first stage
function drain_ahead(b: bank_id_t): boolean;
begin
  if drainable = 0 then
    return false;
  end;
  if !(drain_backlog & !PLANT_WRITE_AHEAD_OF_BACKLOG) & !(bank_full_any() & !PLANT_WRITE_AHEAD_OF_FULL_BANK)
     & !(drain_lead & stage1_after_gap & !PLANT_WRITE_AHEAD_OF_LEAD) then
    return false;
  end;
  return order[order_drained] = b;
end;

function held(b: bank_id_t): boolean;
begin
  return (query_due() & query_queue.bank = b) | drain_first(b) | drain_ahead(b);
end;

-- Rotator

-- The first stage stalls on a full bank even for a merge, and while the
-- page slot is pending even on a hit, because the stall is taken from
-- registers before the merge compare and the page lookup.
function stage1_moves(): boolean;
begin
  if !stage1.valid then
    return false;
  end;
  if slot_state = SLOT_PENDING | (held(stage1.bank) & !PLANT_ROW_NOT_HELD) then
    if !(PLANT_BACKLOG_ROW_NOT_HELD & drain_ahead(stage1.bank) & !(query_due() & query_queue.bank = stage1.bank) & !drain_first(stage1.bank)) then
      return false;
    end;
  end;
  if PLANT_STALL_ON_ONE_FREE & top_free[stage1.bank] < 2 then
    return false;
  end;
  return top_free[stage1.bank] > 0 & order_count + 2 <= ORDER_SLOTS;
end;

procedure look_up(var r: row_reg_t; state: slot_state_t; page: bank_id_t);
begin
  if state = SLOT_TRANSLATED & page = r.page then
    r.look := LOOK_DONE;
  elsif state = SLOT_PENDING & page = r.page then
    r.look := LOOK_WAIT;
  else
    r.look := LOOK_NONE;
  end;
end;

procedure capture(var r: row_reg_t; x: xlate_reg_t);
begin
  if r.valid & x.valid then
    if r.look = LOOK_WAIT then
      assert x.page = r.page "row captured another page's translation";
      r.look := LOOK_DONE;
    end;
  end;
end;

procedure clear_row(var r: row_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_query(var q: query_reg_t);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_read(var r: read_reg_t);
begin
  undefine r;
  r.kind := NO_ACCESS;
end;

startstate
begin
  undefine tile;
  for t: tag_t do
    tile[t].live := false;
  end;
  undefine program;
  live_count := 0;
  next_tag := 0;
  sending := false;

  clear_row(descriptor);
  clear_row(stage1);
  stage1_after_gap := false;
  clear_row(stage2);
  undefine copy_tile;
  for b: bank_id_t do
    golden[b] := NO_VALUE;
    memory[b] := NO_VALUE;
    clear_row(bank_input[b]);
    copy_valid[b] := false;
    top_free[b] := ENTRIES;
    freed_pulse[b][0] := false;
    freed_pulse[b][1] := false;
    drain_head[b] := false;
    drain_request[b] := false;
    free_request[b] := false;
    clear_read(macro_out[b]);
    clear_read(read_register[b]);
    bank[b].head := 0;
    bank[b].count := 0;
    undefine bank[b].entry;
    undefine bank[b].sram;
  end;

  slot_state := SLOT_FREE;
  undefine slot_page;
  dtlb_outstanding := false;
  undefine response;
  response.valid := false;
  undefine broadcast;
  broadcast.valid := false;
  undefine bank_broadcast;
  bank_broadcast.valid := false;

  commit_valid := false;
  undefine commit_tile;
  bank_commit_valid := false;
  undefine bank_commit_tile;

  order_count := 0;
  order_drained := 0;
  drainable := 0;
  drain_backlog := false;
  drain_lead := false;
  drain_wait := 0;
  hold_count := 0;
  undefine order;
  l2_pending_count := 0;
  undefine l2_pending;

  for q: tag_t do
    blocked[q] := false;
  end;
  clear_query(query_queue);
  undefine refusals;
  clear_query(bank_query);
  clear_query(sram_address);
end;

-- One clock edge. The inputs sampled at the edge are the ruleset
-- parameters. Each register is computed from the values before the edge.

ruleset row_input: 0..4; query_input: 0..3; respond: boolean; commit: boolean; ack: boolean do
  rule "clock edge"
    -- row_input 0: none; else a row to bank (row_input - 1) / 2 that ends its
    -- tile when row_input is even. query_input 0: none; 1: a load after the
    -- youngest tile; 2: a load between the two live tiles; 3: a load before
    -- every live tile, which none of them may have committed.
    (row_input = 0 | ((sending | live_count < MAX_LIVE) & (!descriptor.valid | !stage1.valid | stage1_moves())))
    & (row_input = 0 | sending | !(tag_wraps(query_queue) | tag_wraps(bank_query)))
    & (query_input = 0 | !query_queue.valid)
    & (query_input != 2 | live_count = MAX_LIVE)
    & (query_input != 3 | (live_count > 0 & forall i: 0..MAX_LIVE-1 do i < live_count -> !tile[program[i]].committed end))
    & (!respond | dtlb_outstanding)
    & (!commit | (exists i: 0..MAX_LIVE-1 do
                    i < live_count & tile[program[i]].done & !tile[program[i]].committed
                    & (forall j: 0..MAX_LIVE-1 do j < i -> tile[program[j]].committed end)
                    & !load_after(query_queue, program[i]) & !load_after(bank_query, program[i])
                  end))
    & !(commit & query_input = 3)
    & !(commit & query_input = 2 & tile[program[0]].committed)
    & (!ack | l2_pending_count > 0)
  ==>
  var
    accesses: 0..3;
    drains_at_mux: 0..BANKS;
    b: bank_id_t;
    i: index_t;
    t: tag_t;
    e: entry_t;
    moves: boolean;
    due: boolean;
    old_blocked: array [tag_t] of boolean;
    write_bank: array [bank_id_t] of boolean;
    drain_bank: array [bank_id_t] of boolean;
    v: value_t;
    old_stage2: row_reg_t;
    old_stage1_valid: boolean;
    old_broadcast: xlate_reg_t;
    old_response: xlate_reg_t;
    old_bank_query: query_reg_t;
    old_query_queue: query_reg_t;
    done_next: array [tag_t] of boolean;
    hit_index: index_t;
    hit: boolean;
    first: tag_t;
    freed: boolean;
    committed_count: position_t;
    commit_lines: part_count_t;
    ack_bank: bank_id_t;
  begin
    -- Keep the done check of the state before the edge for the planted fault
    for q: tag_t do
      old_blocked[q] := blocked_of(q);
    end;

    -- Done flags from the state before the edge
    for t2: tag_t do
      if tile[t2].live then
        done_next[t2] := tile[t2].done
                         | (tile[t2].last_sent & (PLANT_EARLY_DONE | tile[t2].written = tile[t2].sent_rows)
                            & !tile_waits(t2));
      else
        done_next[t2] := false;
      end;
    end;

    -- Drain mux and forwarding return: read registers to the L2 and the LSU
    drains_at_mux := 0;
    for b2: bank_id_t do
      if read_register[b2].kind = DRAIN_READ then
        drains_at_mux := drains_at_mux + 1;
        t := read_register[b2].tile;
        assert read_register[b2].seq = tile[t].drained "lines of a tile reach the L2 out of order";
        for j: 0..MAX_LIVE-1 do
          if j < position(t) then
            assert tile[program[j]].drained = tile[program[j]].allocated "line reaches the L2 before an older tile's lines";
          end;
        end;
        tile[t].drained := tile[t].drained + 1;
        l2_pending[l2_pending_count].line := b2;
        l2_pending[l2_pending_count].value := read_register[b2].value;
        l2_pending_count := l2_pending_count + 1;
      elsif read_register[b2].kind = QUERY_READ then
        assert read_register[b2].value = read_register[b2].expect "forwarded line is not the youngest older store";
      end;
    end;
    assert drains_at_mux <= 1 "two drains meet at the drain mux";
    for b2: bank_id_t do
      read_register[b2] := macro_out[b2];
    end;

    -- L2 acknowledgement: memory update and free request to the oldest bank
    if ack then
      b := l2_pending[0].line;
      memory[b] := l2_pending[0].value;
      for k: 0..ORDER_SLOTS-2 do
        l2_pending[k] := l2_pending[k + 1];
      end;
      undefine l2_pending[ORDER_SLOTS - 1];
      l2_pending_count := l2_pending_count - 1;
      assert order_drained > 0 "acknowledgement with no drained line";
      ack_bank := order[0];
      for k: 0..ORDER_SLOTS-2 do
        if k + 1 < order_count then
          order[k] := order[k + 1];
        else
          undefine order[k];
        end;
      end;
      undefine order[ORDER_SLOTS - 1];
      order_count := order_count - 1;
      order_drained := order_drained - 1;
    end;

    -- Forwarding compare: the CAM sees the entries as they were before
    -- this edge's updates
    old_bank_query := bank_query;
    if old_bank_query.valid then
      b := old_bank_query.bank;
      hit := false;
      for k: 0..ENTRIES-1 do
        if k < bank[b].count then
          if entry_older(bank[b].entry[slot_of(b, k)], old_bank_query.older, old_bank_query.tag) then
            hit := true;
            hit_index := slot_of(b, k);
          end;
        end;
      end;
      old_bank_query.expect := expected(b, old_bank_query.older, old_bank_query.tag);
      old_bank_query.hit := hit;
      if hit then
        old_bank_query.index := hit_index;
      else
        undefine old_bank_query.index;
        assert memory[b] = old_bank_query.expect "miss while the L2 holds an older value";
      end;
    end;

    -- Macro edge: at most one access per bank
    for b2: bank_id_t do
      accesses := 0;
      clear_read(macro_out[b2]);
      if bank_input[b2].valid then
        accesses := accesses + 1;
      end;
      if drain_request[b2] then
        accesses := accesses + 1;
        i := slot_of(b2, drained_in_bank(b2));
        assert bank[b2].entry[i].state = COMMITTED "drain of a line that is not committed";
        macro_out[b2].kind := DRAIN_READ;
        macro_out[b2].value := bank[b2].sram[i];
        macro_out[b2].tile := bank[b2].entry[i].tile;
        macro_out[b2].seq := bank[b2].entry[i].seq;
        bank[b2].entry[i].state := DRAINED;
      end;
      if sram_address.valid & sram_address.bank = b2 then
        if sram_address.hit then
          accesses := accesses + 1;
          macro_out[b2].kind := QUERY_READ;
          macro_out[b2].value := bank[b2].sram[sram_address.index];
          macro_out[b2].expect := sram_address.expect;
        end;
      end;
      assert accesses <= 1 "two SRAM accesses on one edge";
    end;

    -- Entry updates: translation, commit and the row write
    if bank_broadcast.valid then
      for b2: bank_id_t do
        for k: 0..ENTRIES-1 do
          if k < bank[b2].count then
            i := slot_of(b2, k);
            if bank[b2].entry[i].state = WAITING then
              assert bank[b2].entry[i].page = bank_broadcast.page "entry took another page's translation";
              bank[b2].entry[i].state := TRANSLATED;
            end;
          end;
        end;
      end;
    end;
    if bank_commit_valid then
      for b2: bank_id_t do
        for k: 0..ENTRIES-1 do
          if k < bank[b2].count then
            i := slot_of(b2, k);
            if bank[b2].entry[i].tile = bank_commit_tile then
              assert bank[b2].entry[i].state = TRANSLATED "commit of an untranslated line";
              bank[b2].entry[i].state := COMMITTED;
            end;
          end;
        end;
      end;
    end;
    for b2: bank_id_t do
      if bank_input[b2].valid then
        t := bank_input[b2].tile;
        v := value_of(t, bank_input[b2].row);
        if bank_input[b2].alloc then
          assert bank[b2].count < ENTRIES "write to a full bank";
          i := slot_of(b2, bank[b2].count);
          bank[b2].entry[i].tile := t;
          bank[b2].entry[i].seq := tile[t].allocated;
          bank[b2].entry[i].page := bank_input[b2].page;
          bank[b2].entry[i].state := bank_input[b2].look = LOOK_DONE ? TRANSLATED : WAITING;
          bank[b2].count := bank[b2].count + 1;
          tile[t].allocated := tile[t].allocated + 1;
          order[order_count] := b2;
          order_count := order_count + 1;
        else
          assert bank[b2].count > 0 "merge into an empty bank";
          i := slot_of(b2, bank[b2].count - 1);
          assert bank[b2].entry[i].tile = t "merge into another tile's line";
        end;
        bank[b2].sram[i] := v;
        tile[t].written := tile[t].written + 1;
      end;
    end;

    -- Free on acknowledgement. The line stays in the macros until it is
    -- written again.
    for b2: bank_id_t do
      if free_request[b2] then
        i := bank[b2].head;
        assert bank[b2].count > 0 & bank[b2].entry[i].state = DRAINED "free of a line that has not drained";
        undefine bank[b2].entry[i];
        bank[b2].head := (i + 1) % ENTRIES;
        bank[b2].count := bank[b2].count - 1;
        freed := true;
      else
        freed := false;
      end;

      -- top counts the entry FREE_DELAY edges after the bank frees it
      if FREE_DELAY = 0 then
        if freed then
          top_free[b2] := top_free[b2] + 1;
        end;
      elsif FREE_DELAY = 1 then
        if freed_pulse[b2][0] then
          top_free[b2] := top_free[b2] + 1;
        end;
        freed_pulse[b2][0] := freed;
      else
        if freed_pulse[b2][1] then
          top_free[b2] := top_free[b2] + 1;
        end;
        freed_pulse[b2][1] := freed_pulse[b2][0];
        freed_pulse[b2][0] := freed;
      end;
    end;

    for b2: bank_id_t do
      free_request[b2] := ack & ack_bank = b2;
    end;

    -- Forget the macro contents of free entries that no read has selected
    for b2: bank_id_t do
      for k: index_t do
        if (k + ENTRIES - bank[b2].head) % ENTRIES >= bank[b2].count then
          if !(old_bank_query.valid & old_bank_query.bank = b2 & old_bank_query.hit) then
            undefine bank[b2].sram[k];
          elsif old_bank_query.index != k then
            undefine bank[b2].sram[k];
          end;
        end;
      end;
    end;

    -- Commit broadcast pipeline
    bank_commit_valid := commit_valid;
    if commit_valid then
      bank_commit_tile := commit_tile;
    else
      undefine bank_commit_tile;
    end;
    if commit then
      committed_count := 0;
      for k: 0..MAX_LIVE-1 do
        if k < live_count then
          if tile[program[k]].committed then
            committed_count := committed_count + 1;
          end;
        end;
      end;
      first := program[committed_count];
      assert tile[first].done "commit of a tile that is not done";
      tile[first].committed := true;
      commit_lines := tile[first].allocated;
      commit_valid := true;
      commit_tile := first;
      for b2: bank_id_t do
        if tile[first].line_value[b2] != NO_VALUE then
          golden[b2] := tile[first].line_value[b2];
        end;
        if copy_valid[b2] then
          if copy_tile[b2] = first then
            copy_valid[b2] := false;
            undefine copy_tile[b2];
          end;
        end;
      end;
    else
      commit_valid := false;
      undefine commit_tile;
      commit_lines := 0;
    end;

    -- Scheduler for the macro edge two edges ahead: overdue query, drain
    -- that lost its last slot, write, drain, query
    due := query_due();
    moves := stage1_moves();
    if stage1.valid & held(stage1.bank) then
      assert hold_count < HOLD_LIMIT "first-stage row held too long";
      hold_count := hold_count + 1;
    else
      hold_count := 0;
    end;
    for b2: bank_id_t do
      write_bank[b2] := moves & stage1.bank = b2;
      drain_bank[b2] := false;
      drain_request[b2] := drain_head[b2];
    end;
    if drainable > 0 then
      assert order_drained < order_count "drainable line missing from the order queue";
      b := order[order_drained];
      if due & query_queue.bank = b then
        assert drain_wait < DRAIN_WAIT_LIMIT "drain lost more slots in a row than the bound";
        drain_wait := drain_wait + 1;
      elsif PLANT_DRAIN_IGNORES_WRITE | !write_bank[b] | (PLANT_BACKLOG_ROW_NOT_HELD & drain_ahead(b)) then
        drain_bank[b] := true;
        order_drained := order_drained + 1;
        drainable := drainable - 1;
        drain_wait := 0;
      else
        assert !drain_backlog "drain lost its slot to a write with a backlog";
        assert !(drain_lead & stage1_after_gap) "drain lost its slot to a row after a gap with a lead";
        assert !bank_full_any() "drain lost its slot to a write while a bank is full";
        assert drain_wait = 0 "drain lost a second slot in a row to a write";
        drain_wait := drain_wait + 1;
      end;
    end;
    for b2: bank_id_t do
      drain_head[b2] := drain_bank[b2];
    end;

    -- A commit counts as drainable from the next cycle on, so the drain's
    -- macro read falls after the bank has marked the lines committed.
    drainable := drainable + commit_lines;
    drain_backlog := drainable >= BACKLOG_LINES;
    drain_lead := drainable >= LEAD_LINES;

    -- Forwarding issue. The query yields to the first-stage row's banks
    -- whether the row moves or stalls, and each such cycle is a refusal.
    sram_address := old_bank_query;
    old_query_queue := query_queue;
    clear_query(bank_query);
    if old_query_queue.valid then
      b := old_query_queue.bank;
      if query_retry(old_query_queue.older, old_query_queue.tag) then
        clear_query(query_queue);
        undefine refusals;
      elsif due | (!write_bank[b] & !drain_bank[b] & !(stage1.valid & stage1.bank = b)) then
        assert !write_bank[b] & !drain_bank[b] "overdue query shares its slot";
        bank_query := old_query_queue;
        clear_query(query_queue);
        undefine refusals;
      else
        assert refusals < OVERDUE_REFUSALS "query refused more times in a row than the bound";
        refusals := refusals + 1;
      end;
    end;

    -- Rotator and bank input registers
    old_stage2 := stage2;
    old_stage1_valid := stage1.valid;
    old_broadcast := broadcast;
    for b2: bank_id_t do
      clear_row(bank_input[b2]);
    end;
    if old_stage2.valid then
      capture(old_stage2, old_broadcast);
      bank_input[old_stage2.bank] := old_stage2;
    end;
    clear_row(stage2);
    if moves then
      stage2 := stage1;
      look_up(stage2, slot_state, slot_state = SLOT_FREE ? 0 : slot_page);
      if !PLANT_STAGE_ONE_MISSES_BROADCAST then
        capture(stage2, old_broadcast);
      end;
      stage2.alloc := !(copy_valid[stage2.bank] & copy_tile[stage2.bank] = stage2.tile);
      if stage2.look = LOOK_NONE then
        assert slot_state != SLOT_PENDING & !dtlb_outstanding "slot taken while pending";
        slot_state := SLOT_PENDING;
        slot_page := stage2.page;
        dtlb_outstanding := true;
        stage2.look := LOOK_WAIT;
      end;
      if stage2.alloc then
        top_free[stage2.bank] := top_free[stage2.bank] - 1;
        copy_valid[stage2.bank] := true;
        copy_tile[stage2.bank] := stage2.tile;
      end;
      clear_row(stage1);
      stage1_after_gap := false;
    end;

    -- Descriptor register into stage 1, marked when the stage was empty
    if descriptor.valid & !stage1.valid then
      stage1 := descriptor;
      stage1_after_gap := !old_stage1_valid;
      clear_row(descriptor);
    end;

    -- Translation broadcast pipeline
    old_response := response;
    bank_broadcast := old_broadcast;
    broadcast := old_response;
    if old_response.valid & !PLANT_SLOT_TABLE_AT_RESPONSE then
      assert slot_state = SLOT_PENDING & slot_page = old_response.page "response for a slot with no request";
      slot_state := SLOT_TRANSLATED;
    end;
    if respond then
      dtlb_outstanding := false;
      response.valid := true;
      response.page := slot_page;
      if PLANT_SLOT_TABLE_AT_RESPONSE then
        slot_state := SLOT_TRANSLATED;
      end;
    else
      undefine response;
      response.valid := false;
    end;

    -- Queue head into the descriptor register
    if row_input != 0 & !descriptor.valid then
      if !sending then
        t := next_tag;
        assert !tile[t].live "tag reused while live";
        assert !tile_has_entries(t) "reused tag still has entries";
        undefine tile[t];
        tile[t].live := true;
        tile[t].last_sent := false;
        tile[t].sent_rows := 0;
        tile[t].written := 0;
        tile[t].allocated := 0;
        tile[t].drained := 0;
        tile[t].done := false;
        tile[t].committed := false;
        for b2: bank_id_t do
          tile[t].line_value[b2] := NO_VALUE;
        end;
        program[live_count] := t;
        live_count := live_count + 1;
        next_tag := (t + 1) % TAGS;
        sending := true;
      end;
      t := program[live_count - 1];
      descriptor.valid := true;
      descriptor.tile := t;
      descriptor.row := tile[t].sent_rows;
      descriptor.bank := (row_input - 1) / 2;
      descriptor.page := (row_input - 1) / 2;
      tile[t].line_value[descriptor.bank] := value_of(t, tile[t].sent_rows);
      tile[t].sent_rows := tile[t].sent_rows + 1;
      if row_input % 2 = 0 | tile[t].sent_rows = ROWS then
        tile[t].last_sent := true;
        sending := false;
      end;
    end;

    -- New query to bank 0
    if query_input != 0 then
      query_queue.valid := true;
      query_queue.bank := 0;
      query_queue.older := query_input != 3 & live_count > 0;
      if query_input = 2 then
        query_queue.tag := program[live_count - 2];
      elsif query_queue.older then
        query_queue.tag := program[live_count - 1];
      else
        query_queue.tag := 0;
      end;
      undefine query_queue.hit;
      undefine query_queue.index;
      undefine query_queue.expect;
      refusals := 0;
    end;

    for b2: bank_id_t do
      settle(b2);
    end;

    -- Done flags and drained reports
    for t2: tag_t do
      if tile[t2].live then
        tile[t2].done := done_next[t2];
      end;
    end;
    if live_count > 0 then
      t := program[0];
      if tile[t].committed & !tile_has_entries(t) & tile[t].drained = tile[t].allocated & !commit_valid & !bank_commit_valid then
        for k: 0..MAX_LIVE-2 do
          if k + 1 < live_count then
            program[k] := program[k + 1];
          else
            undefine program[k];
          end;
        end;
        undefine program[MAX_LIVE - 1];
        live_count := live_count - 1;
        undefine tile[t];
        tile[t].live := false;
      end;
    end;

    -- Done check register from the next tile state
    for q: tag_t do
      if PLANT_DONE_CHECK_FROM_OLD_STATE then
        blocked[q] := old_blocked[q];
      else
        blocked[q] := blocked_of(q);
      end;
    end;
  end;
end;

function request_live(page: bank_id_t): boolean;
begin
  return (slot_state = SLOT_PENDING & slot_page = page)
         | (response.valid & response.page = page)
         | (broadcast.valid & broadcast.page = page);
end;

function row_waits_for_nothing(r: row_reg_t): boolean;
begin
  if r.valid then
    if r.look = LOOK_WAIT then
      return !request_live(r.page);
    end;
  end;
  return false;
end;

-- Rows in the descriptor register and stage 1 have not looked up a slot yet
invariant "a waiting row or entry has its request outstanding"
  !row_waits_for_nothing(stage2)
  & (forall b: bank_id_t do !row_waits_for_nothing(bank_input[b]) end)
  & (forall b: bank_id_t do
       forall k: 0..ENTRIES-1 do
         (k < bank[b].count & bank[b].entry[slot_of(b, k)].state = WAITING)
         -> (request_live(bank[b].entry[slot_of(b, k)].page)
             | (bank_broadcast.valid & bank_broadcast.page = bank[b].entry[slot_of(b, k)].page))
       end
     end);

-- A held row and a row that would merge into a full bank both move in the end
liveness "the first-stage row moves"
  !CHECK_LIVENESS | !stage1.valid;
