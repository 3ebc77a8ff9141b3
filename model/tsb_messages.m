-- Tile store engine messages

const
  TAGS: 3;
  MAX_LIVE: 2;
  AGE_WINDOW: 2;
  LINES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  QUEUE_ROWS: 1;
  L2_CREDITS: 1;
  ROWS: 2;
  PARTS: 4;
  ORDER_SLOTS: 4;
  NO_VALUE: 0;
  MISS: 9;

  -- Planted faults, set by run_models.sh --planted
  PLANT_FLUSH_CANCELS_ALL: false;
  PLANT_COPY_KEPT_AT_COMMIT: false;
  PLANT_DRAINED_STOPS_MATCHING: false;

type
  tag_t: 0..TAGS-1;
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  slot_search_t: 0..SLOTS;
  row_t: 0..ROWS-1;
  rows_t: 1..ROWS;
  row_count_t: 0..ROWS;
  seq_t: 0..PARTS-1;
  part_count_t: 0..PARTS;
  position_t: 0..MAX_LIVE;
  value_t: 0..TAGS*ROWS;
  response_t: 0..MISS;

  -- A row covers line A (bank 0, page 0), line B (bank 1, page 1) or
  -- wraps from A into B.
  shape_t: enum { LINE_A, LINE_A_THEN_B };

  core_state_t: enum { ISSUED, DONE_CLEAN, DONE_FAULTED, RETIRED };

  tile_t: record
    live: boolean;
    rows: rows_t;
    shape: array [row_t] of shape_t;
    core: core_state_t;
    written: row_count_t;
    allocated: part_count_t;
    sent: part_count_t;
    done: boolean;
    committed: boolean;
  end;

  entry_state_t: enum { WAITING, TRANSLATED, FAULTED, COMMITTED, DRAINED };

  entry_t: record
    tile: tag_t;
    seq: seq_t;
    value: value_t;
    state: entry_state_t;
    slot: slot_t;
  end;

  bank_t: record
    count: 0..ENTRIES;
    entry: array [0..ENTRIES-1] of entry_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_PENDING, SLOT_TRANSLATED, SLOT_STALE, SLOT_CANCELLED };

  slot_rec_t: record
    state: slot_state_t;
    page: line_t;
    requester: tag_t;
    fault: boolean;
  end;

  row_rec_t: record
    tile: tag_t;
    row: row_t;
  end;

  write_t: record
    line: line_t;
    value: value_t;
  end;

var
  -- core and LSU
  tile: array [tag_t] of tile_t;
  program: array [0..MAX_LIVE-1] of tag_t;
  live_count: position_t;
  next_tag: tag_t;
  flush_pending: boolean;
  flush_position: 0..MAX_LIVE-1;

  -- matrix unit
  mx_ready: boolean;
  mx_credits: 0..QUEUE_ROWS;
  mx_tile: position_t;
  mx_row: row_t;

  -- engine row path
  initial_credits: 0..QUEUE_ROWS;
  queue_count: 0..QUEUE_ROWS;
  queue: array [0..QUEUE_ROWS-1] of row_rec_t;
  slot: array [slot_t] of slot_rec_t;
  copy_valid: array [line_t] of boolean;
  copy_tile: array [line_t] of tag_t;
  flushing: boolean;
  flush_tag: tag_t;
  commit_count: position_t;
  commit_order: array [0..MAX_LIVE-1] of tag_t;

  -- engine banks and order queue
  bank: array [line_t] of bank_t;
  order_count: 0..ORDER_SLOTS;
  order_drained: 0..ORDER_SLOTS;
  order: array [0..ORDER_SLOTS-1] of line_t;
  credits: 0..L2_CREDITS;

  -- DTLB
  dtlb_outstanding: array [slot_t] of boolean;

  -- L2
  l2_grants: 0..L2_CREDITS;
  l2_pending_count: 0..ORDER_SLOTS;
  l2_pending: array [0..ORDER_SLOTS-1] of write_t;
  memory: array [line_t] of value_t;

  -- reference memory after every committed tile
  golden: array [line_t] of value_t;

