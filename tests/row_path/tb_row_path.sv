// Row path unit test
module tb_row_path;
  import tsb_pkg::*;

  localparam int TLB_LATENCY = 6;
  localparam int BANK_FLUSH_CYCLES = 3;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic rst_n;
  logic scan_en;
  int edge_count;
  int errors;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Ports
  logic mx_row_valid;
  logic [TILE_BITS-1:0] mx_row_tag;
  logic [3:0] mx_row_index;
  logic [LINE_BITS-1:0] mx_row_data;
  logic mx_credit;
  logic mx_ready;
  logic lsu_desc_valid;
  logic [TILE_BITS-1:0] lsu_desc_tag;
  logic [VA_BITS-1:0] lsu_desc_base;
  logic [31:0] lsu_desc_stride;
  logic [3:0] lsu_desc_rows;
  logic [3:0] lsu_desc_words;
  logic lsu_commit_valid;
  logic [TILE_BITS-1:0] lsu_commit_tag;
  logic lsu_flush_valid;
  logic [TILE_BITS-1:0] lsu_flush_tag;
  logic lsu_flush_ack;
  logic lsu_done_valid;
  logic [TILE_BITS-1:0] lsu_done_tag;
  logic lsu_done_fault;
  logic lsu_drained_valid;
  logic [TILE_BITS-1:0] lsu_drained_tag;
  logic tlb_req_valid;
  logic tlb_req_ready;
  logic [SLOT_BITS-1:0] tlb_req_slot;
  logic [PPN_BITS-1:0] tlb_req_vpn;
  logic tlb_resp_valid;
  logic [SLOT_BITS-1:0] tlb_resp_slot;
  logic [PPN_BITS-1:0] tlb_resp_ppn;
  logic tlb_resp_fault;
  logic tlb_inval;
  logic [BANKS-1:0] bank_wr_valid;
  logic [BANKS-1:0] bank_wr_alloc;
  logic [BANKS-1:0][LINE_WORDS-1:0] bank_wr_mask;
  logic [BANKS-1:0][BANK_BITS-1:0] bank_wr_offset;
  logic [LINE_BITS-1:0] wr_data;
  logic [TILE_BITS-1:0] wr_tile;
  logic [SLOT_BITS-1:0] wr_slot;
  logic wr_translated;
  logic wr_fault;
  logic [PPN_BITS-1:0] wr_ppn;
  logic xlate_valid;
  logic [SLOT_BITS-1:0] xlate_slot;
  logic [PPN_BITS-1:0] xlate_ppn;
  logic xlate_fault;
  logic commit_valid;
  logic [TILE_BITS-1:0] commit_tile;
  logic flush_valid;
  logic [TILE_BITS-1:0] flush_tile;
  logic [BANKS-1:0] bank_flush_done;
  logic [BANKS-1:0][ENTRY_BITS:0] bank_flush_count;
  logic [BANKS-1:0] sched_wr_banks;
  logic [1:0] oq_push;
  logic [BANK_BITS-1:0] oq_push_bank0;
  logic [BANK_BITS-1:0] oq_push_bank1;
  logic [2:0] oq_space;
  logic [BANKS-1:0] bank_freed;
  logic ack_valid;
  logic commit_lines_valid;
  logic [5:0] commit_lines;
  logic flush_oq_valid;
  logic [OQ_BITS:0] flush_oq_count;
  logic flush_busy;
  logic [TILES-1:0] tile_blocked;
  logic [BANKS-1:0] first_stage_banks;
  logic [BANKS-1:0] hold_wr_banks = '0;
  logic [BANKS-1:0] drain_wanted = '0;
  logic drain_backlog = 1'b0;
  logic drain_lead = 1'b0;
  logic [TILE_BITS-1:0] live_count;
  logic ev_fault;
  logic [1:0] ev_protocol;
  logic ev_flush;

  tsb_row_path u_dut (.*);

  // Read the tag vectors inside the descriptor table
  logic [TILES-1:0] tile_live;
  logic [TILES-1:0] tile_committed;
  logic [TILES-1:0] tile_done;

  assign tile_live = u_dut.u_descriptor_table.tile_live;
  assign tile_committed = u_dut.u_descriptor_table.tile_committed;
  assign tile_done = u_dut.u_descriptor_table.tile_done;

  // Report a failed check
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("edge %0d: %s", edge_count, message);
    end
  endtask

  // Reference layout of a row
  typedef struct {
    logic [LINE_ADDR_BITS-1:0] line;
    logic [LINE_WORDS-1:0] mask;
    logic [2:0] bank;
    logic alloc;
  } part_t;

  typedef struct {
    part_t parts [2];
    int count;
    logic [TILE_BITS-1:0] tile;
    logic [3:0] offset;
    logic [LINE_BITS-1:0] data;
  } move_t;

  typedef struct {
    logic [VA_BITS-1:0] base;
    logic signed [31:0] stride;
    int rows;
    int words;
    int lines;
    int first_write;
    int last_write;
    int last_resolve;
  } tile_t;

  tile_t tiles [TILES];
  move_t expected [$];
  int done_edge [TILES];
  bit done_fault [TILES];
  int drained_edge [TILES];
  bit committed [TILES];
  logic [BANK_BITS-1:0] alloc_banks [$];
  logic copy_valid [BANKS];
  logic [LINE_ADDR_BITS-1:0] copy_line [BANKS];
  logic [TILE_BITS-1:0] copy_tile [BANKS];

  function automatic logic [2:0] bank_of(input logic [LINE_ADDR_BITS-1:0] line);
    return line[2:0] + line[5:3];
  endfunction

  // Lay out one part and decide merge or allocate as the youngest-line copy says
  function automatic part_t make_part(input logic [LINE_ADDR_BITS-1:0] line, input logic [LINE_WORDS-1:0] mask, input logic [TILE_BITS-1:0] tag);
    part_t part;
    part.line = line;
    part.mask = mask;
    part.bank = bank_of(line);
    part.alloc = !(copy_valid[part.bank] && copy_line[part.bank] == line && copy_tile[part.bank] == tag);
    copy_valid[part.bank] = 1'b1;
    copy_line[part.bank] = line;
    copy_tile[part.bank] = tag;
    if (part.alloc) begin
      tiles[tag].lines++;
    end
    return part;
  endfunction

  // Expect the bank writes of one row
  task automatic expect_row(input logic [TILE_BITS-1:0] tag, input int index, input logic [LINE_BITS-1:0] data);
    logic [VA_BITS-1:0] va;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [3:0] offset;
    int last;
    logic [LINE_WORDS-1:0] mask0;
    logic [LINE_WORDS-1:0] mask1;
    move_t move;
    va = tiles[tag].base + VA_BITS'(signed'(tiles[tag].stride) * index);
    line = va[VA_BITS-1:6];
    offset = va[5:2];
    last = offset + tiles[tag].words - 1;
    mask0 = '0;
    mask1 = '0;
    for (int w = 0; w < LINE_WORDS; w++) begin
      mask0[w] = (w >= offset) && (w <= last);
      mask1[w] = (w + 16 <= last);
    end
    move.tile = tag;
    move.offset = offset;
    move.data = data;
    move.parts[0] = make_part(line, mask0, tag);
    move.count = 1;
    if (last >= 16 && line[5:0] == 6'h3f) begin
      expected.push_back(move);
      move.parts[0] = make_part(line + 1, mask1, tag);
    end else if (last >= 16) begin
      move.parts[1] = make_part(line + 1, mask1, tag);
      move.count = 2;
    end
    expected.push_back(move);
  endtask

  // Matrix unit: credits and rows
  int credits;

  always @(posedge clk) begin
    if (mx_credit) begin
      credits <= credits + 1;
    end
  end

  function automatic logic [LINE_BITS-1:0] row_pattern(input logic [TILE_BITS-1:0] tag, input int index);
    logic [LINE_BITS-1:0] data;
    for (int w = 0; w < LINE_WORDS; w++) begin
      data[32*w +: 32] = {8'(tag), 8'(index), 8'(w), 8'hA5};
    end
    return data;
  endfunction

  task automatic send_row(input logic [TILE_BITS-1:0] tag, input int index, input bit expect_writes);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits--;
    mx_row_valid = 1'b1;
    mx_row_tag = tag;
    mx_row_index = 4'(index);
    mx_row_data = row_pattern(tag, index);
    if (expect_writes) begin
      expect_row(tag, index, mx_row_data);
    end
    @(negedge clk);
    mx_row_valid = 1'b0;
  endtask

  task automatic send_descriptor(input logic [TILE_BITS-1:0] tag, input logic [VA_BITS-1:0] base, input int stride, input int rows, input int words);
    lsu_desc_valid = 1'b1;
    lsu_desc_tag = tag;
    lsu_desc_base = base;
    lsu_desc_stride = stride;
    lsu_desc_rows = 4'(rows - 1);
    lsu_desc_words = 4'(words - 1);
    tiles[tag].base = base;
    tiles[tag].stride = stride;
    tiles[tag].rows = rows;
    tiles[tag].words = words;
    tiles[tag].lines = 0;
    tiles[tag].first_write = 0;
    tiles[tag].last_write = 0;
    committed[tag] = 1'b0;
    tiles[tag].last_resolve = 0;
    done_edge[tag] = 0;
    drained_edge[tag] = 0;
    @(negedge clk);
    lsu_desc_valid = 1'b0;
  endtask

  task automatic send_commit(input logic [TILE_BITS-1:0] tag);
    lsu_commit_valid = 1'b1;
    lsu_commit_tag = tag;
    @(negedge clk);
    lsu_commit_valid = 1'b0;
  endtask

  task automatic send_acks(input int count);
    for (int i = 0; i < count; i++) begin
      ack_valid = 1'b1;
      bank_freed[alloc_banks.pop_front()] = 1'b1;
      @(negedge clk);
      ack_valid = 1'b0;
      bank_freed = '0;
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // DTLB: answers each request after a fixed latency while it is allowed to
  bit tlb_hold;
  logic [PPN_BITS-1:0] fault_page;
  logic [SLOT_BITS-1:0] response_slots [$];
  logic [PPN_BITS-1:0] response_pages [$];
  int response_due [$];
  logic [PPN_BITS-1:0] requested_page [SLOTS];
  int requests;

  function automatic logic [PPN_BITS-1:0] frame_of(input logic [PPN_BITS-1:0] page);
    return page ^ 36'h5_A5A5_0000;
  endfunction

  always @(posedge clk) begin
    if (tlb_req_valid && tlb_req_ready) begin
      requests <= requests + 1;
      requested_page[tlb_req_slot] <= tlb_req_vpn;
      response_slots.push_back(tlb_req_slot);
      response_pages.push_back(tlb_req_vpn);
      response_due.push_back(edge_count + TLB_LATENCY);
    end
  end

  always @(negedge clk) begin
    tlb_resp_valid <= 1'b0;
    if (!tlb_hold && response_due.size() != 0 && response_due[0] <= edge_count) begin
      void'(response_due.pop_front());
      tlb_resp_valid <= 1'b1;
      tlb_resp_slot <= response_slots.pop_front();
      tlb_resp_ppn <= frame_of(response_pages[0]);
      tlb_resp_fault <= response_pages.pop_front() == fault_page;
    end
  end

  // Banks: keep the tile of every allocated entry so a flush can be counted
  logic [TILE_BITS-1:0] bank_tiles [BANKS][$];
  int flush_due;
  bit flush_broadcast;
  logic [TILE_BITS-1:0] flush_seen;

  always @(negedge clk) begin
    bank_flush_done <= '0;
    if (flush_due == edge_count) begin
      for (int b = 0; b < BANKS; b++) begin
        int removed;
        removed = 0;
        for (int i = bank_tiles[b].size() - 1; i >= 0; i--) begin
          logic [TILE_BITS-1:0] age;
          age = bank_tiles[b][i] - flush_seen;
          if (!committed[bank_tiles[b][i]] && !age[TILE_BITS-1]) begin
            bank_tiles[b].delete(i);
            removed++;
          end
        end
        bank_flush_done[b] <= 1'b1;
        bank_flush_count[b] <= (ENTRY_BITS+1)'(removed);
      end
    end
  end

  // Check every bank write against the expected rows
  logic [BANKS-1:0] last_sched;
  int last_sched_edge;
  logic [SLOT_BITS-1:0] waiting_slot [$];
  logic [PPN_BITS-1:0] waiting_page [$];
  logic [TILE_BITS-1:0] waiting_tile [$];
  int writes;
  int protocol_events;
  int fault_events;
  int flush_events;
  int credit_count;

  always @(negedge clk) begin
    if (rst_n) begin
      if (last_sched_edge == edge_count - 1) begin
        check(bank_wr_valid == last_sched, $sformatf("bank writes %b after reservation %b", bank_wr_valid, last_sched));
      end else begin
        check(bank_wr_valid == '0, "bank write without a reservation");
      end
      last_sched <= sched_wr_banks;
      last_sched_edge <= edge_count;
    end
    protocol_events += ev_protocol;
    if (ev_fault) begin
      fault_events++;
    end
    if (ev_flush) begin
      flush_events++;
    end
    if (mx_credit) begin
      credit_count++;
    end
    if (xlate_valid) begin
      check(xlate_ppn == frame_of(requested_page[xlate_slot]), "broadcast frame does not match the request");
      for (int i = waiting_slot.size() - 1; i >= 0; i--) begin
        if (waiting_slot[i] == xlate_slot) begin
          check(waiting_page[i] == requested_page[xlate_slot], "row waited on a slot of another page");
          tiles[waiting_tile[i]].last_resolve = edge_count;
          waiting_slot.delete(i);
          waiting_page.delete(i);
          waiting_tile.delete(i);
        end
      end
    end
    if (bank_wr_valid != '0) begin
      move_t move;
      logic [BANKS-1:0] banks;
      writes++;
      if (expected.size() == 0) begin
        check(1'b0, "bank write that no row explains");
      end else begin
        move = expected.pop_front();
        banks = '0;
        for (int p = 0; p < move.count; p++) begin
          part_t part;
          part = move.parts[p];
          banks[part.bank] = 1'b1;
          check(bank_wr_alloc[part.bank] == part.alloc, $sformatf("tile %0d line %h: alloc %b, expected %b", move.tile, part.line, bank_wr_alloc[part.bank], part.alloc));
          check(bank_wr_mask[part.bank] == part.mask, $sformatf("tile %0d line %h: mask %h, expected %h", move.tile, part.line, bank_wr_mask[part.bank], part.mask));
          check(bank_wr_offset[part.bank] == part.line[5:3], "offset is not PA[11:9]");
          check(oq_push[p] == part.alloc, "order-queue push differs from the allocation");
          if (part.alloc) begin
            check((p == 0 ? oq_push_bank0 : oq_push_bank1) == part.bank, "order-queue push names another bank");
          end
          for (int w = 0; w < LINE_WORDS; w++) begin
            if (part.mask[w]) begin
              check(wr_data[32*w +: 32] == move.data[32*((w - move.offset) & 15) +: 32], $sformatf("tile %0d line %h word %0d not rotated", move.tile, part.line, w));
            end
          end
          if (wr_translated) begin
            check(wr_ppn == frame_of(part.line[LINE_ADDR_BITS-1:6]), "row carries the wrong frame");
            check(wr_fault == (part.line[LINE_ADDR_BITS-1:6] == fault_page), "row carries the wrong fault");
          end else begin
            check(!(xlate_valid && xlate_slot == wr_slot), "row missed the broadcast of its own slot");
            waiting_slot.push_back(wr_slot);
            waiting_page.push_back(part.line[LINE_ADDR_BITS-1:6]);
            waiting_tile.push_back(move.tile);
          end
          if (part.alloc) begin
            bank_tiles[part.bank].push_back(move.tile);
            alloc_banks.push_back(part.bank);
          end
        end
        if (move.count == 1) begin
          check(oq_push[1] == 1'b0, "second push without a second part");
        end
        check(bank_wr_valid == banks, $sformatf("tile %0d wrote banks %b, expected %b", move.tile, bank_wr_valid, banks));
        check(wr_tile == move.tile, "write carries the wrong tile");
        if (tiles[move.tile].first_write == 0) begin
          tiles[move.tile].first_write = edge_count;
        end
        tiles[move.tile].last_write = edge_count;
      end
    end
    if (bank_wr_valid != '0) begin
      check(!flush_broadcast, "bank write after the flush broadcast");
    end
    if (lsu_flush_ack) begin
      flush_broadcast = 1'b0;
    end
    if (flush_valid) begin
      flush_broadcast = 1'b1;
      flush_due <= edge_count + BANK_FLUSH_CYCLES;
      flush_seen <= flush_tile;
    end
    if (commit_valid) begin
      committed[commit_tile] = 1'b1;
    end
  end

  // Done reports: after the macro write of the last row and after the
  // banks took the last translation
  always @(negedge clk) begin
    if (lsu_done_valid) begin
      tile_t tile;
      tile = tiles[lsu_done_tag];
      done_edge[lsu_done_tag] = edge_count;
      done_fault[lsu_done_tag] = lsu_done_fault;
      check(edge_count >= tile.last_write + 3, $sformatf("tile %0d done at %0d, last row written at %0d", lsu_done_tag, edge_count, tile.last_write + 2));
      check(edge_count >= tile.last_resolve + 3, $sformatf("tile %0d done at %0d, banks translated at %0d", lsu_done_tag, edge_count, tile.last_resolve + 2));
      foreach (waiting_tile[i]) begin
        check(waiting_tile[i] != lsu_done_tag, "tile done while a line waits for its page");
      end
      foreach (expected[i]) begin
        check(expected[i].tile != lsu_done_tag, "tile done before all its rows were written");
      end
    end
  end

  // Commit and drain
  int commit_lines_seen;
  int commit_tile_seen;

  always @(negedge clk) begin
    if (commit_lines_valid) begin
      commit_lines_seen = commit_lines;
    end
    if (commit_valid) begin
      commit_tile_seen = commit_tile;
    end
    if (lsu_drained_valid) begin
      drained_edge[lsu_drained_tag] = edge_count;
    end
  end

  // Control outputs stay idle in reset
  always @(negedge clk) begin
    if (!rst_n) begin
      check(!mx_credit && !lsu_done_valid && !lsu_drained_valid && !lsu_flush_ack, "LSU or matrix output active in reset");
      check(!tlb_req_valid && !xlate_valid && bank_wr_valid == '0 && sched_wr_banks == '0, "bank or DTLB output active in reset");
      check(!commit_valid && !flush_valid && !commit_lines_valid && !flush_oq_valid && oq_push == '0, "return path output active in reset");
    end
  end

  // Wait for a tile's report, or fail after a bound
  task automatic wait_done(input logic [TILE_BITS-1:0] tag, input bit fault);
    int start;
    start = edge_count;
    while (done_edge[tag] == 0 && edge_count < start + 200) begin
      @(negedge clk);
    end
    check(done_edge[tag] != 0, $sformatf("tile %0d never reported done", tag));
    check(done_fault[tag] == fault, $sformatf("tile %0d fault flag %b", tag, done_fault[tag]));
    check(tile_done[tag] && tile_live[tag], "done tile not marked in the tag vectors");
  endtask

  task automatic commit_and_drain(input logic [TILE_BITS-1:0] tag);
    commit_lines_seen = -1;
    commit_tile_seen = -1;
    send_commit(tag);
    wait_cycles(2);
    check(commit_tile_seen == int'(tag), "commit not broadcast to the banks");
    check(commit_lines_seen == tiles[tag].lines, $sformatf("tile %0d committed %0d lines, expected %0d", tag, commit_lines_seen, tiles[tag].lines));
    check(tile_committed[tag], "committed tile not marked");
    send_acks(tiles[tag].lines - 1);
    wait_cycles(3);
    check(drained_edge[tag] == 0, $sformatf("tile %0d drained before its last line", tag));
    send_acks(1);
    wait_cycles(2);
    check(drained_edge[tag] != 0, $sformatf("tile %0d never reported drained", tag));
    check(!tile_live[tag] && !tile_committed[tag] && !tile_done[tag], "drained tag still live");
  endtask

  task automatic wait_idle();
    int start;
    start = edge_count;
    while ((expected.size() != 0 || u_dut.u_row_rotator.s0_valid || u_dut.u_row_rotator.s1_valid) && edge_count < start + 300) begin
      @(negedge clk);
    end
    check(expected.size() == 0, $sformatf("%0d expected moves never appeared", expected.size()));
  endtask

  task automatic wait_flush();
    int start;
    start = edge_count;
    while (!lsu_flush_ack && edge_count < start + 200) begin
      check(flush_busy, "flush_busy low before the acknowledgement");
      check(!flush_oq_valid, "order queue rolled back before the acknowledgement edge");
      @(negedge clk);
    end
    check(lsu_flush_ack, "flush never acknowledged");
  endtask

  task automatic clear_copies();
    for (int b = 0; b < BANKS; b++) begin
      copy_valid[b] = 1'b0;
    end
  endtask

  localparam logic [VA_BITS-1:0] PAGE_A = 48'h1234_5678_9000;
  localparam logic [VA_BITS-1:0] PAGE_B = 48'h0000_0ABC_D000;

  initial begin
    int mark;
    rst_n = 1'b0;
    scan_en = 1'b0;
    mx_ready = 1'b1;
    mx_row_valid = 1'b0;
    mx_row_tag = '0;
    mx_row_index = '0;
    mx_row_data = '0;
    lsu_desc_valid = 1'b0;
    lsu_commit_valid = 1'b0;
    lsu_flush_valid = 1'b0;
    lsu_flush_tag = '0;
    tlb_req_ready = 1'b1;
    tlb_inval = 1'b0;
    tlb_hold = 1'b0;
    fault_page = '1;
    oq_space = '1;
    bank_freed = '0;
    ack_valid = 1'b0;
    bank_flush_count = '0;
    flush_due = -1;
    clear_copies();

    // Reset with the matrix unit still in reset afterwards
    $display("reset and initial credits");
    wait_cycles(8);
    mx_ready = 1'b0;
    rst_n = 1'b1;
    wait_cycles(4);
    check(credit_count == 0, "credits returned while the matrix unit is in reset");
    mx_ready = 1'b1;
    wait_cycles(10);
    check(credit_count == MX_CREDITS, $sformatf("%0d initial credits", credit_count));

    // Aligned tile, one page, translated while its rows wait
    $display("aligned tile");
    send_descriptor(5'd0, PAGE_A, 64, 4, 16);
    for (int i = 0; i < 4; i++) begin
      send_row(5'd0, i, 1);
    end
    wait_idle();
    wait_done(5'd0, 1'b0);
    check(requests == 1, $sformatf("%0d DTLB requests for one page", requests));
    commit_and_drain(5'd0);

    // Back-to-back rows of a new page: one row per cycle, and the row that
    // moves as the page's translation is broadcast takes it along
    $display("streaming tile");
    send_descriptor(5'd0, PAGE_A + 48'h40000, 64, 16, 16);
    for (int i = 0; i < 16; i++) begin
      send_row(5'd0, i, 1);
    end
    wait_idle();
    wait_done(5'd0, 1'b0);
    check(tiles[0].last_write - tiles[0].first_write == 15, $sformatf("16 rows took %0d cycles", tiles[0].last_write - tiles[0].first_write + 1));
    commit_and_drain(5'd0);

    // Unaligned tile on the same page: merges, no new request
    $display("unaligned tile");
    mark = requests;
    send_descriptor(5'd1, PAGE_A + 48'h5C8, 64, 3, 16);
    for (int i = 0; i < 3; i++) begin
      send_row(5'd1, i, 1);
    end
    wait_idle();
    wait_done(5'd1, 1'b0);
    check(requests == mark, "translated page asked for again");
    check(tiles[1].lines == 4, "reference model disagrees on the line count");
    commit_and_drain(5'd1);

    // Hold two-part rows while the drain wants a bank, and let aligned rows write
    $display("drain ahead of two-part rows");
    drain_wanted = '1;
    mark = writes;
    send_descriptor(5'd1, PAGE_A + 48'hA48, 64, 3, 16);
    for (int i = 0; i < 3; i++) begin
      send_row(5'd1, i, 1);
    end
    wait_cycles(12);
    check(writes == mark && u_dut.u_row_rotator.s1_valid, "a two-part row wrote while the drain wanted its banks");
    drain_wanted = '0;
    wait_idle();
    wait_done(5'd1, 1'b0);
    commit_and_drain(5'd1);
    drain_wanted = '1;
    send_descriptor(5'd1, PAGE_A + 48'hC00, 64, 4, 16);
    for (int i = 0; i < 4; i++) begin
      send_row(5'd1, i, 1);
    end
    wait_idle();
    drain_wanted = '0;
    wait_done(5'd1, 1'b0);
    commit_and_drain(5'd1);

    // Negative stride, narrow rows that cross a page
    $display("page crossing");
    send_descriptor(5'd2, PAGE_B + 48'hFF8, -4096, 3, 4);
    for (int i = 0; i < 3; i++) begin
      send_row(5'd2, i, 1);
    end
    wait_idle();
    wait_done(5'd2, 1'b0);
    commit_and_drain(5'd2);

    // Rows that break the rules
    $display("protocol errors");
    mark = protocol_events;
    send_descriptor(5'd3, PAGE_A + 48'h1000, 64, 2, 16);
    lsu_desc_valid = 1'b1;
    @(negedge clk);
    lsu_desc_valid = 1'b0;
    send_row(5'd3, 7, 0);
    send_commit(5'd3);
    send_row(5'd3, 0, 1);
    send_row(5'd3, 1, 1);
    wait_idle();
    wait_done(5'd3, 1'b0);
    wait_cycles(4);
    check(protocol_events == mark + 3, $sformatf("%0d protocol events, expected 3", protocol_events - mark));
    commit_and_drain(5'd3);

    // A faulted page: done with the fault, commit refused
    $display("translation fault");
    fault_page = PAGE_B[VA_BITS-1:12] + 36'h10;
    mark = protocol_events;
    send_descriptor(5'd4, {fault_page, 12'h0}, 128, 2, 16);
    send_row(5'd4, 0, 1);
    send_row(5'd4, 1, 1);
    wait_idle();
    wait_done(5'd4, 1'b1);
    check(fault_events == 1, "fault response not counted");
    commit_lines_seen = -1;
    send_commit(5'd4);
    wait_cycles(4);
    check(commit_lines_seen == -1 && !tile_committed[4], "faulted tile committed");
    check(protocol_events == mark + 1, "refused commit not counted");

    // Flush of the faulted tile and a younger one whose page is outstanding
    $display("flush behind a stalled row");
    tlb_hold = 1'b1;
    send_descriptor(5'd5, PAGE_B + 48'h20000, 64, 4, 16);
    send_row(5'd5, 0, 1);
    send_row(5'd5, 1, 1);
    wait_idle();
    oq_space = '0;
    send_row(5'd5, 2, 1);
    send_descriptor(5'd6, PAGE_B + 48'h30000, 64, 2, 16);
    send_row(5'd6, 0, 0);
    wait_cycles(3);
    mark = writes;
    lsu_flush_valid = 1'b1;
    lsu_flush_tag = 5'd6;
    @(negedge clk);
    lsu_flush_valid = 1'b0;
    wait_flush();
    check(u_dut.u_row_rotator.s1_valid && writes == mark, "the row that waits in the rotator moved during the flush");
    oq_space = '1;
    wait_cycles(2);
    check(writes == mark + 1, "the row that waited in the rotator was not written after the flush");
    check(tile_live[5] && !tile_live[6], "flush of tile 6 removed the wrong tiles");
    check(flush_oq_count == 0, "flush of a tile without lines removed lines");

    $display("flush");
    oq_space = '0;
    send_row(5'd5, 3, 0);
    send_row(5'd6, 0, 0);
    send_row(5'd6, 1, 0);
    wait_cycles(2);
    mark = credit_count;
    lsu_flush_valid = 1'b1;
    lsu_flush_tag = 5'd4;
    @(negedge clk);
    lsu_flush_valid = 1'b0;
    wait_flush();
    oq_space = '1;
    check(flush_oq_valid && flush_oq_count == 10'(tiles[4].lines + tiles[5].lines), $sformatf("order queue rolled back by %0d", flush_oq_count));
    check(!tile_live[4] && !tile_live[5], "flushed tiles still live");
    check(flush_events == 2, "flush not counted");
    repeat (flush_oq_count) begin
      void'(alloc_banks.pop_back());
    end
    wait_cycles(2);
    check(credit_count == mark + 2, "credits of queued rows of flushed tiles not returned");
    waiting_slot.delete();
    waiting_page.delete();
    waiting_tile.delete();
    clear_copies();
    mark = edge_count;
    tlb_hold = 1'b0;
    repeat (TLB_LATENCY + 4) begin
      @(negedge clk);
      check(!xlate_valid, "response of a cancelled slot was broadcast");
    end

    // The flushed page is asked for again
    $display("after flush");
    mark = requests;
    send_descriptor(5'd4, PAGE_B + 48'h20000, 64, 2, 16);
    send_row(5'd4, 0, 1);
    send_row(5'd4, 1, 1);
    wait_idle();
    wait_done(5'd4, 1'b0);
    check(requests == mark + 1, "cancelled page not requested again");
    commit_and_drain(5'd4);

    // An invalidation drops the translations and the youngest lines
    $display("invalidation");
    mark = requests;
    send_descriptor(5'd5, PAGE_A + 48'h2000, 16, 4, 4);
    send_row(5'd5, 0, 1);
    send_row(5'd5, 1, 1);
    wait_idle();
    wait_cycles(10);
    tlb_inval = 1'b1;
    @(negedge clk);
    tlb_inval = 1'b0;
    clear_copies();
    send_row(5'd5, 2, 1);
    wait_idle();
    wait_cycles(10);
    check(requests == mark + 2, "page not requested again after the invalidation");

    // An invalidation while the request is out: the answer is broadcast to
    // the waiting line, but the next row asks again
    tlb_hold = 1'b1;
    tlb_inval = 1'b1;
    @(negedge clk);
    tlb_inval = 1'b0;
    clear_copies();
    send_row(5'd5, 3, 1);
    wait_idle();
    wait_cycles(4);
    tlb_inval = 1'b1;
    @(negedge clk);
    tlb_inval = 1'b0;
    tlb_hold = 1'b0;
    clear_copies();
    wait_cycles(TLB_LATENCY + 4);
    check(waiting_slot.size() == 0, "stale slot's answer not broadcast");
    send_descriptor(5'd6, PAGE_A + 48'h2000, 64, 1, 16);
    send_row(5'd6, 0, 1);
    wait_idle();
    wait_done(5'd5, 1'b0);
    wait_done(5'd6, 1'b0);
    check(requests == mark + 4, $sformatf("%0d requests around the invalidations, expected 4", requests - mark));
    commit_and_drain(5'd5);
    commit_and_drain(5'd6);

    // A 4 KB stride fills one bank, and a full bank stalls a new line
    $display("full bank");
    for (int t = 7; t < 11; t++) begin
      send_descriptor(5'(t), PAGE_A + 48'h100000 * t, 4096, 16, 16);
      for (int i = 0; i < 16; i++) begin
        send_row(5'(t), i, 1);
      end
    end
    wait_idle();
    send_descriptor(5'd11, PAGE_A + 48'h100000 * 11, 4096, 1, 16);
    send_row(5'd11, 0, 1);
    wait_cycles(20);
    check(expected.size() == 1, "row written into a full bank");
    bank_freed[bank_of(expected[0].parts[0].line)] = 1'b1;
    @(negedge clk);
    bank_freed = '0;
    wait_idle();
    wait_done(5'd11, 1'b0);
    check(live_count == 5, $sformatf("%0d live tiles, expected 5", live_count));

    wait_cycles(5);
    check(writes > 0, "no bank writes seen");
    if (errors == 0) begin
      $display("PASS: %0d bank writes, %0d DTLB requests", writes, requests);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $error("timeout");
    $finish;
  end

endmodule
