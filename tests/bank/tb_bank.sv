// Bank partition unit test
module tb_bank;
  import tsb_pkg::*;

  typedef struct packed {
    logic hit;
    logic multi;
    logic poison;
    logic line;
    logic [LINE_WORDS-1:0] mask;
    logic [CAM_TAG_BITS-1:0] tag;
    logic [LINE_BITS-1:0] data;
  } read_expect_t;

  logic clk;
  logic rst_n = 1'b0;

  logic wr_valid;
  logic wr_alloc;
  logic [LINE_WORDS-1:0] wr_mask;
  logic [LINE_BITS-1:0] wr_data;
  logic [TILE_BITS-1:0] wr_tile;
  logic [SLOT_BITS-1:0] wr_slot;
  logic wr_translated;
  logic wr_fault;
  logic [PPN_BITS-1:0] wr_ppn;
  logic [2:0] wr_offset;
  logic drain_valid;
  logic free_valid;
  logic fwd_valid;
  logic [CAM_TAG_BITS-1:0] fwd_tag;
  logic fwd_older;
  logic [TILE_BITS-1:0] fwd_tile;
  logic snoop_valid;
  logic [CAM_TAG_BITS-1:0] snoop_tag;
  logic xlate_valid;
  logic [SLOT_BITS-1:0] xlate_slot;
  logic [PPN_BITS-1:0] xlate_ppn;
  logic xlate_fault;
  logic commit_valid;
  logic [TILE_BITS-1:0] commit_tile;
  logic flush_valid;
  logic [TILE_BITS-1:0] flush_tile;
  logic cfg_parity_check;
  logic cfg_parity_inject;
  logic [BANK_CHAINS-1:0] scan_out;

  logic rd_valid;
  logic [LINE_BITS-1:0] rd_data;
  logic [LINE_WORDS-1:0] rd_mask;
  logic [CAM_TAG_BITS-1:0] rd_tag;
  logic rd_hit;
  logic rd_multi;
  logic rd_poison;
  logic snoop_hit;
  logic flush_done;
  logic [ENTRY_BITS:0] flush_count;
  logic parity_error;

  int cycle;
  bit checking = 1'b0;
  int errors = 0;
  int checks = 0;

  read_expect_t expected_read [int];
  bit macro_edge_taken [int];
  bit expected_snoop [int];
  int expected_flush [int];

  logic [LINE_BITS-1:0] model_line [ENTRIES];
  logic [LINE_WORDS-1:0] model_mask [ENTRIES];
  logic [CAM_TAG_BITS-1:0] model_tag [ENTRIES];
  logic [SLOT_BITS-1:0] model_slot [ENTRIES];
  bit model_waiting [ENTRIES];
  int tail = 0;
  int drain_index = 0;

  tsb_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .wr_valid(wr_valid),
    .wr_alloc(wr_alloc),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .wr_offset(wr_offset),
    .drain_valid(drain_valid),
    .free_valid(free_valid),
    .fwd_valid(fwd_valid),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .snoop_valid(snoop_valid),
    .snoop_tag(snoop_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .cfg_parity_check(cfg_parity_check),
    .cfg_parity_inject(cfg_parity_inject),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_mask(rd_mask),
    .rd_tag(rd_tag),
    .rd_hit(rd_hit),
    .rd_multi(rd_multi),
    .rd_poison(rd_poison),
    .snoop_hit(snoop_hit),
    .flush_done(flush_done),
    .flush_count(flush_count),
    .parity_error(parity_error)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record one comparison
  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Compare the outputs of this cycle with what was expected
  always @(negedge clk) begin
    if (checking) begin
      if (expected_read.exists(cycle)) begin
        read_expect_t expect_now;
        expect_now = expected_read[cycle];
        check(rd_valid === 1'b1, "rd_valid missing");
        check(rd_hit === expect_now.hit, $sformatf("rd_hit %b, expected %b", rd_hit, expect_now.hit));
        check(rd_multi === expect_now.multi, $sformatf("rd_multi %b, expected %b", rd_multi, expect_now.multi));
        check(rd_poison === expect_now.poison, $sformatf("rd_poison %b, expected %b", rd_poison, expect_now.poison));
        check(parity_error === expect_now.poison, $sformatf("parity_error %b, expected %b", parity_error, expect_now.poison));
        if (expect_now.line) begin
          check(rd_mask === expect_now.mask, $sformatf("rd_mask %h, expected %h", rd_mask, expect_now.mask));
          check(rd_tag === expect_now.tag, $sformatf("rd_tag %h, expected %h", rd_tag, expect_now.tag));
          check(rd_data === expect_now.data, $sformatf("rd_data %h, expected %h", rd_data, expect_now.data));
        end
        expected_read.delete(cycle);
      end else begin
        check(rd_valid === 1'b0, "unexpected rd_valid");
        check(parity_error === 1'b0, "unexpected parity_error");
      end
      if (expected_snoop.exists(cycle)) begin
        check(snoop_hit === expected_snoop[cycle], $sformatf("snoop_hit %b, expected %b", snoop_hit, expected_snoop[cycle]));
        expected_snoop.delete(cycle);
      end else begin
        check(snoop_hit === 1'b0, "unexpected snoop_hit");
      end
      if (expected_flush.exists(cycle)) begin
        check(flush_done === 1'b1, "flush_done missing");
        check(flush_count === (ENTRY_BITS + 1)'(expected_flush[cycle]), $sformatf("flush_count %0d, expected %0d", flush_count, expected_flush[cycle]));
        expected_flush.delete(cycle);
      end else begin
        check(flush_done === 1'b0, "unexpected flush_done");
      end
      check(scan_out === '0, "scan_out not tied low");
    end
  end

  // Build a recognisable line from a seed
  function automatic logic [LINE_BITS-1:0] make_line(input int seed);
    logic [LINE_BITS-1:0] line;
    for (int w = 0; w < LINE_WORDS; w++) begin
      line[32*w +: 32] = 32'(seed) * 32'h9E3779B1 ^ 32'(w) * 32'h01010101 ^ 32'h5A5A0000;
    end
    return line;
  endfunction

  // Join a page and line offset into a CAM tag
  function automatic logic [CAM_TAG_BITS-1:0] make_tag(input logic [PPN_BITS-1:0] ppn, input logic [2:0] offset);
    return {ppn, offset};
  endfunction

  // Keep the top's rule of one macro access per edge
  task automatic take_macro_edge(input int edge_cycle, input string what);
    check(!macro_edge_taken.exists(edge_cycle), $sformatf("test schedules a second macro access (%s) for cycle %0d", what, edge_cycle));
    macro_edge_taken[edge_cycle] = 1'b1;
  endtask

  // Clear every request after the edge
  task automatic idle();
    wr_valid = 1'b0;
    wr_alloc = 1'b0;
    wr_mask = '0;
    wr_data = '0;
    wr_tile = '0;
    wr_slot = '0;
    wr_translated = 1'b0;
    wr_fault = 1'b0;
    wr_ppn = '0;
    wr_offset = '0;
    drain_valid = 1'b0;
    free_valid = 1'b0;
    fwd_valid = 1'b0;
    fwd_tag = '0;
    fwd_older = 1'b0;
    fwd_tile = '0;
    snoop_valid = 1'b0;
    snoop_tag = '0;
    xlate_valid = 1'b0;
    xlate_slot = '0;
    xlate_ppn = '0;
    xlate_fault = 1'b0;
    commit_valid = 1'b0;
    commit_tile = '0;
    flush_valid = 1'b0;
    flush_tile = '0;
    cfg_parity_inject = 1'b0;
  endtask

  // Advance one cycle
  task automatic tick(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      idle();
    end
  endtask

  // Allocate a new entry at the tail
  task automatic write_new(input logic [TILE_BITS-1:0] tile, input logic [SLOT_BITS-1:0] slot,
                           input bit translated, input bit fault,
                           input logic [PPN_BITS-1:0] ppn, input logic [2:0] offset,
                           input logic [LINE_WORDS-1:0] mask, input logic [LINE_BITS-1:0] data);
    take_macro_edge(cycle + 2, "write");
    wr_valid = 1'b1;
    wr_alloc = 1'b1;
    wr_tile = tile;
    wr_slot = slot;
    wr_translated = translated;
    wr_fault = fault;
    wr_ppn = ppn;
    wr_offset = offset;
    wr_mask = mask;
    wr_data = data;
    model_line[tail] = '0;
    for (int w = 0; w < LINE_WORDS; w++) begin
      if (mask[w]) begin
        model_line[tail][32*w +: 32] = data[32*w +: 32];
      end
    end
    model_mask[tail] = mask;
    model_tag[tail] = make_tag(ppn, offset);
    model_slot[tail] = slot;
    model_waiting[tail] = !translated;
    tail = (tail + 1) % ENTRIES;
  endtask

  // Merge a row part into the youngest entry
  task automatic write_merge(input logic [LINE_WORDS-1:0] mask, input logic [LINE_BITS-1:0] data);
    logic [ENTRY_BITS-1:0] youngest;
    youngest = ENTRY_BITS'((tail + ENTRIES - 1) % ENTRIES);
    take_macro_edge(cycle + 2, "merge");
    wr_valid = 1'b1;
    wr_alloc = 1'b0;
    wr_mask = mask;
    wr_data = data;
    for (int w = 0; w < LINE_WORDS; w++) begin
      if (mask[w]) begin
        model_line[youngest][32*w +: 32] = data[32*w +: 32];
      end
    end
    model_mask[youngest] = model_mask[youngest] | mask;
  endtask

  // Broadcast a translation and apply it to the model
  task automatic translate(input logic [SLOT_BITS-1:0] slot, input logic [PPN_BITS-1:0] ppn, input bit fault);
    xlate_valid = 1'b1;
    xlate_slot = slot;
    xlate_ppn = ppn;
    xlate_fault = fault;
    for (int e = 0; e < ENTRIES; e++) begin
      if (model_waiting[e] && model_slot[e] == slot) begin
        model_waiting[e] = 1'b0;
        model_tag[e][CAM_TAG_BITS-1:3] = ppn;
      end
    end
  endtask

  // Commit a tile
  task automatic commit(input logic [TILE_BITS-1:0] tile);
    commit_valid = 1'b1;
    commit_tile = tile;
  endtask

  // Flush and expect the count at B+2
  task automatic flush(input logic [TILE_BITS-1:0] tile, input int removed);
    flush_valid = 1'b1;
    flush_tile = tile;
    expected_flush[cycle + 3] = removed;
    tail = (tail + ENTRIES - removed) % ENTRIES;
  endtask

  // Drain the entry at the drain pointer and expect it at B+2
  task automatic drain(input bit poison = 1'b0);
    read_expect_t expect_read;
    take_macro_edge(cycle + 2, "drain");
    drain_valid = 1'b1;
    expect_read.hit = 1'b0;
    expect_read.multi = 1'b0;
    expect_read.poison = poison;
    expect_read.line = 1'b1;
    expect_read.mask = model_mask[drain_index];
    expect_read.tag = model_tag[drain_index];
    expect_read.data = model_line[drain_index];
    expected_read[cycle + 3] = expect_read;
    drain_index = (drain_index + 1) % ENTRIES;
  endtask

  // Free the oldest entry
  task automatic free_oldest();
    free_valid = 1'b1;
  endtask

  // Query and expect the entry (or a miss when negative) at B+3
  task automatic query(input logic [CAM_TAG_BITS-1:0] tag, input bit older, input logic [TILE_BITS-1:0] tile,
                       input int entry, input bit multi = 1'b0, input bit poison = 1'b0);
    read_expect_t expect_read;
    take_macro_edge(cycle + 3, "query");
    fwd_valid = 1'b1;
    fwd_tag = tag;
    fwd_older = older;
    fwd_tile = tile;
    expect_read.hit = (entry >= 0);
    expect_read.multi = multi;
    expect_read.poison = poison;
    expect_read.line = (entry >= 0);
    expect_read.mask = '0;
    expect_read.tag = tag;
    expect_read.data = '0;
    if (entry >= 0) begin
      expect_read.mask = model_mask[entry];
      expect_read.data = model_line[entry];
    end
    expected_read[cycle + 4] = expect_read;
  endtask

  // Snoop and expect the answer at B+1
  task automatic snoop(input logic [CAM_TAG_BITS-1:0] tag, input bit hit);
    snoop_valid = 1'b1;
    snoop_tag = tag;
    expected_snoop[cycle + 2] = hit;
  endtask

  // Wait for every expected result
  task automatic settle();
    tick(6);
    check(expected_read.num() == 0 && expected_snoop.num() == 0 && expected_flush.num() == 0,
          "expected results still pending");
  endtask

  // Announce a group of steps
  task automatic section(input string name);
    $display("cycle %0d: %s", cycle, name);
  endtask

  localparam logic [PPN_BITS-1:0] PAGE_A = 36'h1_2345_6789;
  localparam logic [PPN_BITS-1:0] PAGE_B = 36'h2_0000_0B0B;
  localparam logic [PPN_BITS-1:0] PAGE_C = 36'h3_C0C0_C0C0;
  localparam logic [PPN_BITS-1:0] PAGE_D = 36'h4_DDDD_0000;
  localparam logic [PPN_BITS-1:0] PAGE_E = 36'h5_0000_EEEE;
  localparam logic [PPN_BITS-1:0] PAGE_X = 36'hA_AAAA_5555;

  initial begin
    idle();
    cfg_parity_check = 1'b1;

    section("reset");
    tick(4);
    rst_n = 1'b1;
    tick(2);
    checking = 1'b1;
    tick(2);

    section("allocate, merge and translate");
    write_new(5'd1, 3'd0, 1'b1, 1'b0, PAGE_A, 3'd1, 16'h000F, make_line(1));
    tick();
    write_merge(16'h00F0, make_line(2));
    tick();
    write_new(5'd1, 3'd2, 1'b0, 1'b0, '0, 3'd2, 16'hFFFF, make_line(3));
    tick();
    snoop(make_tag(PAGE_A, 3'd1), 1'b1);
    tick();
    snoop(make_tag(PAGE_B, 3'd2), 1'b0);
    write_new(5'd1, 3'd3, 1'b0, 1'b0, '0, 3'd3, 16'hF00F, make_line(4));
    translate(3'd3, PAGE_C, 1'b0);
    tick();
    snoop(make_tag(PAGE_C, 3'd3), 1'b1);
    translate(3'd2, PAGE_B, 1'b0);
    tick();
    snoop(make_tag(PAGE_B, 3'd2), 1'b1);
    write_new(5'd2, 3'd4, 1'b0, 1'b0, '0, 3'd4, 16'h0001, make_line(5));
    tick();
    translate(3'd4, PAGE_D, 1'b1);
    tick(2);
    snoop(make_tag(PAGE_D, 3'd4), 1'b0);
    tick();
    snoop(make_tag(PAGE_A, 3'd2), 1'b0);
    settle();

    section("forwarding by tile age");
    query(make_tag(PAGE_A, 3'd1), 1'b1, 5'd1, 0);
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b1, 5'd0, -1);
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b0, 5'd1, -1);
    tick();
    query(make_tag(PAGE_D, 3'd4), 1'b1, 5'd2, -1);
    tick(2);
    write_new(5'd3, 3'd5, 1'b1, 1'b0, PAGE_A, 3'd1, 16'h0F00, make_line(6));
    tick(2);
    query(make_tag(PAGE_A, 3'd1), 1'b1, 5'd3, 4, 1'b1);
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b1, 5'd2, 0);
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b1, 5'd17, 4);
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b1, 5'd19, -1);
    settle();

    section("commit and drain");
    commit(5'd1);
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b0, 5'd0, 0);
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b1, 5'd0, 0);
    tick(2);
    drain();
    tick();
    drain();
    tick();
    drain();
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b0, 5'd0, 0);
    tick();
    snoop(make_tag(PAGE_C, 3'd3), 1'b1);
    free_oldest();
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b0, 5'd0, -1);
    snoop(make_tag(PAGE_A, 3'd1), 1'b1);
    tick();
    snoop(make_tag(PAGE_B, 3'd2), 1'b1);
    settle();

    section("flush");
    flush(5'd2, 2);
    tick();
    query(make_tag(PAGE_A, 3'd1), 1'b1, 5'd3, -1);
    tick(4);
    write_new(5'd5, 3'd6, 1'b1, 1'b0, PAGE_E, 3'd0, 16'hFFFF, make_line(7));
    tick();
    snoop(make_tag(PAGE_D, 3'd4), 1'b0);
    commit(5'd5);
    tick();
    drain();
    tick();
    free_oldest();
    tick();
    free_oldest();
    tick();
    free_oldest();
    settle();

    section("flush of a partly committed buffer");
    write_new(5'd6, 3'd0, 1'b1, 1'b0, PAGE_X, 3'd6, 16'h00FF, make_line(8));
    tick();
    write_new(5'd7, 3'd0, 1'b1, 1'b0, PAGE_X, 3'd7, 16'hFF00, make_line(9));
    tick();
    commit(5'd6);
    tick();
    flush(5'd6, 1);
    tick(4);
    query(make_tag(PAGE_X, 3'd7), 1'b1, 5'd7, -1);
    tick();
    query(make_tag(PAGE_X, 3'd6), 1'b0, 5'd0, 4);
    tick(2);
    drain();
    tick();
    free_oldest();
    settle();

    section("wrap of the buffer");
    while (tail != ENTRIES - 2) begin
      write_new(5'd8, 3'd1, 1'b1, 1'b0, 36'h100 + 36'(tail), 3'd0, 16'hFFFF, make_line(100 + tail));
      tick();
      commit(5'd8);
      tick();
      drain();
      tick();
      free_oldest();
      tick();
    end
    settle();
    write_new(5'd9, 3'd1, 1'b1, 1'b0, PAGE_X, 3'd5, 16'h0003, make_line(200));
    tick();
    write_new(5'd9, 3'd1, 1'b1, 1'b0, PAGE_B, 3'd5, 16'h000C, make_line(201));
    tick();
    write_new(5'd10, 3'd1, 1'b1, 1'b0, PAGE_X, 3'd5, 16'h0030, make_line(202));
    tick();
    write_new(5'd10, 3'd1, 1'b1, 1'b0, PAGE_C, 3'd5, 16'h00C0, make_line(203));
    tick(2);
    query(make_tag(PAGE_X, 3'd5), 1'b1, 5'd10, 0, 1'b1);
    tick();
    query(make_tag(PAGE_X, 3'd5), 1'b1, 5'd9, ENTRIES - 2);
    tick();
    commit(5'd9);
    tick();
    query(make_tag(PAGE_X, 3'd5), 1'b0, 5'd0, ENTRIES - 2);
    tick();
    commit(5'd10);
    tick();
    query(make_tag(PAGE_X, 3'd5), 1'b0, 5'd0, 0, 1'b1);
    tick();
    snoop(make_tag(PAGE_C, 3'd5), 1'b1);
    settle();

    section("back-to-back queries and snoops");
    query(make_tag(PAGE_X, 3'd5), 1'b0, 5'd0, 0, 1'b1);
    snoop(make_tag(PAGE_B, 3'd5), 1'b1);
    tick();
    query(make_tag(PAGE_B, 3'd5), 1'b0, 5'd0, ENTRIES - 1);
    snoop(make_tag(PAGE_B, 3'd4), 1'b0);
    tick();
    query(make_tag(PAGE_C, 3'd5), 1'b0, 5'd0, 1);
    snoop(make_tag(PAGE_X, 3'd5), 1'b1);
    tick();
    query(make_tag(PAGE_E, 3'd5), 1'b0, 5'd0, -1);
    tick();
    query(make_tag(PAGE_X, 3'd5), 1'b0, 5'd0, 0, 1'b1);
    settle();

    section("drains between writes");
    drain();
    tick();
    write_new(5'd11, 3'd2, 1'b0, 1'b0, '0, 3'd1, 16'h1111, make_line(300));
    tick();
    drain();
    tick();
    translate(3'd2, PAGE_D, 1'b0);
    write_merge(16'h2222, make_line(301));
    tick();
    drain();
    tick();
    query(make_tag(PAGE_D, 3'd1), 1'b1, 5'd11, 2);
    settle();

    section("parity");
    cfg_parity_inject = 1'b1;
    write_new(5'd12, 3'd3, 1'b1, 1'b0, PAGE_E, 3'd2, 16'h8001, make_line(400));
    tick(2);
    query(make_tag(PAGE_E, 3'd2), 1'b1, 5'd12, 3, 1'b0, 1'b1);
    tick(5);
    cfg_parity_check = 1'b0;
    tick();
    query(make_tag(PAGE_E, 3'd2), 1'b1, 5'd12, 3, 1'b0, 1'b0);
    tick(5);
    cfg_parity_check = 1'b1;
    commit(5'd11);
    tick();
    commit(5'd12);
    tick();
    drain();
    tick();
    drain();
    tick();
    drain(1'b1);
    settle();

    if (errors == 0 && checks > 0) begin
      $display("%0d passed, 0 failed", checks);
      $finish;
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "bank unit test failed");
    end
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $fatal(1, "bank unit test timed out");
  end

endmodule