-- Shapes and values

function covers(shape: shape_t; line: line_t): boolean;
begin
  return shape = LINE_A_THEN_B | line = 0;
end;

function part_count(shape: shape_t): part_count_t;
begin
  return shape = LINE_A_THEN_B ? 2 : 1;
end;

function part_line(shape: shape_t; part: 0..1): line_t;
begin
  return part;
end;

function value_of(t: tag_t; r: row_t): value_t;
begin
  return 1 + t * ROWS + r;
end;

-- Value a tile leaves in a line, NO_VALUE if it never writes it
function tile_value(t: tag_t; line: line_t): value_t;
var
  v: value_t;
begin
  v := NO_VALUE;
  for r: row_t do
    if r < tile[t].rows then
      if covers(tile[t].shape[r], line) then
        v := value_of(t, r);
      end;
    end;
  end;
  return v;
end;

-- Age rule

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

function retired_count(): position_t;
var
  n: position_t;
begin
  n := 0;
  for i: 0..MAX_LIVE-1 do
    if i < live_count then
      if tile[program[i]].core = RETIRED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Engine view of a flush in progress
function flushed(t: tag_t): boolean;
begin
  return flushing & tile[t].live & !tile[t].committed & at_or_before(flush_tag, t);
end;

-- Entries

function tile_has_state(t: tag_t; state: entry_state_t): boolean;
begin
  for b: line_t do
    for i: 0..ENTRIES-1 do
      if i < bank[b].count then
        if bank[b].entry[i].tile = t & bank[b].entry[i].state = state then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function tile_has_entries(t: tag_t): boolean;
begin
  for b: line_t do
    for i: 0..ENTRIES-1 do
      if i < bank[b].count then
        if bank[b].entry[i].tile = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function slot_has_waiters(s: slot_t): boolean;
