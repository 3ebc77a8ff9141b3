// Return path and ring unit test
module tb_return_path;
  import tsb_pkg::*;

  localparam int FORWARD_CYCLES = 6;
  localparam int OVERDUE_CYCLES = FORWARD_CYCLES + 15;
  localparam int DRAIN_CYCLES = 4;
  localparam int SNOOP_CYCLES = 4;
  localparam int FREED_CYCLES = 4;
  localparam logic [5:0] RING_NODE = 6'd21;

  // Clocks at the ratio of 0.9375 ns to 10 ns
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #15 clk = ~clk;
  always #160 ring_clk = ~ring_clk;

  logic rst_n;
  logic ring_rst_n;
  int cycle;
  int errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Row path side, driven by the test
  logic [BANKS-1:0] sched_wr_banks;
  logic [BANKS-1:0] hold_wr_banks;
  logic [BANKS-1:0] written_banks;
  logic query_head_valid;
  logic query_overdue;

  // Hold the writes that an overdue query or a waiting drain takes, as the rotator does
  assign written_banks = sched_wr_banks & ~hold_wr_banks;
  logic [1:0] oq_push;
  logic [BANK_BITS-1:0] oq_push_bank0;
  logic [BANK_BITS-1:0] oq_push_bank1;
  logic flush_oq_valid;
  logic [OQ_BITS:0] flush_oq_count;
  logic commit_lines_valid;
  logic [5:0] commit_lines;
  logic flush_busy;
  logic [TILES-1:0] tile_live;
  logic [TILES-1:0] tile_committed;
  logic [TILES-1:0] tile_done;
  logic [TILES-1:0] tile_blocked;
  logic [TILE_BITS-1:0] live_count;
  logic ev_fault;
  logic [1:0] ev_protocol;
  logic ev_flush;

  // Mark the query tags that an older pending tile blocks, as the descriptor table does
  always_comb begin
    for (int q = 0; q < TILES; q++) begin
      tile_blocked[q] = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        logic [TILE_BITS-1:0] distance;
        distance = TILE_BITS'(q) - TILE_BITS'(t);
        if (!distance[TILE_BITS-1]) begin
          tile_blocked[q] = tile_blocked[q] | (tile_live[t] & ~tile_committed[t] & ~tile_done[t]);
        end
      end
    end
  end

  // Ports of the engine
  logic l2_credit;
  logic l2_ack;
  logic l2_snoop_valid;
  logic [LINE_ADDR_BITS-1:0] l2_snoop_line;
  logic l2_snoop_resp_valid;
  logic l2_snoop_resp_hit;
  logic l2_wr_valid;
  logic [LINE_ADDR_BITS-1:0] l2_wr_line;
  logic [LINE_BITS-1:0] l2_wr_data;
  logic [LINE_WORDS-1:0] l2_wr_mask;
  logic l2_wr_full;
  logic l2_wr_poison;
  logic lsu_query_valid;
  logic lsu_query_ready;
  logic [LINE_ADDR_BITS-1:0] lsu_query_line;
  logic lsu_query_older;
  logic [TILE_BITS-1:0] lsu_query_tag;
  logic lsu_fwd_valid;
  logic [1:0] lsu_fwd_status;
  logic [LINE_BITS-1:0] lsu_fwd_data;
  logic [LINE_WORDS-1:0] lsu_fwd_mask;
  logic lsu_fwd_multi;
  logic lsu_fwd_poison;

  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_resp;
  logic ring_in_error;
  logic [5:0] ring_in_id;
  logic [3:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_resp;
  logic ring_out_error;
  logic [5:0] ring_out_id;
  logic [3:0] ring_out_addr;
  logic [31:0] ring_out_data;

  // Internal connections
  logic [BANK_BITS-1:0] drain_bank;
  logic [BANK_BITS-1:0] ack_bank;
  logic drain_advance;
  logic ack_advance;
  logic [OQ_BITS:0] buffered_lines;
  logic [2:0] oq_space;
  logic query_request;
  logic [BANK_BITS-1:0] query_bank;
  logic [BANKS-1:0] query_grant;
  logic [BANKS-1:0] drain_valid;
  logic [BANKS-1:0] free_valid;
  logic ack_valid;
  logic [BANKS-1:0] bank_freed;
  logic [BANKS-1:0] fwd_valid;
  logic [CAM_TAG_BITS-1:0] fwd_tag;
  logic fwd_older;
  logic [TILE_BITS-1:0] fwd_tile;
  logic retry_event;
  logic [BANKS-1:0] snoop_valid;
  logic [CAM_TAG_BITS-1:0] snoop_tag;
  logic cfg_parity_check;
  logic cfg_drain_enable;
  logic cfg_parity_inject;
  logic ring_request;
  logic ring_request_write;
  logic [3:0] ring_request_addr;
  logic [2:0] ring_request_data;
  logic ring_acknowledge;
  logic [31:0] ring_response_data;
  logic ring_response_error;

  logic [BANKS-1:0][LINE_BITS-1:0] bank_rd_data;
  logic [BANKS-1:0][LINE_WORDS-1:0] bank_rd_mask;
  logic [BANKS-1:0][CAM_TAG_BITS-1:0] bank_rd_tag;
  logic [BANKS-1:0] bank_rd_hit;
  logic [BANKS-1:0] bank_rd_multi;
  logic [BANKS-1:0] bank_rd_poison;
  logic [BANKS-1:0] bank_snoop_hit;
  logic [BANKS-1:0] bank_parity_error;

  // Units under test
  tsb_order_queue u_order_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(oq_push),
    .push_bank0(oq_push_bank0),
    .push_bank1(oq_push_bank1),
    .flush_valid(flush_oq_valid),
    .flush_count(flush_oq_count),
    .drain_advance(drain_advance),
    .ack_advance(ack_advance),
    .drain_bank(drain_bank),
    .ack_bank(ack_bank),
    .occupancy(buffered_lines),
    .space(oq_space)
  );

  tsb_bank_scheduler u_bank_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .sched_wr_banks(written_banks),
    .first_stage_banks(sched_wr_banks),
    .commit_lines_valid(commit_lines_valid),
    .commit_lines(commit_lines),
    .drain_enable(cfg_drain_enable),
    .l2_credit(l2_credit),
    .l2_ack(l2_ack),
    .drain_bank(drain_bank),
    .ack_bank(ack_bank),
    .drain_advance(drain_advance),
    .ack_advance(ack_advance),
    .query_request(query_request),
    .query_bank(query_bank),
    .query_head_valid(query_head_valid),
    .query_overdue(query_overdue),
    .query_grant(query_grant),
    .hold_wr_banks(hold_wr_banks),
    .drain_valid(drain_valid),
    .free_valid(free_valid),
    .ack_valid(ack_valid),
    .bank_freed(bank_freed)
  );

  tsb_drain_return u_drain_return (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .drain_valid(drain_valid),
    .rd_data(bank_rd_data),
    .rd_mask(bank_rd_mask),
    .rd_tag(bank_rd_tag),
    .rd_poison(bank_rd_poison),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_line(l2_wr_line),
    .l2_wr_data(l2_wr_data),
    .l2_wr_mask(l2_wr_mask),
    .l2_wr_full(l2_wr_full),
    .l2_wr_poison(l2_wr_poison)
  );

  tsb_forward_return u_forward_return (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lsu_query_valid(lsu_query_valid),
    .lsu_query_ready(lsu_query_ready),
    .lsu_query_line(lsu_query_line),
    .lsu_query_older(lsu_query_older),
    .lsu_query_tag(lsu_query_tag),
    .tile_blocked(tile_blocked),
    .flush_busy(flush_busy),
    .query_request(query_request),
    .query_bank(query_bank),
    .query_head_valid(query_head_valid),
    .query_overdue(query_overdue),
    .query_grant(query_grant),
    .fwd_valid(fwd_valid),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .rd_data(bank_rd_data),
    .rd_mask(bank_rd_mask),
    .rd_hit(bank_rd_hit),
    .rd_multi(bank_rd_multi),
    .rd_poison(bank_rd_poison),
    .lsu_fwd_valid(lsu_fwd_valid),
    .lsu_fwd_status(lsu_fwd_status),
    .lsu_fwd_data(lsu_fwd_data),
    .lsu_fwd_mask(lsu_fwd_mask),
    .lsu_fwd_multi(lsu_fwd_multi),
    .lsu_fwd_poison(lsu_fwd_poison),
    .retry_event(retry_event)
  );

  tsb_snoop u_snoop (
    .clk(clk),
    .rst_n(rst_n),
    .l2_snoop_valid(l2_snoop_valid),
    .l2_snoop_line(l2_snoop_line),
    .snoop_valid(snoop_valid),
    .snoop_tag(snoop_tag),
    .snoop_hit(bank_snoop_hit),
    .l2_snoop_resp_valid(l2_snoop_resp_valid),
    .l2_snoop_resp_hit(l2_snoop_resp_hit)
  );

  tsb_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_resp(ring_in_resp),
    .ring_in_error(ring_in_error),
    .ring_in_id(ring_in_id),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_node(RING_NODE),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_resp(ring_out_resp),
    .ring_out_error(ring_out_error),
    .ring_out_id(ring_out_id),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_addr(ring_request_addr),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_data(ring_response_data),
    .response_error(ring_response_error)
  );

  tsb_ring_registers u_ring_registers (
    .clk(clk),
    .rst_n(rst_n),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_addr(ring_request_addr),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_data(ring_response_data),
    .response_error(ring_response_error),
    .bank_parity_error(bank_parity_error),
    .ev_fault(ev_fault),
    .ev_protocol(ev_protocol),
    .ev_flush(ev_flush),
    .ev_retry(retry_event),
    .buffered_lines(buffered_lines),
    .flush_busy(flush_busy),
    .live_count(live_count),
    .cfg_parity_check(cfg_parity_check),
    .cfg_drain_enable(cfg_drain_enable),
    .cfg_parity_inject(cfg_parity_inject)
  );

  // Bank model: line store, read register timing and CAM
  logic [LINE_ADDR_BITS-1:0] model_line [BANKS][ENTRIES];
  logic [LINE_BITS-1:0] model_data [BANKS][ENTRIES];
  logic [LINE_WORDS-1:0] model_mask [BANKS][ENTRIES];
  logic model_poison [BANKS][ENTRIES];
  int alloc_count [BANKS];
  int alloc_history [$];
  int drain_count [BANKS];
  int free_count [BANKS];

  logic [BANKS-1:0] in_drain;
  logic [BANKS-1:0] in_fwd;
  logic [BANKS-1:0] in_snoop;
  logic [BANKS-1:0] in_free;
  logic [CAM_TAG_BITS-1:0] in_fwd_tag;
  logic [CAM_TAG_BITS-1:0] in_snoop_tag;
  logic [BANKS-1:0] drain_macro;
  logic [BANKS-1:0] fwd_address;
  logic [BANKS-1:0] fwd_macro;
  int fwd_address_entry [BANKS];
  int fwd_macro_entry [BANKS];
  logic [BANKS-1:0] fwd_address_multi;
  logic [BANKS-1:0] fwd_macro_multi;

  function automatic int youngest_match(input int b, input logic [CAM_TAG_BITS-1:0] tag, output logic multi);
    int found;
    found = -1;
    multi = 1'b0;
    for (int i = free_count[b]; i < alloc_count[b]; i++) begin
      if (model_line[b][i % ENTRIES][LINE_ADDR_BITS-1:BANK_BITS] == tag) begin
        multi = (found >= 0);
        found = i % ENTRIES;
      end
    end
    return found;
  endfunction

  always @(posedge clk) begin
    in_drain <= drain_valid;
    in_fwd <= fwd_valid;
    in_snoop <= snoop_valid;
    in_free <= free_valid;
    in_fwd_tag <= fwd_tag;
    in_snoop_tag <= snoop_tag;
    drain_macro <= in_drain;
    fwd_macro <= fwd_address;
    bank_parity_error <= '0;
    for (int b = 0; b < BANKS; b++) begin
      logic multi;
      int entry;
      fwd_macro_entry[b] <= fwd_address_entry[b];
      fwd_macro_multi[b] <= fwd_address_multi[b];
      entry = youngest_match(b, in_fwd_tag, multi);
      fwd_address[b] <= in_fwd[b];
      fwd_address_entry[b] <= entry;
      fwd_address_multi[b] <= multi;
      bank_snoop_hit[b] <= in_snoop[b] && (youngest_match(b, in_snoop_tag, multi) >= 0);
      if (drain_macro[b]) begin
        entry = drain_count[b] % ENTRIES;
        bank_rd_data[b] <= model_data[b][entry];
        bank_rd_mask[b] <= model_mask[b][entry];
        bank_rd_tag[b] <= model_line[b][entry][LINE_ADDR_BITS-1:BANK_BITS];
        bank_rd_poison[b] <= model_poison[b][entry];
        bank_rd_hit[b] <= 1'b0;
        bank_rd_multi[b] <= 1'b0;
        bank_parity_error[b] <= model_poison[b][entry];
        drain_count[b] = drain_count[b] + 1;
      end else if (fwd_macro[b]) begin
        entry = fwd_macro_entry[b];
        bank_rd_hit[b] <= entry >= 0;
        bank_rd_multi[b] <= fwd_macro_multi[b];
        bank_rd_data[b] <= entry >= 0 ? model_data[b][entry] : {LINE_BITS{1'b1}};
        bank_rd_mask[b] <= entry >= 0 ? model_mask[b][entry] : '1;
        bank_rd_poison[b] <= entry >= 0 ? model_poison[b][entry] : 1'b0;
        bank_parity_error[b] <= entry >= 0 ? model_poison[b][entry] : 1'b0;
        bank_rd_tag[b] <= '1;
      end
      if (in_free[b]) begin
        free_count[b] = free_count[b] + 1;
      end
    end
  end

  // Count the cycles in which a write is held for a drain or a query
  int held_cycles;

  always @(posedge clk) begin
    if (hold_wr_banks != '0) begin
      held_cycles <= held_cycles + 1;
    end
  end

  // Check that each bank gets at most one macro access per edge
  always @(posedge clk) begin
    logic [BANKS-1:0] drain_decision;
    if (rst_n) begin
      drain_decision = '0;
      if (drain_advance) begin
        drain_decision[drain_bank] = 1'b1;
      end
      if ((written_banks & drain_decision) != '0 || (written_banks & fwd_valid) != '0 || (drain_decision & fwd_valid) != '0) begin
        $error("cycle %0d: two macro accesses in one bank: write %b drain %b query %b", cycle, written_banks, drain_decision, fwd_valid);
        errors++;
      end
    end
  end

  // Expected L2 writes, in program order
  logic [LINE_ADDR_BITS-1:0] expect_line [$];
  logic [LINE_BITS-1:0] expect_data [$];
  logic [LINE_WORDS-1:0] expect_mask [$];
  logic expect_poison [$];
  int drain_issue_cycle [$];
  int l2_writes;
  logic [BANKS-1:0] expect_free [$];
  int acks_sent;

  always @(posedge clk) begin
    if (rst_n && drain_valid != '0) begin
      drain_issue_cycle.push_back(cycle);
    end
    if (rst_n && l2_wr_valid) begin
      int issued;
      l2_writes++;
      issued = drain_issue_cycle.pop_front();
      if (cycle - issued != DRAIN_CYCLES) begin
        $error("cycle %0d: L2 write %0d cycles after its drain head, expected %0d", cycle, cycle - issued, DRAIN_CYCLES);
        errors++;
      end
      if (expect_line.size() == 0) begin
        $error("cycle %0d: unexpected L2 write", cycle);
        errors++;
      end else begin
        logic [LINE_ADDR_BITS-1:0] line;
        logic [LINE_BITS-1:0] data;
        logic [LINE_WORDS-1:0] mask;
        logic poison;
        line = expect_line.pop_front();
        data = expect_data.pop_front();
        mask = expect_mask.pop_front();
        poison = expect_poison.pop_front();
        if (l2_wr_line !== line || l2_wr_data !== data || l2_wr_mask !== mask || l2_wr_full !== (&mask) || l2_wr_poison !== poison) begin
          $error("cycle %0d: L2 write line %h mask %h full %b poison %b, expected line %h mask %h poison %b", cycle, l2_wr_line, l2_wr_mask, l2_wr_full, l2_wr_poison, line, mask, poison);
          errors++;
        end
        expect_free.push_back(BANKS'(1) << (line[2:0] + line[5:3]));
      end
    end
  end

  // Check the freed entries and the delayed freed report
  logic [BANKS-1:0] freed_expect [$];
  int freed_cycle [$];

  always @(posedge clk) begin
    if (rst_n && free_valid != '0) begin
      logic [BANKS-1:0] banks;
      banks = expect_free.pop_front();
      if (free_valid !== banks || !ack_valid) begin
        $error("cycle %0d: free_valid %b ack_valid %b, expected %b", cycle, free_valid, ack_valid, banks);
        errors++;
      end
      freed_expect.push_back(free_valid);
      freed_cycle.push_back(cycle);
    end
    if (rst_n && bank_freed != '0) begin
      int freed;
      freed = freed_cycle.pop_front();
      if (bank_freed !== freed_expect.pop_front() || cycle - freed != FREED_CYCLES) begin
        $error("cycle %0d: bank_freed %b %0d cycles after free_valid, expected %0d", cycle, bank_freed, cycle - freed, FREED_CYCLES);
        errors++;
      end
    end
  end

  // Expected forwarding responses, in query order
  logic [1:0] expect_status [$];
  logic [LINE_BITS-1:0] expect_fwd_data [$];
  logic [LINE_WORDS-1:0] expect_fwd_mask [$];
  logic expect_fwd_multi [$];
  logic expect_fwd_poison [$];
  int query_cycle [$];
  int worst_forward;
  int responses;

  always @(posedge clk) begin
    if (rst_n && lsu_fwd_valid) begin
      logic [1:0] status;
      int latency;
      responses++;
      status = expect_status.pop_front();
      latency = cycle - query_cycle.pop_front();
      if (latency > worst_forward) begin
        worst_forward = latency;
      end
      if (lsu_fwd_status !== status) begin
        $error("cycle %0d: forwarding status %0d, expected %0d", cycle, lsu_fwd_status, status);
        errors++;
      end
      if (status == FWD_HIT && (lsu_fwd_data !== expect_fwd_data[0] || lsu_fwd_mask !== expect_fwd_mask[0] || lsu_fwd_multi !== expect_fwd_multi[0] || lsu_fwd_poison !== expect_fwd_poison[0])) begin
        $error("cycle %0d: forwarded line or mask differs", cycle);
        errors++;
      end
      void'(expect_fwd_data.pop_front());
      void'(expect_fwd_mask.pop_front());
      void'(expect_fwd_multi.pop_front());
      void'(expect_fwd_poison.pop_front());
    end
  end

  always @(posedge clk) begin
    if (rst_n && lsu_query_valid && lsu_query_ready) begin
      query_cycle.push_back(cycle);
    end
  end

  // Count the answered snoops
  int snoop_cycle [$];
  logic expect_snoop_hit [$];

  always @(posedge clk) begin
    if (rst_n && l2_snoop_valid) begin
      snoop_cycle.push_back(cycle);
    end
    if (rst_n && l2_snoop_resp_valid) begin
      int sent;
      logic hit;
      sent = snoop_cycle.pop_front();
      hit = expect_snoop_hit.pop_front();
      if (cycle - sent != SNOOP_CYCLES || l2_snoop_resp_hit !== hit) begin
        $error("cycle %0d: snoop hit %b after %0d cycles, expected %b after %0d", cycle, l2_snoop_resp_hit, cycle - sent, hit, SNOOP_CYCLES);
        errors++;
      end
    end
  end

  // Stimulus helpers
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [LINE_ADDR_BITS-1:0] line);
    return line[2:0] + line[5:3];
  endfunction

  task automatic allocate(input logic [LINE_ADDR_BITS-1:0] line, input logic [LINE_WORDS-1:0] mask, input logic poison, output logic [BANK_BITS-1:0] bank);
    int entry;
    bank = bank_of(line);
    entry = alloc_count[bank] % ENTRIES;
    model_line[bank][entry] = line;
    model_mask[bank][entry] = mask;
    model_poison[bank][entry] = poison;
    for (int w = 0; w < LINE_WORDS; w++) begin
      model_data[bank][entry][32*w +: 32] = $urandom();
    end
    alloc_count[bank]++;
    alloc_history.push_back(int'(bank));
    expect_line.push_back(line);
    expect_data.push_back(model_data[bank][entry]);
    expect_mask.push_back(mask);
    expect_poison.push_back(poison);
  endtask

  // Push a tile of lines, two per cycle where the row splits
  task automatic push_lines(input logic [LINE_ADDR_BITS-1:0] first_line, input int count, input logic [LINE_ADDR_BITS-1:0] step, input int poison_index = -1);
    logic [LINE_ADDR_BITS-1:0] line;
    logic [BANK_BITS-1:0] bank;
    line = first_line;
    for (int i = 0; i < count; i += 2) begin
      @(negedge clk);
      allocate(line, (i % 3 == 0) ? 16'hffff : 16'h0ff0, i == poison_index, bank);
      oq_push = 2'b01;
      oq_push_bank0 = bank;
      line = line + step;
      if (i + 1 < count) begin
        allocate(line, 16'hffff, 1'b0, bank);
        oq_push = 2'b11;
        oq_push_bank1 = bank;
        line = line + step;
      end
    end
    @(negedge clk);
    oq_push = 2'b00;
  endtask

  // Remove the youngest lines, as a flush does
  task automatic flush_lines(input int count);
    for (int i = 0; i < count; i++) begin
      alloc_count[alloc_history.pop_back()]--;
      void'(expect_line.pop_back());
      void'(expect_data.pop_back());
      void'(expect_mask.pop_back());
      void'(expect_poison.pop_back());
    end
    @(negedge clk);
    flush_oq_valid = 1'b1;
    flush_oq_count = 10'(count);
    @(negedge clk);
    flush_oq_valid = 1'b0;
  endtask

  task automatic commit(input int lines);
    @(negedge clk);
    commit_lines_valid = 1'b1;
    commit_lines = 6'(lines);
    @(negedge clk);
    commit_lines_valid = 1'b0;
  endtask

  task automatic grant_credits(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      l2_credit = 1'b1;
    end
    @(negedge clk);
    l2_credit = 1'b0;
  endtask

  task automatic acknowledge_writes(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      l2_ack = 1'b1;
    end
    @(negedge clk);
    l2_ack = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Send a query and state its expected answer from the bank model
  task automatic query(input logic [LINE_ADDR_BITS-1:0] line, input logic older, input logic [TILE_BITS-1:0] tag, input logic [1:0] status);
    logic [BANK_BITS-1:0] bank;
    logic multi;
    int entry;
    @(negedge clk);
    while (!lsu_query_ready) begin
      @(negedge clk);
    end
    lsu_query_valid = 1'b1;
    lsu_query_line = line;
    lsu_query_older = older;
    lsu_query_tag = tag;
    bank = bank_of(line);
    entry = youngest_match(int'(bank), line[LINE_ADDR_BITS-1:BANK_BITS], multi);
    expect_status.push_back(status);
    expect_fwd_data.push_back(entry >= 0 ? model_data[bank][entry] : '0);
    expect_fwd_mask.push_back(entry >= 0 ? model_mask[bank][entry] : '0);
    expect_fwd_multi.push_back(multi);
    expect_fwd_poison.push_back(entry >= 0 ? model_poison[bank][entry] : 1'b0);
    @(negedge clk);
    lsu_query_valid = 1'b0;
  endtask

  task automatic snoop(input logic [LINE_ADDR_BITS-1:0] line, input logic hit);
    @(negedge clk);
    l2_snoop_valid = 1'b1;
    l2_snoop_line = line;
    expect_snoop_hit.push_back(hit);
    @(negedge clk);
    l2_snoop_valid = 1'b0;
  endtask

  // Ring master with one packet on the ring
  task automatic ring_access(input logic write, input logic [3:0] addr, input logic [31:0] data, output logic error, output logic [31:0] read_data);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_resp = 1'b0;
    ring_in_error = 1'b0;
    ring_in_id = RING_NODE;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (!(ring_out_valid && ring_out_resp) && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == 20 || ring_out_id != RING_NODE || ring_out_addr != addr || ring_out_write != write) begin
      $error("ring access to %0d got no matching response", addr);
      errors++;
    end
    error = ring_out_error;
    read_data = ring_out_data;
  endtask

  task automatic ring_expect(input logic [3:0] addr, input logic [31:0] value);
    logic error;
    logic [31:0] data;
    ring_access(1'b0, addr, 32'd0, error, data);
    if (error || data !== value) begin
      $error("register %0d read %h error %b, expected %h", addr, data, error, value);
      errors++;
    end
  endtask

  task automatic ring_write(input logic [3:0] addr, input logic [31:0] value);
    logic error;
    logic [31:0] data;
    ring_access(1'b1, addr, value, error, data);
    if (error) begin
      $error("write of register %0d answered with an error", addr);
      errors++;
    end
  endtask

  // Directed sequence
  logic ring_error;
  logic [31:0] ring_data;
  int retries_seen;

  always @(posedge clk) begin
    if (rst_n && lsu_fwd_valid && lsu_fwd_status == FWD_RETRY) begin
      retries_seen++;
    end
  end

  initial begin
    logic [BANK_BITS-1:0] bank;
    errors = 0;
    cycle = 0;
    l2_writes = 0;
    responses = 0;
    worst_forward = 0;
    acks_sent = 0;
    retries_seen = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sched_wr_banks = '0;
    oq_push = '0;
    oq_push_bank0 = '0;
    oq_push_bank1 = '0;
    flush_oq_valid = 1'b0;
    flush_oq_count = '0;
    commit_lines_valid = 1'b0;
    commit_lines = '0;
    flush_busy = 1'b0;
    tile_live = '0;
    tile_committed = '0;
    tile_done = '0;
    live_count = '0;
    ev_fault = 1'b0;
    ev_protocol = 2'd0;
    ev_flush = 1'b0;
    l2_credit = 1'b0;
    l2_ack = 1'b0;
    l2_snoop_valid = 1'b0;
    l2_snoop_line = '0;
    lsu_query_valid = 1'b0;
    lsu_query_line = '0;
    lsu_query_older = 1'b0;
    lsu_query_tag = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_resp = 1'b0;
    ring_in_error = 1'b0;
    ring_in_id = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      alloc_count[b] = 0;
      drain_count[b] = 0;
      free_count[b] = 0;
    end

    $display("reset");
    wait_cycles(70);
    if (lsu_query_ready !== 1'b0) begin
      $error("lsu_query_ready is not low during reset");
      errors++;
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(2);

    $display("drain: stride-64 lines wait for their commit and credits");
    push_lines(42'h1000, 12, 42'd1, 4);
    wait_cycles(10);
    if (l2_writes != 0 || buffered_lines != 12) begin
      $error("lines drained before their commit, or %0d lines buffered", buffered_lines);
      errors++;
    end
    commit(12);
    wait_cycles(10);
    if (l2_writes != 0) begin
      $error("lines drained without credits");
      errors++;
    end
    grant_credits(5);
    wait_cycles(12);
    if (l2_writes != 5) begin
      $error("%0d lines drained on 5 credits", l2_writes);
      errors++;
    end
    grant_credits(7);
    wait_cycles(12);

    $display("drain: writes take the head bank's slot for one cycle at most");
    push_lines(42'h2000, 8, 42'd1);
    commit(8);
    @(negedge clk);
    sched_wr_banks = 8'hff;
    held_cycles = 0;
    grant_credits(8);
    wait_cycles(2);
    if (l2_writes >= 20) begin
      $error("every line drained although writes held every bank");
      errors++;
    end
    wait_cycles(14);
    sched_wr_banks = '0;
    if (l2_writes != 20) begin
      $error("%0d of 20 lines written to the L2 while writes wanted every bank", l2_writes);
      errors++;
    end
    if (held_cycles < 8) begin
      $error("writes held in %0d cycles for 8 lines that lost their slot", held_cycles);
      errors++;
    end

    $display("drain: same-bank stride of 4 KB lines");
    push_lines(42'h3000, 6, 42'h40);
    commit(6);
    grant_credits(6);
    wait_cycles(14);

    $display("flush: roll back the tail and drain what follows");
    push_lines(42'h4000, 5, 42'd3);
    flush_lines(3);
    wait_cycles(2);
    if (buffered_lines != 28) begin
      $error("%0d lines buffered after the flush, expected 28", buffered_lines);
      errors++;
    end
    push_lines(42'h4800, 4, 42'd1);
    commit(6);
    grant_credits(6);
    wait_cycles(14);
    if (l2_writes != 32) begin
      $error("%0d of 32 lines written to the L2", l2_writes);
      errors++;
    end

    $display("drain: stop at the last committed line");
    allocate(42'h4400, 16'hffff, 1'b0, bank);
    @(negedge clk);
    oq_push = 2'b10;
    oq_push_bank0 = bank + 3'd3;
    oq_push_bank1 = bank;
    @(negedge clk);
    oq_push = 2'b00;
    push_lines(42'h4410, 3, 42'd1);
    commit(2);
    grant_credits(4);
    wait_cycles(12);
    if (l2_writes != 34) begin
      $error("%0d of 34 lines written to the L2 with two lines committed", l2_writes);
      errors++;
    end
    commit(2);
    wait_cycles(12);
    if (l2_writes != 36) begin
      $error("%0d of 36 lines written to the L2", l2_writes);
      errors++;
    end

    $display("acknowledge: free the oldest entries in order");
    acknowledge_writes(36);
    wait_cycles(10);
    if (buffered_lines != 0) begin
      $error("%0d lines still buffered after every acknowledgement", buffered_lines);
      errors++;
    end

    $display("forwarding: queries meet drains in one bank");
    push_lines(42'h8000, 6, 42'h40);
    commit(6);
    fork
      grant_credits(6);
      repeat (4) begin
        query(42'h8000, 1'b0, 5'd0, FWD_HIT);
      end
    join
    wait_cycles(14);
    acknowledge_writes(6);
    wait_cycles(10);
    if (responses != 4 || l2_writes != 42 || buffered_lines != 0) begin
      $error("%0d responses, %0d L2 writes and %0d lines left, expected 4, 42 and 0", responses, l2_writes, buffered_lines);
      errors++;
    end

    $display("forwarding: hits and misses at %0d cycles", FORWARD_CYCLES);
    worst_forward = 0;
    push_lines(42'h5000, 8, 42'd1);
    allocate(42'h5001, 16'h000f, 1'b1, bank);
    @(negedge clk);
    oq_push = 2'b01;
    oq_push_bank0 = bank;
    @(negedge clk);
    oq_push = 2'b00;
    wait_cycles(4);
    query(42'h5003, 1'b0, 5'd0, FWD_HIT);
    query(42'h5001, 1'b0, 5'd0, FWD_HIT);
    query(42'h6003, 1'b0, 5'd0, FWD_MISS);
    wait_cycles(10);
    if (worst_forward != FORWARD_CYCLES) begin
      $error("uncontended forwarding took %0d cycles", worst_forward);
      errors++;
    end

    $display("forwarding: retry for an older tile that is not done");
    tile_live = 32'h0000_0030;
    tile_done = 32'h0000_0010;
    query(42'h5003, 1'b1, 5'd5, FWD_RETRY);
    query(42'h5003, 1'b1, 5'd4, FWD_HIT);
    query(42'h5003, 1'b1, 5'd21, FWD_HIT);
    query(42'h5003, 1'b1, 5'd20, FWD_RETRY);
    query(42'h5003, 1'b0, 5'd5, FWD_HIT);
    tile_committed = 32'h0000_0020;
    query(42'h5003, 1'b1, 5'd5, FWD_HIT);
    @(negedge clk);
    flush_busy = 1'b1;
    query(42'h5004, 1'b0, 5'd0, FWD_RETRY);
    @(negedge clk);
    flush_busy = 1'b0;
    wait_cycles(10);

    $display("forwarding: queries wait for a free slot and keep their order");
    worst_forward = 0;
    @(negedge clk);
    sched_wr_banks = 8'hff;
    fork
      begin
        query(42'h5002, 1'b0, 5'd0, FWD_HIT);
        query(42'h5005, 1'b0, 5'd0, FWD_HIT);
        tile_committed = '0;
        query(42'h5005, 1'b1, 5'd5, FWD_RETRY);
        query(42'h6005, 1'b0, 5'd0, FWD_MISS);
        query(42'h5006, 1'b0, 5'd0, FWD_HIT);
        query(42'h5007, 1'b0, 5'd0, FWD_HIT);
      end
      begin
        wait_cycles(9);
        if (lsu_query_ready) begin
          $error("lsu_query_ready high with a full queue");
          errors++;
        end
        sched_wr_banks = '0;
      end
    join
    wait_cycles(12);
    if (responses != 20 || worst_forward <= FORWARD_CYCLES) begin
      $error("%0d responses, worst latency %0d under contention", responses, worst_forward);
      errors++;
    end

    $display("forwarding: a query refused 15 times takes its slot ahead of the write");
    sched_wr_banks = 8'hff;
    held_cycles = 0;
    worst_forward = 0;
    query(42'h5006, 1'b0, 5'd0, FWD_HIT);
    wait_cycles(OVERDUE_CYCLES + 1);
    sched_wr_banks = '0;
    if (responses != 21 || worst_forward > OVERDUE_CYCLES || held_cycles != 1) begin
      $error("%0d responses, latency %0d and %0d held writes with every bank written", responses, worst_forward, held_cycles);
      errors++;
    end

    $display("snoop: hits and misses at %0d cycles", SNOOP_CYCLES);
    snoop(42'h5003, 1'b1);
    snoop(42'h7003, 1'b0);
    @(negedge clk);
    l2_snoop_valid = 1'b1;
    l2_snoop_line = 42'h5001;
    expect_snoop_hit.push_back(1'b1);
    @(negedge clk);
    l2_snoop_line = 42'h5011;
    expect_snoop_hit.push_back(1'b0);
    @(negedge clk);
    l2_snoop_valid = 1'b0;
    wait_cycles(8);

    $display("ring: identification, configuration and errors");
    ring_expect(4'd0, 32'h5453_4201);
    ring_expect(4'd1, 32'h0000_0003);
    ring_write(4'd1, 32'h0000_0005);
    ring_expect(4'd1, 32'h0000_0005);
    if (cfg_drain_enable || !cfg_parity_inject || !cfg_parity_check) begin
      $error("CTRL outputs do not follow the register");
      errors++;
    end
    ring_write(4'd1, 32'h0000_0003);
    ring_access(1'b0, 4'd9, 32'd0, ring_error, ring_data);
    if (!ring_error) begin
      $error("read of register 9 answered without an error");
      errors++;
    end

    $display("ring: pass-through with one cycle of delay");
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_id = 6'd3;
    ring_in_addr = 4'd7;
    ring_in_data = 32'hcafe_f00d;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!ring_out_valid || ring_out_id != 6'd3 || ring_out_data != 32'hcafe_f00d || ring_out_resp) begin
      $error("packet for node 3 not passed on");
      errors++;
    end

    $display("ring: status and counters");
    ring_expect(4'd2, 32'h0000_0009);
    live_count = 5'd3;
    flush_busy = 1'b1;
    ring_expect(4'd2, 32'h0025_0009);
    flush_busy = 1'b0;
    live_count = 5'd0;
    ring_expect(4'd7, 32'(retries_seen));
    ring_expect(4'd3, 32'd2);
    ring_write(4'd7, 32'd0);
    ring_expect(4'd7, 32'd0);
    @(negedge clk);
    ev_fault = 1'b1;
    ev_protocol = 2'd1;
    wait_cycles(3);
    ev_protocol = 2'd0;
    ev_flush = 1'b1;
    @(negedge clk);
    ev_flush = 1'b0;
    wait_cycles(65536);
    ev_fault = 1'b0;
    ring_expect(4'd4, 32'h0000_ffff);
    ring_expect(4'd5, 32'd3);
    ring_expect(4'd6, 32'd1);

    $display("ring: error while the core domain is in reset");
    if (expect_line.size() != 9 || buffered_lines != 9) begin
      $error("%0d lines expected and %0d buffered before the reset, expected 9", expect_line.size(), buffered_lines);
      errors++;
    end
    expect_line.delete();
    @(negedge clk);
    rst_n = 1'b0;
    ring_access(1'b0, 4'd0, 32'd0, ring_error, ring_data);
    if (!ring_error) begin
      $error("access during a core reset answered without an error");
      errors++;
    end
    wait_cycles(70);
    rst_n = 1'b1;
    wait_cycles(40);
    ring_expect(4'd0, 32'h5453_4201);
    ring_expect(4'd4, 32'd0);

    $display("ring: a ring reset leaves the registers unchanged");
    ring_write(4'd1, 32'h0000_0001);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_expect(4'd1, 32'h0000_0001);

    if (expect_line.size() != 0 || expect_status.size() != 0 || expect_snoop_hit.size() != 0) begin
      $error("responses missing: %0d L2 writes, %0d queries, %0d snoops", expect_line.size(), expect_status.size(), expect_snoop_hit.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: %0d L2 writes, %0d forwarding responses", l2_writes, responses);
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