begin
  for b: line_t do
    for i: 0..ENTRIES-1 do
      if i < bank[b].count then
        if bank[b].entry[i].state = WAITING & bank[b].entry[i].slot = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function drained_in_bank(b: line_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for i: 0..ENTRIES-1 do
    if i < bank[b].count then
      if bank[b].entry[i].state = DRAINED then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure free_entry(b: line_t; i: 0..ENTRIES-1);
begin
  undefine bank[b].entry[i];
end;

-- Page slots

function find_slot(page: line_t): slot_search_t;
begin
  for s: slot_t do
    if (slot[s].state = SLOT_PENDING | slot[s].state = SLOT_TRANSLATED) & slot[s].page = page then
      return s;
    end;
  end;
  return SLOTS;
end;

-- Take a free slot, else a translated one that neither part of the row
-- found.
function victim_slot(keep0: slot_search_t; keep1: slot_search_t): slot_search_t;
begin
  for s: slot_t do
    if slot[s].state = SLOT_FREE then
      return s;
    end;
  end;
  for s: slot_t do
    if slot[s].state = SLOT_TRANSLATED & s != keep0 & s != keep1 then
      return s;
    end;
  end;
  return SLOTS;
end;

function free_slot_count(keep0: slot_search_t; keep1: slot_search_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state = SLOT_FREE | (slot[s].state = SLOT_TRANSLATED & s != keep0 & s != keep1) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Row admission

function merges(t: tag_t; line: line_t): boolean;
begin
  return copy_valid[line] & copy_tile[line] = t;
end;

function row_fits(t: tag_t; r: row_t): boolean;
var
  shape: shape_t;
  parts: part_count_t;
  found0: slot_search_t;
  found1: slot_search_t;
  needed: 0..2;
  line: line_t;
begin
  if flushing | !tile[t].live then
    return false;
  end;
  if r >= tile[t].rows then
    return true;
  end;
  shape := tile[t].shape[r];
  parts := part_count(shape);
  if order_count + 2 > ORDER_SLOTS then
    return false;
  end;
  needed := 0;
  found0 := find_slot(part_line(shape, 0));
  found1 := SLOTS;
  if found0 = SLOTS then
    needed := needed + 1;
  end;
  if parts = 2 then
    found1 := find_slot(part_line(shape, 1));
    if found1 = SLOTS then
      needed := needed + 1;
    end;
  end;
  if free_slot_count(found0, found1) < needed then
    return false;
  end;
  for p: 0..1 do
    if p < parts then
      line := part_line(shape, p);
      if !merges(t, line) & bank[line].count = ENTRIES then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure push_order(line: line_t);
begin
  assert order_count < ORDER_SLOTS "order queue overflow";
  order[order_count] := line;
  order_count := order_count + 1;
end;

procedure return_row_credit();
begin
  assert mx_credits + queue_count + initial_credits < QUEUE_ROWS + 1 "matrix credit returned twice";
  mx_credits := mx_credits + 1;
end;

procedure pop_queue();
var
  i: 0..QUEUE_ROWS;
begin
  i := 1;
  while i < QUEUE_ROWS do
    queue[i - 1] := queue[i];
    i := i + 1;
  end;
  undefine queue[QUEUE_ROWS - 1];
  queue_count := queue_count - 1;
end;

-- Write one part of a row, with the slot that the lookup chose
procedure write_part(t: tag_t; r: row_t; line: line_t; s: slot_t; new_request: boolean);
var
  state: entry_state_t;
  n: 0..ENTRIES;
begin
  if new_request then
    assert !dtlb_outstanding[s] "request for a slot that is still outstanding";
    assert !slot_has_waiters(s) "replaced slot still has waiting entries";
    slot[s].state := SLOT_PENDING;
    slot[s].page := line;
    slot[s].requester := t;
    undefine slot[s].fault;
    dtlb_outstanding[s] := true;
  end;
  if slot[s].state = SLOT_TRANSLATED then
    state := slot[s].fault ? FAULTED : TRANSLATED;
  else
    state := WAITING;
  end;

  n := bank[line].count;
  if merges(t, line) then
    assert n > 0 "merge into an empty bank";
    assert bank[line].entry[n - 1].tile = t "merge into another tile's line";
    assert bank[line].entry[n - 1].state = WAITING | bank[line].entry[n - 1].state = TRANSLATED | bank[line].entry[n - 1].state = FAULTED "merge into a committed or drained line";
    bank[line].entry[n - 1].value := value_of(t, r);
  else
    assert n < ENTRIES "bank overflow";
    bank[line].entry[n].tile := t;
    bank[line].entry[n].seq := tile[t].allocated;
    bank[line].entry[n].value := value_of(t, r);
    bank[line].entry[n].state := state;
    if state = WAITING then
      bank[line].entry[n].slot := s;
    else
      undefine bank[line].entry[n].slot;
    end;
    bank[line].count := n + 1;
    tile[t].allocated := tile[t].allocated + 1;
    push_order(line);
    copy_valid[line] := true;
    copy_tile[line] := t;
  end;
end;

procedure broadcast(s: slot_t; fault: boolean);
begin
  for b: line_t do
    for i: 0..ENTRIES-1 do
      if i < bank[b].count then
        if bank[b].entry[i].state = WAITING & bank[b].entry[i].slot = s then
          bank[b].entry[i].state := fault ? FAULTED : TRANSLATED;
          undefine bank[b].entry[i].slot;
        end;
      end;
    end;
  end;
end;

-- Forget the history of a line that the L2 holds with its committed
-- value. The value only has to differ from every value still in flight,
-- so this keeps old tags out of the state.
procedure settle(line: line_t);
begin
  if memory[line] = golden[line] then
    memory[line] := NO_VALUE;
    golden[line] := NO_VALUE;
  end;
end;

-- Expected forwarding result of a load after the first p live tiles
function expected(p: position_t; line: line_t): value_t;
var
  v: value_t;
  w: value_t;
begin
  v := golden[line];
  for i: 0..MAX_LIVE-1 do
    if i < p then
      if tile[program[i]].core != RETIRED then
        w := tile_value(program[i], line);
        if w != NO_VALUE then
          v := w;
        end;
      end;
    end;
  end;
  return v;
end;

-- Engine forwarding answer, retry aside
function entry_older(e: entry_t; older: boolean; q: tag_t): boolean;
begin
  if e.state = COMMITTED then
    return true;
  end;
  if e.state = DRAINED then
    return !PLANT_DRAINED_STOPS_MATCHING;
  end;
  if e.state = TRANSLATED then
    return older & at_or_before(e.tile, q);
  end;
  return false;
end;

function query_retry(older: boolean; q: tag_t): boolean;
begin
  if flushing then
    return true;
  end;
  for t: tag_t do
    if tile[t].live & !tile[t].committed & older then
      if at_or_before(t, q) & !tile[t].done then
        return true;
      end;
    end;
  end;
  return false;
end;

function query_data(line: line_t; older: boolean; q: tag_t): response_t;
var
  v: response_t;
begin
  v := MISS;
  for i: 0..ENTRIES-1 do
    if i < bank[line].count then
      if entry_older(bank[line].entry[i], older, q) then
        v := bank[line].entry[i].value;
      end;
    end;
  end;
  return v;
end;

function snoop_hit(line: line_t): boolean;
begin
  for i: 0..ENTRIES-1 do
    if i < bank[line].count then
      if bank[line].entry[i].state = TRANSLATED | bank[line].entry[i].state = COMMITTED | (bank[line].entry[i].state = DRAINED & !PLANT_DRAINED_STOPS_MATCHING) then
        return true;
      end;
    end;
  end;
  return false;
end;

function line_in_l2_flight(line: line_t): boolean;
begin
  for i: 0..ORDER_SLOTS-1 do
    if i < l2_pending_count then
      if l2_pending[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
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
  flush_pending := false;
  undefine flush_position;

  mx_ready := false;
  mx_credits := 0;
  mx_tile := 0;
  mx_row := 0;

  initial_credits := QUEUE_ROWS;
  queue_count := 0;
  undefine queue;
  undefine slot;
  for s: slot_t do
    slot[s].state := SLOT_FREE;
    dtlb_outstanding[s] := false;
  end;
  for b: line_t do
    copy_valid[b] := false;
    bank[b].count := 0;
    memory[b] := NO_VALUE;
    golden[b] := NO_VALUE;
  end;
  undefine copy_tile;
  undefine bank[0].entry;
  undefine bank[1].entry;
  flushing := false;
  undefine flush_tag;
  commit_count := 0;
  undefine commit_order;

  order_count := 0;
  order_drained := 0;
  undefine order;
  credits := 0;

  l2_grants := L2_CREDITS;
  l2_pending_count := 0;
  undefine l2_pending;
end;

-- Core and LSU

ruleset rows: rows_t; shape0: shape_t; shape1: shape_t do
  rule "issue tile"
    live_count < MAX_LIVE & !flush_pending & (rows = 2 | shape1 = LINE_A)
  ==>
  var
    t: tag_t;
  begin
    t := next_tag;
    assert !tile[t].live "descriptor for a live tag";
    assert !tile_has_entries(t) "reused tag still has entries";
    for i: 0..QUEUE_ROWS-1 do
      if i < queue_count then
        assert queue[i].tile != t "reused tag still has queued rows";
      end;
    end;
    for s: slot_t do
      if slot[s].state = SLOT_PENDING | slot[s].state = SLOT_STALE then
        assert slot[s].requester != t "reused tag still owns a slot";
      end;
    end;

    tile[t].live := true;
    tile[t].rows := rows;
    tile[t].shape[0] := shape0;
    if rows = 2 then
      tile[t].shape[1] := shape1;
    else
      undefine tile[t].shape[1];
    end;
    tile[t].core := ISSUED;
    tile[t].written := 0;
    tile[t].allocated := 0;
    tile[t].sent := 0;
    tile[t].done := false;
    tile[t].committed := false;
    program[live_count] := t;
    live_count := live_count + 1;
    next_tag := (t + 1) % TAGS;
  end;
end;

rule "commit oldest done tile"
  retired_count() < live_count
  & tile[program[retired_count()]].core = DONE_CLEAN
  & !(flush_pending & retired_count() >= flush_position)
==>
var
  t: tag_t;
  v: value_t;
begin
  t := program[retired_count()];
  tile[t].core := RETIRED;

  -- engine side
  assert tile[t].live & tile[t].done & !tile[t].committed "commit of a tile that is not done";
  assert !tile_has_state(t, WAITING) & !tile_has_state(t, FAULTED) "commit of an untranslated tile";
  tile[t].committed := true;
  for b: line_t do
    for i: 0..ENTRIES-1 do
      if i < bank[b].count then
        if bank[b].entry[i].tile = t then
          bank[b].entry[i].state := COMMITTED;
        end;
      end;
    end;
    if !PLANT_COPY_KEPT_AT_COMMIT & copy_valid[b] then
      if copy_tile[b] = t then
        copy_valid[b] := false;
        undefine copy_tile[b];
      end;
    end;
    v := tile_value(t, b);
    if v != NO_VALUE then
      golden[b] := v;
      settle(b);
    end;
  end;
  commit_order[commit_count] := t;
  commit_count := commit_count + 1;
end;

ruleset p: 0..MAX_LIVE-1 do
  rule "flush"
    !flush_pending & p < live_count & tile[program[p]].core != RETIRED
  ==>
  begin
    flush_pending := true;
    flush_position := p;
    if mx_tile >= p then
      mx_tile := p;
      mx_row := 0;
    end;

    assert !flushing "flush while another is in progress";
    flushing := true;
    flush_tag := program[p];
  end;
end;

-- Matrix unit

rule "matrix unit leaves reset"
  !mx_ready
==>
begin
  mx_ready := true;
end;

rule "send row"
  mx_credits > 0 & mx_tile < live_count & !(flush_pending & mx_tile >= flush_position)
==>
var
  t: tag_t;
begin
  t := program[mx_tile];
  assert queue_count < QUEUE_ROWS "row without a credit";
  queue[queue_count].tile := t;
  queue[queue_count].row := mx_row;
  queue_count := queue_count + 1;
  mx_credits := mx_credits - 1;
  if mx_row + 1 < tile[t].rows then
    mx_row := mx_row + 1;
  else
    mx_tile := mx_tile + 1;
    mx_row := 0;
  end;
end;

-- Engine row path

rule "return initial credit"
  initial_credits > 0 & mx_ready
==>
begin
  initial_credits := initial_credits - 1;
  mx_credits := mx_credits + 1;
end;

rule "take row"
  queue_count > 0 & row_fits(queue[0].tile, queue[0].row)
==>
var
  t: tag_t;
  r: row_t;
  shape: shape_t;
  found0: slot_search_t;
  found1: slot_search_t;
  pick: slot_search_t;
  line: line_t;
begin
  t := queue[0].tile;
  r := queue[0].row;
  assert r < tile[t].rows "row index beyond the tile";
  shape := tile[t].shape[r];

  -- look up both pages before either part moves
  found0 := find_slot(part_line(shape, 0));
  found1 := SLOTS;
  if part_count(shape) = 2 then
    found1 := find_slot(part_line(shape, 1));
  end;

  line := part_line(shape, 0);
  if found0 != SLOTS then
    write_part(t, r, line, found0, false);
  else
    pick := victim_slot(found0, found1);
    assert pick != SLOTS "no slot for an admitted row";
    write_part(t, r, line, pick, true);
    found0 := pick;
  end;
  if part_count(shape) = 2 then
    line := part_line(shape, 1);
    if found1 != SLOTS then
      write_part(t, r, line, found1, false);
    else
      pick := victim_slot(found0, found1);
      assert pick != SLOTS "no slot for the second part";
      write_part(t, r, line, pick, true);
    end;
  end;

  tile[t].written := tile[t].written + 1;
  pop_queue();
  return_row_credit();
end;

ruleset t: tag_t do
  rule "report done"
    tile[t].live & !tile[t].done & tile[t].written = tile[t].rows
    & !tile_has_state(t, WAITING) & !flushed(t)
  ==>
  var
    fault: boolean;
  begin
    tile[t].done := true;
    fault := tile_has_state(t, FAULTED);

    -- LSU side
    assert tile[t].core = ISSUED "done reported twice";
    tile[t].core := fault ? DONE_FAULTED : DONE_CLEAN;
  end;
end;

rule "finish flush"
  flushing
==>
var
  f: tag_t;
  removed: 0..ORDER_SLOTS;
  bank_removed: array [line_t] of 0..ENTRIES;
  tail_count: array [line_t] of 0..ENTRIES;
  seen: boolean;
  n: 0..QUEUE_ROWS;
begin
  f := flush_tag;

  -- compare the age rule with program order
  for t: tag_t do
    if tile[t].live then
      assert flushed(t) = (position(t) >= flush_position) "age rule disagrees with program order";
    end;
  end;

  -- drop queued rows
  seen := false;
  n := 0;
  for i: 0..QUEUE_ROWS-1 do
    if i < queue_count then
      if flushed(queue[i].tile) then
        seen := true;
      else
        assert !seen "flushed rows are not a suffix of the queue";
        n := n + 1;
      end;
    end;
  end;
  while queue_count > n do
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
    return_row_credit();
  end;

  -- roll back the banks
  removed := 0;
  for b: line_t do
    seen := false;
    bank_removed[b] := 0;
    for i: 0..ENTRIES-1 do
      if i < bank[b].count then
        if flushed(bank[b].entry[i].tile) then
          seen := true;
          assert bank[b].entry[i].state != COMMITTED & bank[b].entry[i].state != DRAINED "flush reached a committed line";
          bank_removed[b] := bank_removed[b] + 1;
        else
          assert !seen "flushed entries are not a suffix of the bank";
        end;
      end;
    end;
    bank[b].count := bank[b].count - bank_removed[b];
    for i: 0..ENTRIES-1 do
      if i >= bank[b].count then
        free_entry(b, i);
      end;
    end;
    removed := removed + bank_removed[b];
  end;

  -- roll back the order queue tail
  assert order_count - removed >= order_drained "flush removes drained lines";
  for b: line_t do
    tail_count[b] := 0;
  end;
  for i: 0..ORDER_SLOTS-1 do
    if i >= order_count - removed & i < order_count then
      tail_count[order[i]] := tail_count[order[i]] + 1;
      undefine order[i];
    end;
  end;
  for b: line_t do
    assert tail_count[b] = bank_removed[b] "order queue tail disagrees with the banks";
  end;
  order_count := order_count - removed;

  -- cancel the slots that flushed tiles requested
  for s: slot_t do
    if slot[s].state = SLOT_PENDING | slot[s].state = SLOT_STALE then
      if PLANT_FLUSH_CANCELS_ALL | flushed(slot[s].requester) then
        slot[s].state := SLOT_CANCELLED;
      end;
    end;
  end;

  for b: line_t do
    copy_valid[b] := false;
    undefine copy_tile[b];
  end;

  for t: tag_t do
    if flushed(t) then
      undefine tile[t];
      tile[t].live := false;
    end;
  end;
  flushing := false;
  undefine flush_tag;

  -- acknowledge to the LSU
  assert flush_pending "flush acknowledgement without a flush";
  for i: 0..MAX_LIVE-1 do
    if i >= flush_position then
      undefine program[i];
    end;
  end;
  live_count := flush_position;
  assert mx_tile <= live_count "matrix unit still points past the flush";
  next_tag := f;
  flush_pending := false;
  undefine flush_position;
end;

rule "invalidate translations"
  exists s: slot_t do slot[s].state = SLOT_TRANSLATED | slot[s].state = SLOT_PENDING end
  | copy_valid[0] | copy_valid[1]
==>
begin
  for s: slot_t do
    if slot[s].state = SLOT_TRANSLATED then
      assert !slot_has_waiters(s) "translated slot with waiting entries";
      slot[s].state := SLOT_FREE;
      undefine slot[s].page;
      undefine slot[s].requester;
      undefine slot[s].fault;
    elsif slot[s].state = SLOT_PENDING then
      slot[s].state := SLOT_STALE;
    end;
  end;
  for b: line_t do
    copy_valid[b] := false;
    undefine copy_tile[b];
  end;
end;

-- DTLB

ruleset s: slot_t; fault: boolean do
  rule "DTLB response"
    dtlb_outstanding[s]
  ==>
  begin
    dtlb_outstanding[s] := false;
    switch slot[s].state
    case SLOT_PENDING:
      slot[s].state := SLOT_TRANSLATED;
      slot[s].fault := fault;
      undefine slot[s].requester;
      broadcast(s, fault);
    case SLOT_STALE:
      broadcast(s, fault);
      slot[s].state := SLOT_FREE;
      undefine slot[s].page;
      undefine slot[s].requester;
    case SLOT_CANCELLED:
      assert !slot_has_waiters(s) "cancelled slot dropped a surviving tile's translation";
      slot[s].state := SLOT_FREE;
      undefine slot[s].page;
      undefine slot[s].requester;
    else
      error "DTLB response for a slot with no request";
    end;
  end;
end;

-- Drain and acknowledgement

rule "drain line"
  order_drained < order_count & credits > 0
  & bank[order[order_drained]].entry[drained_in_bank(order[order_drained])].state = COMMITTED
==>
var
  b: line_t;
  i: 0..ENTRIES-1;
  t: tag_t;
begin
  b := order[order_drained];
  i := drained_in_bank(b);
  t := bank[b].entry[i].tile;

  -- program order to the L2
  assert bank[b].entry[i].seq = tile[t].sent "lines of a tile leave out of order";
  for j: 0..MAX_LIVE-1 do
    if j < position(t) then
      assert tile[program[j]].sent = tile[program[j]].allocated "line leaves before an older tile's lines";
    end;
  end;

  bank[b].entry[i].state := DRAINED;
  tile[t].sent := tile[t].sent + 1;
  order_drained := order_drained + 1;
  credits := credits - 1;
  assert l2_pending_count < ORDER_SLOTS "L2 write without a credit";
  l2_pending[l2_pending_count].line := b;
  l2_pending[l2_pending_count].value := bank[b].entry[i].value;
  l2_pending_count := l2_pending_count + 1;
  l2_grants := l2_grants + 1;
end;

rule "L2 grants credit"
  l2_grants > 0
==>
begin
  l2_grants := l2_grants - 1;
  assert credits < L2_CREDITS "L2 credit beyond the limit";
  credits := credits + 1;
end;

rule "L2 acknowledges oldest write"
  l2_pending_count > 0
==>
var
  w: write_t;
  b: line_t;
begin
  w := l2_pending[0];
  for i: 0..ORDER_SLOTS-2 do
    l2_pending[i] := l2_pending[i + 1];
  end;
  undefine l2_pending[ORDER_SLOTS - 1];
  l2_pending_count := l2_pending_count - 1;
  memory[w.line] := w.value;
  settle(w.line);

  -- engine frees the entry at the acknowledgement pointer
  assert order_drained > 0 "acknowledgement with no drained line";
  b := order[0];
  assert b = w.line "acknowledgement for another bank";
  assert bank[b].entry[0].state = DRAINED & bank[b].entry[0].value = w.value "acknowledgement for another line";
  for i: 0..ENTRIES-2 do
    bank[b].entry[i] := bank[b].entry[i + 1];
  end;
  free_entry(b, ENTRIES - 1);
  bank[b].count := bank[b].count - 1;
  for i: 0..ORDER_SLOTS-2 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    else
      undefine order[i];
    end;
  end;
  undefine order[ORDER_SLOTS - 1];
  order_count := order_count - 1;
  order_drained := order_drained - 1;
end;

rule "report drained"
  commit_count > 0 & !tile_has_entries(commit_order[0])
==>
var
  t: tag_t;
begin
  t := commit_order[0];
  for i: 0..MAX_LIVE-2 do
    if i + 1 < commit_count then
      commit_order[i] := commit_order[i + 1];
    else
      undefine commit_order[i];
    end;
  end;
  undefine commit_order[MAX_LIVE - 1];
  commit_count := commit_count - 1;

  -- LSU side
  assert live_count > 0 & program[0] = t "drained report out of program order";
  assert tile[t].core = RETIRED "drained report for an uncommitted tile";
  assert tile[t].sent = tile[t].allocated "drained report before every line was written";
  for i: 0..MAX_LIVE-2 do
    if i + 1 < live_count then
      program[i] := program[i + 1];
    else
      undefine program[i];
    end;
  end;
  undefine program[MAX_LIVE - 1];
  live_count := live_count - 1;
  assert mx_tile > 0 "drained tile still has rows to send";
  mx_tile := mx_tile - 1;
  if flush_pending then
    flush_position := flush_position - 1;
  end;
  undefine tile[t];
  tile[t].live := false;
end;

-- Loads and snoops: check every possible query against the reference

ruleset p: position_t; line: line_t do
  rule "forwarding query"
    p >= retired_count() & p <= live_count
  ==>
  var
    older: boolean;
    q: tag_t;
    skip: boolean;
    answer: response_t;
  begin
    older := p > 0;
    if older then
      q := program[p - 1];
    else
      q := 0;
    end;

    -- a load after a faulted tile is flushed with it
    skip := false;
    for i: 0..MAX_LIVE-1 do
      if i < p then
        if tile_has_state(program[i], FAULTED) then
          skip := true;
        end;
      end;
    end;

    if !skip & !query_retry(older, q) then
      answer := query_data(line, older, q);
      if answer = MISS then
        assert memory[line] = expected(p, line) "miss while the L2 holds an older value";
      else
        assert answer = expected(p, line) "forwarded value is not the youngest older store";
      end;
    end;
  end;
end;

ruleset line: line_t do
  rule "snoop"
    line_in_l2_flight(line)
  ==>
  begin
    assert snoop_hit(line) "snoop misses a line on its way to the L2";
  end;
end;

-- Invariants

invariant "matrix credits are conserved"
  mx_credits + queue_count + initial_credits = QUEUE_ROWS;

invariant "L2 credits are conserved"
  credits + l2_grants = L2_CREDITS;

invariant "order queue matches the banks"
  order_count = bank[0].count + bank[1].count
  & order_drained = drained_in_bank(0) + drained_in_bank(1)
  & l2_pending_count = order_drained;

invariant "every entry belongs to a live tile"
  forall b: line_t do
    forall i: 0..ENTRIES-1 do
      i < bank[b].count -> tile[bank[b].entry[i].tile].live
    end
  end;

invariant "the L2 holds the committed value of every settled line"
  forall b: line_t do
    (!line_in_l2_flight(b)
     & !(exists i: 0..ENTRIES-1 do i < bank[b].count & bank[b].entry[i].state = COMMITTED end))
    -> memory[b] = golden[b]
  end;

liveness "every committed tile drains"
  !(exists i: 0..MAX_LIVE-1 do i < live_count & tile[program[i]].core = RETIRED end);

liveness "every flush is acknowledged"
  !flush_pending;

liveness "every waiting entry is translated"
  !(exists b: line_t do exists i: 0..ENTRIES-1 do i < bank[b].count & bank[b].entry[i].state = WAITING end end);
