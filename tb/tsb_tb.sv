// Top-level testbench
`timescale 1ns/1ps
module tsb_tb;

  import tsb_pkg::*;
  import tsb_ref_model::*;
  import tsb_tb_pkg::*;

  localparam logic [5:0] NODE = 6'd9;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CORE_RESET_RING_CYCLES = 6;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_RESET_CORE_CYCLES = 8;
  localparam longint unsigned FIRST_PAGE = 36'h00001_0000;
  localparam int CONFLICT_PHASES = 16;

  // Rows and lines per 1000 cycles that each stream keeps after a fill, at the two acknowledgement
  // latencies of its refill phases (specification, section Throughput)
  localparam int REFILL_STREAMS = 5;
  localparam int REFILL_LATENCY [REFILL_STREAMS][2] = '{'{12, 13}, '{12, 13}, '{12, 13}, '{12, 13}, '{0, 12}};
  localparam int REFILL_RATE [REFILL_STREAMS][2] = '{'{1000, 1000}, '{1000, 1000}, '{1000, 1000}, '{1000, 1000}, '{1000, 858}};
  localparam int REFILL_TILES = 90;
  localparam int REFILL_SHORT_TILES = 1700;
  localparam int REFILL_SETTLE = 150;
  localparam int REFILL_WINDOW = 600;

  // The tags admit 2-row tiles in bursts, so a window's edges can cut several rows or lines from a burst.
  // Measure that stream over a longer window to keep the edges within the one row or line allowed.
  localparam int REFILL_SHORT_WINDOW = 3000;
  localparam int REFILL_CONTENDED_WINDOW = 800;

  // Lines per 1000 cycles under constant contention for streams whose lines alternate between two banks
  localparam int CONTENDED_2K_RATE = 937;
  localparam int STRIDE2K_CONTENDED_WINDOW = 1600;
  localparam int STRIDE2K_QUIET_WINDOW = 600;
  localparam int SHORT_TILES = 1200;
  localparam int SHORT_TILE_ACK = 0;
  localparam int SHORT_TILE_CONTENDED_WINDOW = 1600;

  // Page-crossing tiles and the overdue queries that must meet them
  localparam int CROSSING_TILES = 16;
  localparam int CROSSING_OVERDUE_MIN = 20;

  // Latency of a query with no query ahead of it that waits for a row in the first stage
  localparam int STALLED_QUERY_LIMIT = FWD_LATENCY + FWD_REFUSAL_LIMIT;

  // Latest done report of a tile whose rows wait out a flush. Its rows leave the input queue one per cycle
  // from the edge after the acknowledgement and reach their macro writes 5 edges after the queue head,
  // each one edge later where a drain that lost its slot goes first. A page response reaches the entries
  // 3 edges after it is sampled. Done is set at the next edge, the report register takes one more, and
  // the report of another tile that became done at the same edge may go first.
  localparam int QUEUE_TO_WRITE = 5;
  localparam int WRITE_TO_REPORT = 3;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_out;
  core_in_t core_in;
  core_out_t core_out;
  ring_packet_t ring_in;
  ring_packet_t ring_out;
  real period_ns;
  string test_name;
  int seed;
  int watchdog_cycles;
  int ring_cycle;
  tsb_env env;

  // Arguments of a constructor are computed beforehand, because the simulator can lose a function's result there
  address_t tile_base;

  // Engine outputs
  logic mx_credit;
  logic lsu_ready;
  logic lsu_flush_ack;
  logic lsu_done_valid;
  logic [TILE_BITS-1:0] lsu_done_tag;
  logic lsu_done_fault;
  logic lsu_drained_valid;
  logic [TILE_BITS-1:0] lsu_drained_tag;
  logic lsu_query_ready;
  logic lsu_fwd_valid;
  logic [1:0] lsu_fwd_status;
  logic [LINE_BITS-1:0] lsu_fwd_data;
  logic [LINE_WORDS-1:0] lsu_fwd_mask;
  logic lsu_fwd_multi;
  logic lsu_fwd_poison;
  logic tlb_req_valid;
  logic [SLOT_BITS-1:0] tlb_req_slot;
  logic [PPN_BITS-1:0] tlb_req_vpn;
  logic l2_ready;
  logic l2_wr_valid;
  logic [LINE_ADDR_BITS-1:0] l2_wr_line;
  logic [LINE_BITS-1:0] l2_wr_data;
  logic [LINE_WORDS-1:0] l2_wr_mask;
  logic l2_wr_full;
  logic l2_wr_poison;
  logic l2_snoop_resp_valid;
  logic l2_snoop_resp_hit;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_resp;
  logic ring_out_error;
  logic [5:0] ring_out_id;
  logic [3:0] ring_out_addr;
  logic [31:0] ring_out_data;

  tsb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in('0),
    .scan_out(scan_out),
    .mx_row_valid(core_in.mx_row_valid),
    .mx_row_tag(core_in.mx_row_tag),
    .mx_row_index(core_in.mx_row_index),
    .mx_row_data(core_in.mx_row_data),
    .mx_credit(mx_credit),
    .mx_ready(core_in.mx_ready),
    .lsu_ready(lsu_ready),
    .lsu_desc_valid(core_in.lsu_desc_valid),
    .lsu_desc_tag(core_in.lsu_desc_tag),
    .lsu_desc_base(core_in.lsu_desc_base),
    .lsu_desc_stride(core_in.lsu_desc_stride),
    .lsu_desc_rows(core_in.lsu_desc_rows),
    .lsu_desc_words(core_in.lsu_desc_words),
    .lsu_commit_valid(core_in.lsu_commit_valid),
    .lsu_commit_tag(core_in.lsu_commit_tag),
    .lsu_flush_valid(core_in.lsu_flush_valid),
    .lsu_flush_tag(core_in.lsu_flush_tag),
    .lsu_flush_ack(lsu_flush_ack),
    .lsu_done_valid(lsu_done_valid),
    .lsu_done_tag(lsu_done_tag),
    .lsu_done_fault(lsu_done_fault),
    .lsu_drained_valid(lsu_drained_valid),
    .lsu_drained_tag(lsu_drained_tag),
    .lsu_query_valid(core_in.lsu_query_valid),
    .lsu_query_ready(lsu_query_ready),
    .lsu_query_line(core_in.lsu_query_line),
    .lsu_query_older(core_in.lsu_query_older),
    .lsu_query_tag(core_in.lsu_query_tag),
    .lsu_fwd_valid(lsu_fwd_valid),
    .lsu_fwd_status(lsu_fwd_status),
    .lsu_fwd_data(lsu_fwd_data),
    .lsu_fwd_mask(lsu_fwd_mask),
    .lsu_fwd_multi(lsu_fwd_multi),
    .lsu_fwd_poison(lsu_fwd_poison),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_ready(core_in.tlb_req_ready),
    .tlb_req_slot(tlb_req_slot),
    .tlb_req_vpn(tlb_req_vpn),
    .tlb_resp_valid(core_in.tlb_resp_valid),
    .tlb_resp_slot(core_in.tlb_resp_slot),
    .tlb_resp_ppn(core_in.tlb_resp_ppn),
    .tlb_resp_fault(core_in.tlb_resp_fault),
    .tlb_inval(core_in.tlb_inval),
    .l2_ready(l2_ready),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_line(l2_wr_line),
    .l2_wr_data(l2_wr_data),
    .l2_wr_mask(l2_wr_mask),
    .l2_wr_full(l2_wr_full),
    .l2_wr_poison(l2_wr_poison),
    .l2_credit(core_in.l2_credit),
    .l2_ack(core_in.l2_ack),
    .l2_snoop_valid(core_in.l2_snoop_valid),
    .l2_snoop_line(core_in.l2_snoop_line),
    .l2_snoop_resp_valid(l2_snoop_resp_valid),
    .l2_snoop_resp_hit(l2_snoop_resp_hit),
    .ring_in_valid(ring_in.valid),
    .ring_in_write(ring_in.write),
    .ring_in_resp(ring_in.resp),
    .ring_in_error(ring_in.error),
    .ring_in_id(ring_in.id),
    .ring_in_addr(ring_in.addr),
    .ring_in_data(ring_in.data),
    .ring_in_node(NODE),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_resp(ring_out_resp),
    .ring_out_error(ring_out_error),
    .ring_out_id(ring_out_id),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  // Gather the outputs
  always_comb begin
    core_out.mx_credit = mx_credit;
    core_out.lsu_ready = lsu_ready;
    core_out.lsu_flush_ack = lsu_flush_ack;
    core_out.lsu_done_valid = lsu_done_valid;
    core_out.lsu_done_tag = lsu_done_tag;
    core_out.lsu_done_fault = lsu_done_fault;
    core_out.lsu_drained_valid = lsu_drained_valid;
    core_out.lsu_drained_tag = lsu_drained_tag;
    core_out.lsu_query_ready = lsu_query_ready;
    core_out.lsu_fwd_valid = lsu_fwd_valid;
    core_out.lsu_fwd_status = lsu_fwd_status;
    core_out.lsu_fwd_data = lsu_fwd_data;
    core_out.lsu_fwd_mask = lsu_fwd_mask;
    core_out.lsu_fwd_multi = lsu_fwd_multi;
    core_out.lsu_fwd_poison = lsu_fwd_poison;
    core_out.tlb_req_valid = tlb_req_valid;
    core_out.tlb_req_slot = tlb_req_slot;
    core_out.tlb_req_vpn = tlb_req_vpn;
    core_out.l2_ready = l2_ready;
    core_out.l2_wr_valid = l2_wr_valid;
    core_out.l2_wr_line = l2_wr_line;
    core_out.l2_wr_data = l2_wr_data;
    core_out.l2_wr_mask = l2_wr_mask;
    core_out.l2_wr_full = l2_wr_full;
    core_out.l2_wr_poison = l2_wr_poison;
    core_out.l2_snoop_resp_valid = l2_snoop_resp_valid;
    core_out.l2_snoop_resp_hit = l2_snoop_resp_hit;
    ring_out.valid = ring_out_valid;
    ring_out.write = ring_out_write;
    ring_out.resp = ring_out_resp;
    ring_out.error = ring_out_error;
    ring_out.id = ring_out_id;
    ring_out.addr = ring_out_addr;
    ring_out.data = ring_out_data;
  end

  // Core clock at the period that the run is given
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9375;
    end
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Ring clock, asynchronous to the core clock
  initial begin
    ring_clk = 0;
    ring_cycle = 0;
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Sample outputs at the edge and drive inputs at the falling edge. An edge at time zero comes from the
  // clocks' first assignment in four-state simulation, so it is skipped.
  always @(posedge clk) begin
    if (env != null && $realtime > 0) begin
      env.core_edge(core_out);
    end
  end

  core_out_t between_edges;

  always @(negedge clk) begin
    if (env != null && $realtime > 0) begin
      between_edges = core_out;
      core_in = env.core_drive({lsu_ready, lsu_query_ready, l2_ready});
    end
  end

  // Report outputs that change at the edge itself
  always @(posedge clk) begin
    if (env != null && env.trace && $realtime > 0 && core_out !== between_edges) begin
      $display("trace %0d: outputs sampled at the edge differ from those between edges", env.cycle);
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (env != null && $realtime > 0) begin
      env.ring.sample(ring_out);
    end
  end

  always @(negedge ring_clk) begin
    if (env != null && $realtime > 0) begin
      if (env.ring.in_reset && env.prestart) begin
        logic [31:0] high;
        logic [31:0] low;
        high = env.ring_rng.next();
        low = env.ring_rng.next();
        ring_in = ring_packet_t'({high, low});
      end else begin
        ring_in = env.ring.drive();
      end
    end
  end

  // Steps of the test sequences, between an edge and the next falling edge
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (env.errors() >= env.error_limit) begin
        finish_run();
      end
      if (env.cycle > watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog expired in test %s", env.cycle, test_name);
        env.describe();
        env.error_count++;
        finish_run();
      end
      if (env.cycle % 1000 == 0) begin
        $display("cycle %0d: rows %0d, lines %0d, queries %0d, snoops %0d, errors %0d",
                 env.cycle, env.rows_total, env.lines_total, env.lsu.responses, env.l2.snoop_responses, env.errors());
      end
    end
  endtask

  // Change reset state a little after a falling edge, where the drive blocks have already run
  task automatic after_falling_edge();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic after_ring_falling_edge();
    @(negedge ring_clk);
    #1.0;
  endtask

  task automatic step_ring(int cycles = 1);
    int target;
    target = ring_cycle + cycles;
    while (ring_cycle < target) begin
      step(1);
    end
  endtask

  task automatic wait_drained(int limit, string label, output bit drained);
    int start;
    start = env.cycle;
    drained = 0;
    while (!env.quiet()) begin
      step(1);
      if (env.cycle - start > limit) begin
        env.fail($sformatf("%s did not drain within %0d cycles (%0d lines expected, %0d unacknowledged, %0d tiles held)",
                 label, limit, env.model.expected.size(), env.model.unacknowledged.size(), env.lsu.tiles.size()));
        env.describe();
        return;
      end
    end
    step(4);
    drained = 1;
    $display("cycle %0d: %s done, %0d rows, %0d lines", env.cycle, label, env.rows_total, env.lines_total);
  endtask

  task automatic wait_quiet(int limit, string label);
    bit drained;
    wait_drained(limit, label, drained);
    if (!drained) begin
      finish_run();
    end
  endtask

  // Core reset of at least the specification's length, inputs random while it lasts
  task automatic core_reset(int cycles, bit garbage, int mx_ready_delay);
    int ring_start;
    after_falling_edge();
    rst_n = 0;
    env.garbage_in_reset = garbage;
    env.begin_core_reset();
    ring_start = ring_cycle;
    step(1);
    while (env.cycle - env.reset_started < cycles || ring_cycle - ring_start < CORE_RESET_RING_CYCLES) begin
      step(1);
    end
    after_falling_edge();
    rst_n = 1;
    env.end_core_reset(mx_ready_delay);
    while (!env.core_running()) begin
      step(1);
    end
  endtask

  // Ring reset of at least the specification's length
  task automatic ring_reset(int cycles);
    int core_start;
    after_ring_falling_edge();
    ring_rst_n = 0;
    env.ring.enter_reset();
    core_start = env.cycle;
    step_ring(cycles);
    while (env.cycle - core_start < RING_RESET_CORE_CYCLES) begin
      step(1);
    end
    after_ring_falling_edge();
    ring_rst_n = 1;

    // The ring domain leaves reset by its third edge, give or take one
    step_ring(4);
    after_ring_falling_edge();
    env.ring.leave_reset();
  endtask

  // Both resets together for the longer of the two lengths
  task automatic both_reset(bit garbage);
    int ring_start;
    after_falling_edge();
    rst_n = 0;
    ring_rst_n = 0;
    env.ring.enter_reset();
    env.garbage_in_reset = garbage;
    env.begin_core_reset();
    ring_start = ring_cycle;
    step(1);
    while (env.cycle - env.reset_started < CORE_RESET_CYCLES || ring_cycle - ring_start < CORE_RESET_RING_CYCLES) begin
      step(1);
    end
    after_falling_edge();
    rst_n = 1;
    ring_rst_n = 1;
    env.end_core_reset(0);
    while (!env.core_running()) begin
      step(1);
    end
    step_ring(4);
    after_ring_falling_edge();
    env.ring.leave_reset();
  endtask

  // Ring access, waiting for its response
  task automatic ring_access(bit write, int number, logic [31:0] data, output ring_packet_t result);
    ring_packet_t packet;
    int start;
    packet = '0;
    packet.write = write;
    packet.id = NODE;
    packet.addr = 4'(number);
    packet.data = data;
    env.ring.done = 0;
    env.ring.requests.push_back(packet);
    start = env.cycle;
    while (!env.ring.done) begin
      step(1);
      if (env.cycle - start > 4000) begin
        env.fail($sformatf("ring access to register %0d never completed", number));
        finish_run();
      end
    end
    result = env.ring.result;
  endtask

  task automatic ring_write(int number, logic [31:0] data);
    ring_packet_t result;

    // Enabling the drain can act before the response comes back
    if (number == REG_CTRL && data[1]) begin
      env.model.write_register(number, data, env.cycle);
    end
    ring_access(1, number, data, result);
    if (result.error) begin
      env.fail($sformatf("write of register %0d gave an error response", number));
    end
    env.model.write_register(number, data, env.cycle);
    $display("cycle %0d: register %0d written with %h", env.cycle, number, data);
  endtask

  task automatic ring_check(int number);
    ring_packet_t result;
    ring_access(0, number, 0, result);
    env.model.check_register(number, result.error, result.data);
  endtask

  // Access in the first ring cycle after a reset; the ring domain may still see the core reset for a few cycles
  task automatic first_ring_access(bit after_core_reset);
    ring_packet_t result;
    ring_access(0, REG_CTRL, 0, result);
    if (result.error && !after_core_reset) begin
      env.fail("first ring access after the ring reset gave an error");
    end
    if (!result.error && result.data != env.model.ctrl) begin
      env.fail($sformatf("first ring access after a reset read CTRL %h, expected %h", result.data, env.model.ctrl));
    end
    if (result.error) begin
      env.ring_errors_after_reset++;
      ring_check(REG_CTRL);
    end
  endtask

  task automatic check_registers(string label);
    for (int number = 0; number < 16; number++) begin
      ring_check(number);
    end
    $display("cycle %0d: registers checked after %s", env.cycle, label);
  endtask

  // Tile shapes, with every draw a statement of its own so that simulators agree on the order
  function automatic int draw(int low, int high);
    int value;
    value = env.rng.range(low, high);
    return value;
  endfunction

  function automatic address_t page_base(int page);
    return {36'(FIRST_PAGE + longint'(page)), 12'h000};
  endfunction

  function automatic bench_tile tile_at(address_t base, int stride, int rows, int words);
    bench_tile tile;
    tile = new(base, stride, rows, words);
    return tile;
  endfunction

  function automatic bench_tile aligned_tile(int pages, int stride);
    bench_tile tile;
    int page;
    int line;
    page = draw(0, pages - 1);
    line = draw(0, 47);
    tile_base = page_base(page) + address_t'(64 * line);
    tile = new(tile_base, stride, 16, 16);
    return tile;
  endfunction

  function automatic bench_tile unaligned_tile(int pages);
    bench_tile tile;
    int offset;
    int page;
    int line;
    offset = draw(1, 15);
    line = draw(0, 40);
    page = draw(0, pages - 1);
    tile_base = page_base(page) + address_t'(4 * offset + 64 * line);
    tile = new(tile_base, 64, 16, 16);
    return tile;
  endfunction

  function automatic bench_tile random_tile(int pages);
    bench_tile tile;
    int strides[14];
    int stride;
    address_t base;
    int choice;
    int page;
    int near_end;
    int word;
    int rows;
    int words;
    strides = '{0, 4, 8, 12, 32, 60, 64, 68, -64, -4, 128, 1000, 4100, -4096};
    choice = draw(0, 13);
    stride = strides[choice];
    near_end = draw(0, 99);
    page = draw(0, pages - 1);
    word = draw(0, 1023);
    rows = draw(1, 16);
    words = draw(1, 16);
    if (near_end < 30) begin
      base = page_base(page) + address_t'(4096 - 4 * (1 + word % 40));
    end else begin
      base = page_base(page) + address_t'(4 * word);
    end
    if (stride < 0) begin
      base = base + address_t'(16 * 4096);
    end
    tile = new(base, stride, rows, words);
    return tile;
  endfunction

  function automatic line_addr_t pa_line(address_t va);
    return {env.model.translate(va[47:12]), va[11:6]};
  endfunction

  function automatic void add(bench_tile tile);
    env.lsu.backlog.push_back(tile);
  endfunction

  // Throughput over a window of cycles
  task automatic measure(int cycles, output int rows_per_kcycle, output int lines_per_kcycle, output int drained_per_kcycle);
    int rows;
    int lines;
    int drained;
    rows = env.rows_total;
    lines = env.lines_total;
    drained = env.drained_rows;
    step(cycles);
    rows_per_kcycle = (env.rows_total - rows) * 1000 / cycles;
    lines_per_kcycle = (env.lines_total - lines) * 1000 / cycles;
    drained_per_kcycle = (env.drained_rows - drained) * 1000 / cycles;
  endtask

  task automatic wait_rows(int count);
    int start;
    start = env.cycle;
    while (env.rows_total < count) begin
      step(1);
      if (env.cycle - start > 20000) begin
        env.fail($sformatf("only %0d of %0d rows were taken", env.rows_total, count));
        finish_run();
      end
    end
  endtask

  // Reset from time zero and wait until the engine takes traffic
  task automatic start_engine();
    both_reset(0);
    $display("cycle %0d: engine out of reset", env.cycle);
  endtask

  function automatic void traffic(int query_percent, int snoop_percent);
    env.lsu.query_percent = query_percent;
    env.l2.snoop_percent = snoop_percent;
  endfunction

  // Sustained workload of aligned tiles with queries and snoops
  task automatic test_workload();
    int rows_rate;
    int lines_rate;
    int drained_rate;
    int strides[5];
    strides = '{64, 64, 64, 128, 512};
    env.l2.credit_count = 32;
    env.l2.ack_min = 12;
    env.l2.ack_max = 24;
    env.dtlb.latency_min = 2;
    env.dtlb.latency_max = 5;
    start_engine();
    traffic(35, 30);
    for (int i = 0; i < 190; i++) begin
      if ($test$plusargs("random_bases")) begin
        add(aligned_tile(32, 64));
      end else begin
        add(tile_at(page_base(0) + address_t'(1024 * i), 64, 16, 16));
      end
    end
    wait_rows(300);
    measure(2000, rows_rate, lines_rate, drained_rate);
    traffic(0, 0);
    wait_quiet(4000, "workload");
    $display("FIGURE rows_per_kcycle %0d", rows_rate);
    $display("FIGURE lines_per_kcycle %0d", lines_rate);
    $display("FIGURE forward_cycles %0d", env.lsu.uncontended_max);
    $display("FIGURE forward_contended_cycles %0d", env.lsu.contended_max);
    $display("queries without contention %0d, with contention %0d", env.lsu.uncontended_count, env.lsu.contended_count);
    if (rows_rate < 1000 || lines_rate < 1000) begin
      env.fail($sformatf("sustained rate %0d rows and %0d lines per 1000 cycles, below one per cycle", rows_rate, lines_rate));
    end
    if (env.lsu.uncontended_count < 20) begin
      env.fail($sformatf("only %0d queries met no contention", env.lsu.uncontended_count));
    end
    if (env.lsu.contended_max > FWD_LATENCY_LIMIT) begin
      env.fail($sformatf("contended forwarding took %0d cycles, above the limit of %0d", env.lsu.contended_max, FWD_LATENCY_LIMIT));
    end
    $display("FIGURE cycles %0d", env.cycle);
  endtask

  // Unaligned rows at 17 lines per 16 rows and one line per cycle, then merges of every shape
  task automatic test_unaligned();
    int rows_rate;
    int lines_rate;
    int drained_rate;
    env.l2.credit_count = 32;
    start_engine();
    traffic(20, 20);
    for (int i = 0; i < 100; i++) begin
      add(tile_at(page_base(0) + address_t'(1024 * i + 20), 64, 16, 16));
    end
    wait_rows(200);
    measure(1200, rows_rate, lines_rate, drained_rate);
    $display("FIGURE unaligned_rows_per_kcycle %0d", rows_rate);
    $display("FIGURE unaligned_lines_per_kcycle %0d", lines_rate);
    $display("FIGURE unaligned_drained_rows_per_kcycle %0d", drained_rate);
    if (lines_rate < 1000) begin
      env.fail($sformatf("unaligned tiles drained %0d lines per 1000 cycles, below one line per cycle", lines_rate));
    end
    wait_quiet(4000, "unaligned stream");

    traffic(40, 30);
    env.dtlb.latency_max = 12;
    for (int i = 0; i < 140; i++) begin
      add(random_tile(24));
    end
    wait_quiet(8000, "merges");
    $display("merges %0d, hits %0d, multi %0d, misses %0d, retries %0d", env.model.stat_merges, env.model.stat_hits,
             env.model.stat_multi, env.model.stat_misses, env.model.stat_retries);
    if (env.model.stat_multi == 0 || env.model.stat_merges < 500) begin
      env.fail("merge run saw no multi hit or too few merges");
    end
  endtask

  // Row pitches of 512 B and 2 KB at full rate, 4 KB at half rate, then the drain rate with queries to the stream's banks
  task automatic stride_phase(int stride, string name, int tiles, int window, int min_rate, int max_rate, bit one_bank,
                              int contended_window, int contended_min);
    int rows_rate;
    int lines_rate;
    int drained_rate;
    int start_rows;
    int query_percent;
    int older_percent;
    bench_tile tile;
    start_rows = env.rows_total;
    for (int i = 0; i < tiles; i++) begin
      if (one_bank) begin
        tile_base = page_base(16 * (i % 8)) + address_t'(64 * 5);
        tile = new(tile_base, stride, 16, 16);
      end else begin
        tile_base = page_base(0) + address_t'(16 * stride * i);
        tile = new(tile_base, stride, 16, 16);
      end
      add(tile);
    end
    wait_rows(start_rows + 400);
    measure(window, rows_rate, lines_rate, drained_rate);
    $display("FIGURE %s_rows_per_kcycle %0d", name, rows_rate);
    $display("FIGURE %s_lines_per_kcycle %0d", name, lines_rate);
    if (rows_rate < min_rate || lines_rate < min_rate || rows_rate > max_rate || lines_rate > max_rate) begin
      env.fail($sformatf("stride %0d ran %0d rows and %0d lines per 1000 cycles, expected %0d to %0d", stride, rows_rate,
               lines_rate, min_rate, max_rate));
    end

    // Keep a query to the stream's banks in the queue at all times, with no older tile so that none is answered retry
    if (contended_window > 0) begin
      query_percent = env.lsu.query_percent;
      older_percent = env.lsu.query_older_percent;
      env.lsu.query_targets = env.recent_lines;
      env.lsu.query_older_percent = 0;
      env.lsu.query_percent = 100;
      $display("cycle %0d: %s stream with a query to its banks in every cycle", env.cycle, name);
      measure(contended_window, rows_rate, lines_rate, drained_rate);
      $display("FIGURE %s_contended_lines_per_kcycle %0d", name, lines_rate);
      if (env.lsu.backlog.size() == 0) begin
        env.fail($sformatf("stride %0d stream ended within its contended window of %0d cycles", stride, contended_window));
      end
      if (lines_rate < contended_min) begin
        env.fail($sformatf("stride %0d with queries to its banks drained %0d lines per 1000 cycles, below %0d", stride,
                 lines_rate, contended_min));
      end
      env.lsu.query_targets.delete();
      env.lsu.query_older_percent = older_percent;
      env.lsu.query_percent = query_percent;
    end
  endtask

  // Queries to both banks of the running 2 KB stream at one acknowledgement latency, then none
  task automatic stride2k_latency_phase(int latency);
    int rows_rate;
    int lines_rate;
    int drained_rate;
    string name;
    name = $sformatf("stride2k_ack%0d", latency);
    env.l2.ack_min = latency;
    env.l2.ack_max = latency;
    step(100);

    // Keep a query to the stream's banks in the queue, with no older tile so that none is answered retry
    env.lsu.query_targets = env.recent_lines;
    env.lsu.query_target_tag = 0;
    env.lsu.query_target_older = 0;
    env.lsu.query_percent = 100;
    $display("cycle %0d: 2 KB stream at acknowledgement latency %0d with a query to its banks in every cycle", env.cycle, latency);
    measure(STRIDE2K_CONTENDED_WINDOW, rows_rate, lines_rate, drained_rate);
    $display("FIGURE %s_contended_lines_per_kcycle %0d", name, lines_rate);
    if (lines_rate < CONTENDED_2K_RATE) begin
      env.fail($sformatf("2 KB stream at acknowledgement latency %0d drained %0d lines per 1000 cycles with queries to its banks, below %0d",
               latency, lines_rate, CONTENDED_2K_RATE));
    end

    // Stop the queries and let the stream find its phase again
    env.lsu.query_percent = 0;
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    env.lsu.query_target_older = 1;
    step(100);
    measure(STRIDE2K_QUIET_WINDOW, rows_rate, lines_rate, drained_rate);
    $display("FIGURE %s_after_queries_rows_per_kcycle %0d", name, rows_rate);
    $display("FIGURE %s_after_queries_lines_per_kcycle %0d", name, lines_rate);
    if (rows_rate < 1000 || lines_rate < 1000) begin
      env.fail($sformatf("2 KB stream at acknowledgement latency %0d ran %0d rows and %0d lines per 1000 cycles once the queries stopped",
               latency, rows_rate, lines_rate));
    end
    if (env.lsu.backlog.size() == 0) begin
      env.fail($sformatf("2 KB stream ended within its windows at acknowledgement latency %0d", latency));
    end
  endtask

  // Back-to-back tiles of 2 rows at one base, whose lines alternate between two banks, then a query to one of
  // those banks in every cycle
  task automatic short_tile_phase();
    int rows_rate;
    int lines_rate;
    int drained_rate;
    int start_rows;
    start_rows = env.rows_total;
    env.l2.ack_min = SHORT_TILE_ACK;
    env.l2.ack_max = SHORT_TILE_ACK;
    for (int i = 0; i < SHORT_TILES; i++) begin
      add(tile_at(page_base(40) + address_t'(64 * 2), 64, 2, 16));
    end
    wait_rows(start_rows + 200);
    measure(400, rows_rate, lines_rate, drained_rate);
    $display("FIGURE short_tiles_rows_per_kcycle %0d", rows_rate);
    $display("FIGURE short_tiles_lines_per_kcycle %0d", lines_rate);
    if (rows_rate < 1000 || lines_rate < 1000) begin
      env.fail($sformatf("2-row tiles at one base ran %0d rows and %0d lines per 1000 cycles, below one per cycle", rows_rate, lines_rate));
    end
    env.lsu.query_targets = '{pa_line(page_base(40) + address_t'(64 * 2))};
    env.lsu.query_target_tag = 0;
    env.lsu.query_target_older = 0;
    env.lsu.query_percent = 100;
    $display("cycle %0d: 2-row tiles with a query to bank %0d in every cycle", env.cycle, bank_of(env.lsu.query_targets[0]));
    measure(SHORT_TILE_CONTENDED_WINDOW, rows_rate, lines_rate, drained_rate);
    $display("FIGURE short_tiles_contended_lines_per_kcycle %0d", lines_rate);
    if (lines_rate < CONTENDED_2K_RATE) begin
      env.fail($sformatf("2-row tiles with queries to one bank drained %0d lines per 1000 cycles, below %0d", lines_rate, CONTENDED_2K_RATE));
    end
    if (env.lsu.backlog.size() == 0) begin
      env.fail("2-row tiles ended within their contended window");
    end
    env.lsu.query_percent = 0;
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    env.lsu.query_target_older = 1;
    drop_program();
    wait_quiet(4000, "2-row tiles");
  endtask

  // Tile of a refill stream: 2 KB and 512 B pitches walked as one matrix, a 64 B pitch with every tile at
  // one base, back-to-back tiles of one contiguous stream, and 2-row tiles at one base
  function automatic bench_tile refill_tile(int stream, int index);
    bench_tile tile;
    case (stream)
      0: tile_base = page_base(0) + address_t'(16 * 2048 * index);
      1: tile_base = page_base(0) + address_t'(16 * 512 * index);
      2: tile_base = page_base(60) + address_t'(64 * 3);
      3: tile_base = page_base(0) + address_t'(1024 * index);
      default: tile_base = page_base(40) + address_t'(64 * 2);
    endcase
    tile = new(tile_base, (stream == 0) ? 2048 : (stream == 1) ? 512 : 64, (stream == 4) ? 2 : 16, 16);
    return tile;
  endfunction

  // Withhold L2 credits until the rows stop, release them, and measure the stream once it has settled
  task automatic refill_phase(int stream, int latency_index);
    string names[REFILL_STREAMS];
    string name;
    int latency;
    int rows;
    int lines;
    int bound;
    int start;
    int last_rows;
    int still;
    int tiles;
    int window;
    int backlog_gaps;
    names = '{"refill2k", "refill512", "refill64", "refill_tiles", "refill_short"};
    latency = REFILL_LATENCY[stream][latency_index];
    name = $sformatf("%s_ack%0d", names[stream], latency);
    env.l2.ack_min = latency;
    env.l2.ack_max = latency;
    env.l2.credit_hold = 1;

    // Queue enough tiles to outlast the windows
    tiles = REFILL_TILES;
    if (stream == 0) begin
      tiles = REFILL_TILES + REFILL_CONTENDED_WINDOW / 16;
    end else if (stream == 4) begin
      tiles = REFILL_SHORT_TILES;
    end
    for (int i = 0; i < tiles; i++) begin
      add(refill_tile(stream, i));
    end

    // The buffer is full once no row has been taken for a while
    start = env.cycle;
    last_rows = env.rows_total;
    still = 0;
    while (still < 40) begin
      step(1);
      still++;
      if (env.rows_total != last_rows) begin
        last_rows = env.rows_total;
        still = 0;
      end
      if (env.cycle - start > 4000) begin
        env.fail($sformatf("%s: rows never stopped while the L2 withheld its credits", name));
        finish_run();
      end
    end
    $display("cycle %0d: %s full with %0d lines buffered, credits released", env.cycle, name, env.model.expected.size());
    env.l2.credit_hold = 0;
    step(REFILL_SETTLE);
    rows = env.rows_total;
    lines = env.lines_total;
    backlog_gaps = env.backlog_gaps;
    window = (stream == 4) ? REFILL_SHORT_WINDOW : REFILL_WINDOW;
    step(window);
    rows = env.rows_total - rows;
    lines = env.lines_total - lines;
    $display("FIGURE %s_rows_per_kcycle %0d", name, rows * 1000 / window);
    $display("FIGURE %s_lines_per_kcycle %0d", name, lines * 1000 / window);
    $display("%s: %0d runs of lost drain cycles with a backlog", name, env.backlog_gaps - backlog_gaps);
    if (env.lsu.backlog.size() == 0) begin
      env.fail($sformatf("%s: stream ended within its window", name));
    end

    // The window's edges can take in one lost cycle more than its share, so one row or line is allowed for them
    bound = REFILL_RATE[stream][latency_index] * window;
    if ((rows + 1) * 1000 < bound || (lines + 1) * 1000 < bound) begin
      env.fail($sformatf("%s took %0d rows and drained %0d lines in %0d cycles after the fill, below the %0d per 1000 cycles that the specification states",
               name, rows, lines, window, REFILL_RATE[stream][latency_index]));
    end

    // Keep a query to one bank of the 2 KB stream in the queue, with no older tile so that none is answered
    // retry. The overdue queries take one slot in 16, and the rows, which wait behind the drain, absorb them.
    if (stream == 0) begin
      env.lsu.query_targets = '{env.recent_lines[env.recent_lines.size() - 1]};
      env.lsu.query_target_tag = 0;
      env.lsu.query_target_older = 0;
      env.lsu.query_percent = 100;
      $display("cycle %0d: %s with a query to bank %0d in every cycle", env.cycle, name, bank_of(env.lsu.query_targets[0]));
      rows = env.rows_total;
      lines = env.lines_total;
      step(REFILL_CONTENDED_WINDOW);
      rows = env.rows_total - rows;
      lines = env.lines_total - lines;
      $display("FIGURE %s_contended_rows_per_kcycle %0d", name, rows * 1000 / REFILL_CONTENDED_WINDOW);
      $display("FIGURE %s_contended_lines_per_kcycle %0d", name, lines * 1000 / REFILL_CONTENDED_WINDOW);
      $display("%s: %0d cycles without a row taken under queries", name, REFILL_CONTENDED_WINDOW - rows);
      if (env.lsu.backlog.size() == 0) begin
        env.fail($sformatf("%s: stream ended within its contended window", name));
      end
      bound = CONTENDED_2K_RATE * REFILL_CONTENDED_WINDOW;
      if ((lines + 1) * 1000 < bound) begin
        env.fail($sformatf("%s with queries to one bank drained %0d lines in %0d cycles after the fill, below %0d per 1000 cycles",
                 name, lines, REFILL_CONTENDED_WINDOW, CONTENDED_2K_RATE));
      end
      env.lsu.query_percent = 0;
      env.lsu.query_targets.delete();
      env.lsu.query_target_tag = -1;
      env.lsu.query_target_older = 1;
    end
    drop_program();
    wait_quiet(6000, name);
  endtask

  task automatic test_stride();
    env.l2.credit_count = 32;
    env.dtlb.latency_min = 2;
    env.dtlb.latency_max = 4;
    start_engine();
    traffic(10, 10);
    stride_phase(512, "stride512", 60, 400, 1000, 1000, 0, 0, 0);
    wait_quiet(6000, "stride512");

    // Queries to a 2 KB stream's banks cost it slots, so its full rate is measured without them
    traffic(0, 10);
    stride_phase(2048, "stride2k", 360, 400, 1000, 1000, 0, 0, 0);
    stride2k_latency_phase(REFILL_LATENCY[0][0]);
    stride2k_latency_phase(REFILL_LATENCY[0][1]);
    drop_program();
    wait_quiet(6000, "stride2k");
    env.l2.ack_min = 8;
    env.l2.ack_max = 20;
    traffic(10, 10);
    stride_phase(4096, "stride4k", 220, 600, 450, 520, 1, 3200, 468);
    drop_program();
    wait_quiet(6000, "stride4k");
    $display("FIGURE stride_forward_contended_cycles %0d", env.lsu.contended_max);
    if (env.lsu.contended_max > FWD_LATENCY_LIMIT) begin
      env.fail($sformatf("contended forwarding took %0d cycles, above the limit of %0d", env.lsu.contended_max, FWD_LATENCY_LIMIT));
    end

    // Tiles at random bases change the bank phase at every tile boundary
    begin
      int rows_rate;
      int lines_rate;
      int drained_rate;
      int start_rows;
      start_rows = env.rows_total;
      for (int i = 0; i < 80; i++) begin
        add(aligned_tile(32, 64));
      end
      wait_rows(start_rows + 300);
      measure(800, rows_rate, lines_rate, drained_rate);
      $display("FIGURE random_base_rows_per_kcycle %0d", rows_rate);
      $display("FIGURE random_base_lines_per_kcycle %0d", lines_rate);
      wait_quiet(4000, "random bases");
    end

    // Short tiles, then every refill stream at both latencies
    traffic(0, 0);
    short_tile_phase();
    for (int stream = 0; stream < REFILL_STREAMS; stream++) begin
      refill_phase(stream, 0);
      refill_phase(stream, 1);
    end
  endtask

  // Unaligned stride-64 streams whose drains start in every phase of the writes
  task automatic test_conflict();
    bench_tile tile;
    int completed;
    int drained_before;
    bit drained;
    env.l2.credit_count = 32;
    start_engine();
    traffic(15, 15);
    completed = 0;
    for (int phase = 0; phase < CONFLICT_PHASES; phase++) begin
      env.lsu.commit_delay = phase;
      drained_before = env.tiles_drained;
      for (int i = 0; i < 4; i++) begin
        tile_base = page_base(phase) + address_t'(64 * (phase % 8) + 4 * (1 + phase % 15) + 1024 * i);
        tile = new(tile_base, 64, 16, 16);
        add(tile);
      end
      wait_drained(2000, $sformatf("conflict phase %0d", phase), drained);

      // Count a phase only once its four tiles have drained
      if (!drained) begin
        break;
      end
      if (env.tiles_drained - drained_before != 4) begin
        env.fail($sformatf("conflict phase %0d drained %0d tiles, expected 4", phase, env.tiles_drained - drained_before));
        break;
      end
      completed++;
      $display("cycle %0d: %0d of %0d conflict phases complete", env.cycle, completed, CONFLICT_PHASES);
    end
    env.lsu.commit_delay = 0;
    $display("FIGURE conflict_phases %0d", completed);
    if (completed < CONFLICT_PHASES) begin
      env.fail($sformatf("%0d conflict phases completed, expected %0d", completed, CONFLICT_PHASES));
      finish_run();
    end
    crossing_phase();
  endtask

  // Rows whose two parts lie in different pages, with a query to the bank of the second parts in every
  // cycle, so that overdue queries meet every cycle of a row's two moves
  task automatic crossing_phase();
    bench_tile tile;
    line_addr_t targets[$];
    int rows_rate;
    int lines_rate;
    int drained_rate;
    int overdue;
    int start_rows;
    int start;
    int lines;
    traffic(0, 0);
    start_rows = env.rows_total;
    for (int i = 0; i < CROSSING_TILES; i++) begin
      tile_base = page_base(400 + 17 * i) + address_t'(4096 - 64 + 4 * (1 + i % 15));
      tile = new(tile_base, 4096, 16, 16);
      add(tile);
      targets.push_back(pa_line(tile.base + address_t'(64)));
    end
    wait_rows(start_rows + 48);
    env.lsu.query_targets = targets;
    env.lsu.query_target_tag = 0;
    env.lsu.query_target_older = 0;
    env.lsu.query_percent = 100;
    $display("cycle %0d: page-crossing rows with a query to bank %0d in every cycle", env.cycle, bank_of(targets[0]));

    // Count the overdue queries while the stream lasts
    overdue = 0;
    start = env.cycle;
    lines = env.lines_total;
    while (env.rows_total - start_rows < 16 * CROSSING_TILES) begin
      step(1);
      if (env.overdue_answers.size() > 0 && env.overdue_answers[env.overdue_answers.size() - 1] == env.cycle) begin
        overdue++;
      end
    end
    $display("FIGURE conflict_crossing_overdue_queries %0d", overdue);
    $display("FIGURE conflict_crossing_lines_per_kcycle %0d", (env.lines_total - lines) * 1000 / (env.cycle - start));
    if (overdue < CROSSING_OVERDUE_MIN) begin
      env.fail($sformatf("only %0d overdue queries met the page-crossing rows, expected at least %0d", overdue, CROSSING_OVERDUE_MIN));
    end
    env.lsu.query_percent = 0;
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    env.lsu.query_target_older = 1;
    wait_quiet(4000, "page-crossing rows");
  endtask

  // Forwarding against drains, full banks, unacknowledged lines and the tag distance 16
  task automatic test_forward();
    bench_tile tile;
    bench_tile held[$];
    tag_t oldest;
    int blocked;
    int hits;
    int start;
    env.l2.credit_count = 2;
    env.l2.credit_latency = 4;
    env.l2.ack_min = 25;
    env.l2.ack_max = 40;
    start_engine();

    // Same-bank stream with queries to the head line and to lines being drained
    traffic(100, 50);
    env.lsu.weight_recent = 30;
    env.lsu.weight_head = 40;
    env.lsu.weight_unacked = 25;
    for (int i = 0; i < 24; i++) begin
      tile_base = page_base(16 * (i % 4)) + address_t'(64 * 5);
      tile = new(tile_base, 4096, 16, 16);
      add(tile);
    end
    wait_quiet(12000, "same-bank stream");
    $display("same-bank stream: hits %0d, misses %0d, retries %0d, contended %0d", env.model.stat_hits,
             env.model.stat_misses, env.model.stat_retries, env.lsu.contended_count);
    env.l2.credit_count = 32;
    for (int c = 0; c < 30; c++) begin
      env.l2.credit_due.push_back(env.cycle);
    end
    env.l2.ack_min = 8;
    env.l2.ack_max = 16;

    // A query in every cycle after the last row of a tile, bank not full
    traffic(0, 20);
    for (int i = 0; i < 6; i++) begin
      tile_base = page_base(i) + address_t'(64 * i);
      tile = new(tile_base, 64, 16, 16);
      tile.commit_hold = 1;
      add(tile);
      while (!tile.allocated || tile.rows_sent < 15) begin
        step(1);
      end
      env.lsu.query_targets = '{pa_line(tile.row_address(15))};
      env.lsu.query_target_tag = tile.tag;
      env.lsu.query_target_older = 1;
      env.lsu.query_percent = 100;
      step(40);
      env.lsu.query_percent = 0;
      env.lsu.query_targets.delete();
      env.lsu.query_target_tag = -1;
      step(8);
      tile.commit_hold = 0;
      wait_quiet(2000, $sformatf("last-row queries %0d", i));
    end

    // The same with the bank full of committed lines that cannot drain
    ring_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 4; i++) begin
      tile_base = page_base(40 + 16 * i) + address_t'(64 * 3);
      tile = new(tile_base, 4096, 16, 16);
      add(tile);
    end
    start = env.cycle;
    while (env.model.committed_order.size() < 4) begin
      step(1);
      if (env.cycle - start > 3000) begin
        env.fail("bank did not fill with four committed tiles");
        finish_run();
      end
    end
    tile_base = page_base(100) + address_t'(64 * 3);
    tile = new(tile_base, 64, 1, 16);
    tile.commit_hold = 1;
    add(tile);
    while (!tile.allocated || tile.rows_sent < 1) begin
      step(1);
    end
    env.lsu.query_targets = '{pa_line(tile.base)};
    env.lsu.query_target_tag = tile.tag;
    env.lsu.query_percent = 100;
    blocked = env.model.stat_blocked_retries;
    step(150);
    if (env.model.stat_blocked_retries - blocked < 140) begin
      env.fail($sformatf("only %0d queries met the blocked row while the bank was full", env.model.stat_blocked_retries - blocked));
    end
    hits = env.model.stat_hits;
    ring_write(REG_CTRL, 32'h3);
    while (!tile.done_seen) begin
      step(1);
      if (env.cycle - start > 8000) begin
        env.fail("row behind a full bank was never done");
        finish_run();
      end
    end
    step(60);
    if (env.model.stat_hits - hits < 30) begin
      env.fail("queries did not see the row once the bank had space");
    end
    env.lsu.query_percent = 0;
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    tile.commit_hold = 0;
    wait_quiet(4000, "full-bank queries");
    $display("full bank: %0d queries retried on the blocked row", env.model.stat_blocked_retries - blocked);

    // Lines that have drained but are not yet acknowledged
    env.l2.ack_min = 150;
    env.l2.ack_max = 160;
    tile_base = page_base(7) + address_t'(64 * 9);
    tile = new(tile_base, 64, 16, 16);
    add(tile);
    start = env.cycle;
    while (env.model.unacknowledged.size() < 16) begin
      step(1);
      if (env.cycle - start > 2000) begin
        env.fail("tile did not drain");
        finish_run();
      end
    end
    hits = env.model.stat_unacked_hits;
    for (int i = 0; i < 16; i++) begin
      env.lsu.query_targets.push_back(env.model.unacknowledged[i].pa_line);
      env.l2.snoop_targets.push_back(env.model.unacknowledged[i].pa_line);
    end
    env.lsu.query_target_tag = -1;
    env.lsu.query_older_percent = 0;
    env.lsu.query_percent = 100;
    env.l2.snoop_percent = 100;
    step(60);
    env.lsu.query_percent = 0;
    env.l2.snoop_percent = 0;
    env.lsu.query_targets.delete();
    env.l2.snoop_targets.delete();
    env.lsu.query_older_percent = 70;
    if (env.model.stat_unacked_hits - hits < 40) begin
      env.fail($sformatf("only %0d hits on drained, unacknowledged lines", env.model.stat_unacked_hits - hits));
    end
    $display("FIGURE forward_unacked_hits %0d", env.model.stat_unacked_hits - hits);
    wait_quiet(4000, "unacknowledged lines");
    env.l2.ack_min = 8;
    env.l2.ack_max = 16;

    // Sixteen live tiles younger than the query tag, none done
    tile_base = page_base(8);
    tile = new(tile_base, 64, 1, 16);
    add(tile);
    wait_quiet(2000, "tag distance set-up");
    oldest = tile.tag;
    for (int i = 0; i < 16; i++) begin
      tile_base = page_base(9) + address_t'(128 * i);
      tile = new(tile_base, 64, 2, 16);
      tile.row_limit = 1;
      held.push_back(tile);
      add(tile);
    end
    while (env.lsu.live_count() < 16 || held[0].rows_sent < 1) begin
      step(1);
    end
    step(20);
    env.lsu.query_targets = '{pa_line(held[0].base)};
    env.lsu.query_target_older = 1;
    foreach (held[i]) begin
      if (tag_t'(held[i].tag - oldest) == 5'd16) begin
        $display("cycle %0d: tags %0d and %0d lie 16 apart", env.cycle, oldest, held[i].tag);
      end
    end
    env.lsu.query_target_tag = oldest;
    env.lsu.query_percent = 100;
    hits = env.model.stat_retries;
    step(30);
    if (env.model.stat_retries != hits) begin
      env.fail("queries older than 16 live tiles were retried");
    end
    env.lsu.query_target_tag = oldest + 5'd16;
    step(30);
    if (env.model.stat_retries - hits < 20) begin
      env.fail("queries younger than 16 tiles that are not done were not retried");
    end
    env.lsu.query_percent = 0;
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    foreach (held[i]) begin
      held[i].row_limit = 16;
    end
    wait_quiet(4000, "tag distance 16");

    // Fill bank 4 with done, uncommitted lines, then query every entry
    held.delete();
    for (int i = 0; i < 4; i++) begin
      tile_base = page_base(120 + 16 * i) + address_t'(64 * 4);
      tile = new(tile_base, 4096, 16, 16);
      tile.commit_hold = 1;
      held.push_back(tile);
      add(tile);
    end
    start = env.cycle;
    while (!held[0].done_seen || !held[1].done_seen || !held[2].done_seen || !held[3].done_seen) begin
      step(1);
      if (env.cycle - start > 3000) begin
        env.fail("four tiles in bank 4 were never done");
        finish_run();
      end
    end
    step(8);
    hits = env.model.stat_hits;
    env.lsu.query_target_tag = held[3].tag;
    env.lsu.query_target_older = 1;
    env.lsu.query_percent = 100;
    foreach (held[i]) begin
      for (int row = 0; row < 16; row++) begin
        env.lsu.query_targets = '{pa_line(held[i].row_address(row))};
        if (bank_of(env.lsu.query_targets[0]) != 3'd4) begin
          env.fail($sformatf("line %h of the full-bank check lies in bank %0d", env.lsu.query_targets[0], bank_of(env.lsu.query_targets[0])));
        end
        step(3);
      end
    end
    env.lsu.query_percent = 0;
    step(12);
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    $display("cycle %0d: bank 4 full of uncommitted lines, %0d hits", env.cycle, env.model.stat_hits - hits);
    if (env.model.stat_hits - hits < 64) begin
      env.fail($sformatf("only %0d hits on 64 done, uncommitted lines of a full bank", env.model.stat_hits - hits));
    end
    foreach (held[i]) begin
      held[i].commit_hold = 0;
    end
    wait_quiet(4000, "full bank of uncommitted lines");
    stalled_row_phase();
    descriptor_query_phase();
  endtask

  // A query sampled with a tile's descriptor, from a load that follows the tile, for a line that the tile
  // writes. The tile is live from its descriptor, so the query is answered retry. Half of the tiles send
  // their first row with the descriptor, and half hold their rows until the answer.
  task automatic descriptor_query_phase();
    bench_tile tile;
    int responses;
    int start;
    string status;
    traffic(0, 0);
    for (int i = 0; i < 4; i++) begin
      tile = tile_at(page_base(340 + i) + address_t'(64 * (2 * i + 1)), 64, 4, 16);
      if (i % 2 == 1) begin
        tile.row_limit = 0;
      end
      env.lsu.desc_query_tile = tile;
      env.lsu.desc_query_line = pa_line(tile.base);
      responses = env.lsu.responses;
      add(tile);
      start = env.cycle;
      while (env.lsu.responses == responses) begin
        step(1);
        if (env.cycle - start > 200) begin
          env.fail("query sent with a descriptor was never answered");
          finish_run();
        end
      end
      status = (env.lsu.last_response.status == FWD_RETRY) ? "retry" : (env.lsu.last_response.status == FWD_HIT) ? "hit" : "miss";
      $display("cycle %0d: query sampled with the descriptor of tile %0d at %0d, rows %s, answered %s", env.cycle, tile.tag,
               env.lsu.last_response.sampled, (i % 2 == 1) ? "held" : "sent", status);
      if (env.lsu.last_response.sampled != tile.desc_time) begin
        env.fail($sformatf("bench: query sampled at %0d, not with the descriptor of tile %0d at %0d", env.lsu.last_response.sampled,
                 tile.tag, tile.desc_time));
      end
      if (env.lsu.last_response.status != FWD_RETRY) begin
        env.fail($sformatf("query with tag %0d sampled with the descriptor of tile %0d answered %s, expected retry", tile.tag,
                 tile.tag, status));
      end
      tile.row_limit = 16;
      wait_quiet(2000, $sformatf("query with the descriptor of tile %0d", tile.tag));
    end
  endtask

  // Send one query from a load with no older tile store and wait for its answer
  task automatic single_query(line_addr_t line, output int latency);
    int sampled;
    int responses;
    int start;
    responses = env.lsu.responses;
    env.lsu.query_targets = '{line};
    env.lsu.query_target_tag = 0;
    env.lsu.query_target_older = 0;
    env.lsu.query_percent = 100;
    while (env.lsu.pending.size() == 0) begin
      step(1);
    end
    env.lsu.query_percent = 0;
    sampled = env.lsu.pending[0].query.sampled;
    start = env.cycle;
    while (env.lsu.responses == responses) begin
      step(1);
      if (env.cycle - start > FWD_LATENCY_LIMIT) begin
        env.fail($sformatf("query of line %h sampled at %0d not answered within %0d cycles", line, sampled, FWD_LATENCY_LIMIT));
        finish_run();
      end
    end
    latency = env.cycle - sampled;
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    env.lsu.query_target_older = 1;
  endtask

  // Queries one at a time to the bank of a stalled row, each of which must wait for the row and then be
  // answered as an overdue query
  task automatic stalled_bank_queries(line_addr_t line, int count, string label, output int worst);
    int latency;
    worst = 0;
    for (int i = 0; i < count; i++) begin
      single_query(line, latency);
      if (latency > worst) begin
        worst = latency;
      end
      if (latency <= FWD_LATENCY || latency > STALLED_QUERY_LIMIT) begin
        env.fail($sformatf("%s: query with no query ahead answered after %0d cycles, expected %0d to %0d", label, latency,
                 FWD_LATENCY + 1, STALLED_QUERY_LIMIT));
      end
    end
    $display("cycle %0d: %s, %0d queries, largest latency %0d", env.cycle, label, count, worst);
  endtask

  // Queries to the bank of a row that stalls in the first stage while no write or drain reaches that bank:
  // on pending page slots, on a full bank with the L2 credits held, and on a full bank with draining disabled
  task automatic stalled_row_phase();
    bench_tile tile;
    bench_tile stalled;
    bench_tile held[$];
    line_addr_t target;
    int worst;
    int spare;
    int start;
    traffic(0, 0);

    // A committed line in bank 3 that cannot drain
    ring_write(REG_CTRL, 32'h1);
    tile = tile_at(page_base(200) + address_t'(64 * 3), 64, 1, 16);
    add(tile);
    while (!tile.committed) begin
      step(1);
    end
    step(SETTLE);
    target = pa_line(tile.base);

    // Eight slow pages take every slot, so the ninth row waits in the first stage with bank 3
    env.dtlb.latency_min = 200;
    env.dtlb.latency_max = 200;
    stalled = tile_at(page_base(210) + address_t'(64 * 3), 4096, SLOTS + 1, 16);
    add(stalled);
    while (stalled.rows_sent < SLOTS + 1) begin
      step(1);
    end
    step(20);
    stalled_bank_queries(target, 5, "bank of a row stalled on pending page slots", worst);
    $display("FIGURE forward_slot_stall_cycles %0d", worst);
    env.dtlb.latency_min = 2;
    env.dtlb.latency_max = 5;
    ring_write(REG_CTRL, 32'h3);
    wait_quiet(4000, "row stalled on page slots");

    // Spend the engine's L2 credits on lines of bank 5, then fill bank 3 with committed lines that
    // cannot drain, so that the next row to bank 3 stalls on a full bank
    env.l2.credit_hold = 1;
    spare = env.l2.granted - env.l2.writes;
    while (spare > 0) begin
      tile = tile_at(page_base(220 + 16 * held.size()) + address_t'(64 * 5), 4096, (spare > 16) ? 16 : spare, 16);
      spare -= tile.rows;
      held.push_back(tile);
      add(tile);
    end
    held.delete();
    for (int i = 0; i < ENTRIES / 16; i++) begin
      tile = tile_at(page_base(260 + 16 * i) + address_t'(64 * 3), 4096, 16, 16);
      held.push_back(tile);
      add(tile);
    end
    stalled = tile_at(page_base(330) + address_t'(64 * 3), 64, 1, 16);
    add(stalled);
    start = env.cycle;
    while (!held[held.size() - 1].committed || stalled.rows_sent < 1) begin
      step(1);
      if (env.cycle - start > 3000) begin
        env.fail("bank 3 did not fill with committed lines");
        finish_run();
      end
    end
    step(20);
    if (env.l2.granted != env.l2.writes) begin
      env.fail($sformatf("engine still holds %0d L2 credits with bank 3 full", env.l2.granted - env.l2.writes));
    end
    target = pa_line(held[0].base);
    stalled_bank_queries(target, 4, "bank of a row stalled on a full bank, L2 credits held", worst);
    $display("FIGURE forward_full_bank_cycles %0d", worst);

    // The same with draining disabled and the credits back
    ring_write(REG_CTRL, 32'h1);
    env.l2.credit_hold = 0;
    step(20);
    stalled_bank_queries(target, 4, "bank of a row stalled on a full bank, draining disabled", worst);
    $display("FIGURE forward_drain_off_cycles %0d", worst);
    if (stalled.done_seen) begin
      env.fail("row behind the full bank was done while no line could drain");
    end
    ring_write(REG_CTRL, 32'h3);
    wait_quiet(4000, "row stalled on a full bank");
  endtask

  // Page crossings, slow and reordered translations, faults and invalidations
  task automatic test_translate();
    bench_tile tile;
    int inval_count;
    logic [SLOTS-1:0] slots_used;
    env.l2.credit_count = 16;
    env.dtlb.latency_min = 9;
    env.dtlb.latency_max = 24;
    env.dtlb.ready_percent = 70;
    env.model.set_fault(FIRST_PAGE + 5, 1);
    env.model.set_fault(FIRST_PAGE + 14, 1);
    start_engine();
    traffic(30, 30);
    for (int i = 0; i < 70; i++) begin
      int choice;
      int page;
      int lines_back;
      int word;
      int rows;
      int words;
      choice = draw(0, 3);
      page = draw(0, 19);
      lines_back = draw(1, 8);
      word = draw(0, 1023);
      rows = draw(2, 16);
      words = draw(1, 16);
      if (choice == 0) begin
        tile_base = page_base(page) + address_t'(4096 - 64 * lines_back + 4 * (word % 16));
        tile = new(tile_base, 64, rows, 16);
      end else if (choice == 1) begin
        tile_base = page_base(page) + address_t'(4 * word);
        tile = new(tile_base, 4096 + 64, rows, 16);
      end else if (choice == 2) begin
        tile_base = page_base(page) + address_t'(4 * word);
        tile = new(tile_base, 2048 + 4, rows, words);
      end else begin
        tile = random_tile(20);
      end
      add(tile);
    end

    // Invalidations in mid-traffic, some beside a response
    inval_count = 0;
    while (env.lsu.backlog.size() > 0 || inval_count < 3) begin
      step(150);
      env.dtlb.inval_request = 1;
      env.dtlb.inval_with_response = (inval_count % 2 == 1);
      inval_count++;
    end
    wait_quiet(12000, "translation traffic");

    // Sixteen pages per tile through eight slots, with slow translations
    for (int i = 0; i < 3; i++) begin
      int word;
      word = draw(0, 1000);
      tile_base = page_base(64 + 16 * i) + address_t'(4 * word);
      tile = new(tile_base, 4096, 16, 16);
      add(tile);
    end
    wait_quiet(6000, "4 KB stride");

    // Move pages to new frames, then invalidate
    for (int page = 0; page < 4; page++) begin
      env.model.remap(FIRST_PAGE + page);
    end
    env.dtlb.inval_request = 1;
    step(6);
    for (int i = 0; i < 12; i++) begin
      int word;
      word = draw(0, 1000);
      tile_base = page_base(i % 4) + address_t'(4 * word);
      tile = new(tile_base, 64, 8, 16);
      add(tile);
    end
    wait_quiet(6000, "remapped pages");
    $display("DTLB requests %0d, largest outstanding %0d, invalidations %0d", env.dtlb.requests, env.dtlb.max_outstanding,
             env.dtlb.invals);
    if (env.dtlb.max_outstanding < 4 || env.dtlb.invals < 3) begin
      env.fail("translation run kept too few requests outstanding or sent too few invalidations");
    end

    // Rows of one page stream across its response, behind slow pages that hold the lower slots
    env.dtlb.latency_min = 6;
    env.dtlb.latency_max = 10;
    env.dtlb.ready_percent = 100;
    slots_used = '0;
    for (int round = 0; round < 8; round++) begin
      bench_tile slow;
      page_t stream_page;
      bit faulting;
      env.dtlb.inval_request = 1;
      step(6);
      stream_page = FIRST_PAGE + 36'(200 + 16 * round);
      faulting = (round == 3 || round == 6);
      env.model.set_fault(stream_page, faulting);
      slow = null;
      if (round > 0) begin
        for (int page = 0; page < round; page++) begin
          env.dtlb.page_latency[stream_page + 36'(1 + page)] = 60;
        end
        tile_base = page_base(201 + 16 * round) + address_t'(64 * 7);
        slow = new(tile_base, 4096, round, 16);
        add(slow);
      end
      tile_base = page_base(200 + 16 * round);
      tile = new(tile_base, 64, 16, 16);
      add(tile);
      wait_quiet(3000, $sformatf("page stream behind %0d slow pages", round));
      if (!tile.done_seen || tile.fault != faulting) begin
        env.fail($sformatf("stream tile of round %0d reported done %0d fault %0d", round, tile.done_seen, tile.fault));
      end
      if (slow != null && (!slow.done_seen || slow.fault)) begin
        env.fail($sformatf("slow tile of round %0d reported done %0d fault %0d", round, slow.done_seen, slow.fault));
      end
      if (env.dtlb.page_slot.exists(stream_page)) begin
        slots_used[env.dtlb.page_slot[stream_page]] = 1;
      end
      env.model.set_fault(stream_page, 0);
    end
    $display("cycle %0d: page streams met their responses on slots %b", env.cycle, slots_used);
    if (slots_used != '1) begin
      env.fail($sformatf("page streams used slots %b, not all eight", slots_used));
    end
    check_registers("translation traffic");
    every_entry_phase(0);
    faulted_entry_phase(0);
    select_entry_phase(0);
    fault_every_descriptor();
  endtask

  // Wait for the done report, or the drained report, of every tile in a list
  task automatic wait_tiles(bench_tile tiles[$], bit drained, string label);
    int start;
    bit all_done;
    start = env.cycle;
    all_done = 0;
    while (!all_done) begin
      all_done = 1;
      foreach (tiles[i]) begin
        if (drained ? !tiles[i].drained : !tiles[i].done_seen) begin
          all_done = 0;
        end
      end
      step(1);
      if (env.cycle - start > 4000) begin
        env.fail($sformatf("%s were not all %s within 4000 cycles", label, drained ? "drained" : "done"));
        env.describe();
        finish_run();
      end
    end
  endtask

  // Query and snoop each line in turn, the query from a load with or without an older tile store, and
  // count the answers
  task automatic probe_lines(line_addr_t lines[$], bit older, tag_t tag, output int hits, output int misses, output int snoop_hits);
    int hits_before;
    int misses_before;
    int snoop_hits_before;
    int snoops_before;
    int start;
    hits_before = env.model.stat_hits;
    misses_before = env.model.stat_misses;
    snoop_hits_before = env.model.stat_snoop_hits;
    snoops_before = env.model.stat_snoops;
    env.lsu.query_target_older = older;
    env.lsu.query_target_tag = older ? int'(tag) : 0;
    env.lsu.query_percent = 100;
    env.l2.snoop_percent = 100;
    foreach (lines[i]) begin
      env.lsu.query_targets = '{lines[i]};
      env.l2.snoop_targets = '{lines[i]};
      step(3);
    end
    env.lsu.query_percent = 0;
    env.l2.snoop_percent = 0;
    start = env.cycle;
    while (env.lsu.query_valid || env.lsu.pending.size() > 0 || env.l2.snoop_times.size() > 0) begin
      step(1);
      if (env.cycle - start > FWD_STARVATION) begin
        env.fail("queries of the entry check were never answered");
        finish_run();
      end
    end
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    env.lsu.query_target_older = 1;
    env.l2.snoop_targets.delete();
    hits = env.model.stat_hits - hits_before;
    misses = env.model.stat_misses - misses_before;
    snoop_hits = env.model.stat_snoop_hits - snoop_hits_before;
    if (env.model.stat_snoops - snoops_before < lines.size()) begin
      env.fail($sformatf("only %0d snoops answered for %0d lines", env.model.stat_snoops - snoops_before, lines.size()));
    end
  endtask

  // Hold a pass to the answers that every line must get
  function automatic void expect_answers(string label, int lines, bit hit, bit snoop_hit, int hits, int misses, int snoop_hits);
    $display("cycle %0d: %s, %0d lines, %0d hits, %0d misses, %0d snoop hits", env.cycle, label, lines, hits, misses, snoop_hits);
    if (hit && (hits < lines || misses > 0)) begin
      env.fail($sformatf("%s: %0d hits and %0d misses, expected a hit on each of %0d lines", label, hits, misses, lines));
    end
    if (!hit && (misses < lines || hits > 0)) begin
      env.fail($sformatf("%s: %0d hits and %0d misses, expected a miss on each of %0d lines", label, hits, misses, lines));
    end
    if (snoop_hit ? snoop_hits < lines : snoop_hits > 0) begin
      env.fail($sformatf("%s: %0d snoop hits on %0d lines, expected %s", label, snoop_hits, lines, snoop_hit ? "a hit on each" : "none"));
    end
  endfunction

  // Every entry of one bank after a core reset: lines that wait for their page, the select below the tail,
  // tags on the idle commit port, commits, and drains that run ahead of younger lines
  task automatic every_entry_phase(int bank);
    bench_tile held[$];
    bench_tile fresh[$];
    bench_tile tile;
    line_addr_t lines[$];
    line_addr_t fresh_lines[$];
    int hits;
    int misses;
    int snoop_hits;
    int start;

    // Reset with one L2 credit, fast acknowledgements and slow pages, so that the bank's tail starts at entry 0
    wait_quiet(4000, "traffic before the entry check");
    env.l2.credit_count = 1;
    env.l2.credit_latency = 3;
    env.l2.ack_min = 2;
    env.l2.ack_max = 3;
    env.dtlb.latency_min = 12;
    env.dtlb.latency_max = 20;
    env.dtlb.ready_percent = 100;
    env.lsu.commit_delay = 0;
    traffic(0, 0);
    core_reset(CORE_RESET_CYCLES, 0, 0);
    ring_write(REG_CTRL, 32'h1);

    // Fill entries 0 to 62 of the bank, each line written before its page returns
    for (int i = 0; i < 4; i++) begin
      tile_base = page_base(400 + 16 * i) + address_t'(64 * bank);
      tile = tile_at(tile_base, 4096, (i == 3) ? 15 : 16, 16);
      tile.commit_hold = 1;
      held.push_back(tile);
      add(tile);
    end
    foreach (held[i]) begin
      for (int row = 0; row < held[i].rows; row++) begin
        lines.push_back(pa_line(held[i].row_address(row)));
      end
    end
    foreach (lines[i]) begin
      if (bank_of(lines[i]) != 3'(bank)) begin
        env.fail($sformatf("line %h of the entry check lies in bank %0d, not %0d", lines[i], bank_of(lines[i]), bank));
      end
    end
    wait_tiles(held, 0, "tiles of entries 0 to 62");

    // Put the held tags on the idle commit port, then ask for each line from the youngest tile and from a load
    // with no older tile store. The tail stands at entry 63, so every line is selected below it.
    foreach (held[i]) begin
      env.lsu.idle_commit_tags.push_back(int'(held[i].tag));
    end
    step(16);
    probe_lines(lines, 1, held[3].tag, hits, misses, snoop_hits);
    expect_answers($sformatf("bank %0d below the tail, youngest tag", bank), lines.size(), 1, 1, hits, misses, snoop_hits);
    probe_lines(lines, 0, 0, hits, misses, snoop_hits);
    expect_answers($sformatf("bank %0d done and uncommitted, no older tile", bank), lines.size(), 0, 1, hits, misses, snoop_hits);

    // Fill entry 63, then commit all five tiles in consecutive cycles with a tag of no live tile on the idle port
    tile_base = page_base(464) + address_t'(64 * bank);
    tile = tile_at(tile_base, 4096, 1, 16);
    tile.commit_hold = 1;
    held.push_back(tile);
    add(tile);
    lines.push_back(pa_line(tile.base));
    wait_tiles(held, 0, "tiles of every entry");
    env.lsu.idle_commit_tags = '{int'(tag_t'(tile.tag + 5'd8))};
    foreach (held[i]) begin
      held[i].commit_hold = 0;
    end
    start = env.cycle;
    while (!held[held.size() - 1].committed) begin
      step(1);
      if (env.cycle - start > 100) begin
        env.fail("tiles of the entry check were not committed");
        finish_run();
      end
    end
    step(SETTLE + 2);
    probe_lines(lines, 0, 0, hits, misses, snoop_hits);
    expect_answers($sformatf("bank %0d committed, no older tile", bank), lines.size(), 1, 1, hits, misses, snoop_hits);

    // Refill the bank behind its drains. With one L2 credit each freed entry takes a new line while the
    // older lines after it still drain.
    for (int i = 0; i < 4; i++) begin
      tile_base = page_base(480 + 16 * i) + address_t'(64 * bank);
      tile = tile_at(tile_base, 4096, 16, 16);
      tile.commit_hold = 1;
      fresh.push_back(tile);
      add(tile);
    end
    foreach (fresh[i]) begin
      for (int row = 0; row < 16; row++) begin
        fresh_lines.push_back(pa_line(fresh[i].row_address(row)));
      end
    end
    step(40);
    ring_write(REG_CTRL, 32'h3);
    wait_tiles(held, 1, "committed tiles of the entry check");
    wait_tiles(fresh, 0, "tiles written behind the drains");
    probe_lines(fresh_lines, 0, 0, hits, misses, snoop_hits);
    expect_answers($sformatf("bank %0d refilled behind the drains, no older tile", bank), fresh_lines.size(), 0, 1, hits, misses, snoop_hits);
    probe_lines(fresh_lines, 1, fresh[3].tag, hits, misses, snoop_hits);
    expect_answers($sformatf("bank %0d refilled behind the drains, youngest tag", bank), fresh_lines.size(), 1, 1, hits, misses, snoop_hits);

    // Release the refill with the usual credits
    env.lsu.idle_commit_tags.delete();
    for (int c = 1; c < 16; c++) begin
      env.l2.credit_due.push_back(env.cycle);
    end
    env.l2.credit_count = 16;
    foreach (fresh[i]) begin
      fresh[i].commit_hold = 0;
    end
    wait_quiet(4000, $sformatf("every entry of bank %0d", bank));
  endtask

  // Faulted lines in every entry of one bank, then a page that translates in every slot. A faulted line
  // must match no compare, whatever its slot broadcasts later.
  task automatic faulted_entry_phase(int bank);
    bench_tile held[$];
    bench_tile fresh[$];
    bench_tile tile;
    line_addr_t lines[$];
    int hits;
    int misses;
    int snoop_hits;

    // Fill the bank with lines whose pages fault, and keep them until every slot has taken a new page
    env.lsu.auto_flush_faults = 0;
    for (int i = 0; i < 4; i++) begin
      for (int row = 0; row < 16; row++) begin
        env.model.set_fault(FIRST_PAGE + 36'(544 + 16 * i + row), 1);
      end
      tile_base = page_base(544 + 16 * i) + address_t'(64 * bank);
      tile = tile_at(tile_base, 4096, 16, 16);
      held.push_back(tile);
      add(tile);
      for (int row = 0; row < 16; row++) begin
        lines.push_back(pa_line(tile.row_address(row)));
      end
    end
    wait_tiles(held, 0, "tiles on faulting pages");
    foreach (held[i]) begin
      if (!held[i].fault) begin
        env.fail($sformatf("tile %0d on faulting pages was reported done without a fault", held[i].tag));
      end
    end

    // Write one line on each of eight new pages to another bank, so that each slot broadcasts a page
    // without a fault, then ask for the faulted lines and for the lines that a waiting entry would take
    tile_base = page_base(608) + address_t'(64 * ((bank + 4) % BANKS));
    tile = tile_at(tile_base, 4096, SLOTS, 16);
    fresh.push_back(tile);
    add(tile);
    wait_tiles(fresh, 0, "tile on new pages in every slot");
    for (int page = 0; page < SLOTS; page++) begin
      tile_base = page_base(608 + page) + address_t'(64 * bank);
      lines.push_back(pa_line(tile_base));
    end
    step(SETTLE);
    probe_lines(lines, 1, tile.tag, hits, misses, snoop_hits);
    expect_answers($sformatf("bank %0d faulted, youngest tag", bank), lines.size(), 0, 0, hits, misses, snoop_hits);

    // Flush the faulted tiles and every younger one
    env.lsu.auto_flush_faults = 1;
    wait_quiet(4000, $sformatf("faulted lines in every entry of bank %0d", bank));
    for (int page = 544; page < 608; page++) begin
      env.model.set_fault(FIRST_PAGE + 36'(page), 0);
    end
  endtask

  // Fill a bank from entry 0 with held tiles, each on its own run of pages and narrower than the one
  // before, then ask for each line from the youngest tile. A line that several tiles wrote must return the
  // youngest copy, with multi set.
  task automatic select_round(int bank, string label, int first_pages[$], int row_counts[$]);
    bench_tile held[$];
    bench_tile tile;
    line_addr_t lines[$];
    line_addr_t line;
    int copies[line_addr_t];
    int repeated;
    int multi_before;
    int hits;
    int misses;
    int snoop_hits;
    core_reset(CORE_RESET_CYCLES, 0, 0);
    foreach (first_pages[i]) begin
      tile_base = page_base(first_pages[i]) + address_t'(64 * bank);
      tile = tile_at(tile_base, 4096, row_counts[i], 16 - i);
      tile.commit_hold = 1;
      held.push_back(tile);
      add(tile);
      for (int row = 0; row < row_counts[i]; row++) begin
        line = pa_line(tile.row_address(row));
        if (!copies.exists(line)) begin
          lines.push_back(line);
          copies[line] = 0;
        end
        copies[line]++;
      end
    end
    repeated = 0;
    foreach (copies[key]) begin
      if (copies[key] > 1) begin
        repeated++;
      end
    end
    wait_tiles(held, 0, label);
    multi_before = env.model.stat_multi;
    probe_lines(lines, 1, held[held.size() - 1].tag, hits, misses, snoop_hits);
    expect_answers(label, lines.size(), 1, 1, hits, misses, snoop_hits);
    $display("cycle %0d: %s, %0d lines in more than one entry, %0d answers with multi", env.cycle, label, repeated,
             env.model.stat_multi - multi_before);
    if (env.model.stat_multi - multi_before < repeated) begin
      env.fail($sformatf("%s: %0d answers with multi for %0d lines in more than one entry", label,
               env.model.stat_multi - multi_before, repeated));
    end
    foreach (held[i]) begin
      held[i].commit_hold = 0;
    end
    wait_quiet(4000, label);
  endtask

  // Sixteen live tiles on faulting pages. The descriptor table gives consecutive tiles consecutive places,
  // so each of its 16 places reports a faulted tile once.
  task automatic fault_every_descriptor();
    bench_tile held[$];
    bench_tile tile;

    // Hold the faulted tiles unflushed until all 16 have reported
    wait_quiet(4000, "traffic before the faulted descriptors");
    env.lsu.auto_flush_faults = 0;
    for (int i = 0; i < MAX_LIVE_TILES; i++) begin
      env.model.set_fault(FIRST_PAGE + 36'(1024 + i), 1);
      tile_base = page_base(1024 + i) + address_t'(64 * i);
      tile = tile_at(tile_base, 64, 1, 16);
      held.push_back(tile);
      add(tile);
    end
    wait_tiles(held, 0, "tiles on faulting pages in every descriptor");
    foreach (held[i]) begin
      if (!held[i].fault) begin
        env.fail($sformatf("tile %0d, faulted tile %0d of 16, was reported done without a fault", held[i].tag, i + 1));
      end
    end
    $display("cycle %0d: 16 live tiles on faulting pages reported done", env.cycle);

    // Flush them all
    env.lsu.auto_flush_faults = 1;
    wait_quiet(4000, "faulted tiles in every descriptor");
    for (int i = 0; i < MAX_LIVE_TILES; i++) begin
      env.model.set_fault(FIRST_PAGE + 36'(1024 + i), 0);
    end
  endtask

  // The select below the tail, with the youngest copy of a line in the same group of four entries, in a
  // higher group of the same block of sixteen, and in a higher block
  task automatic select_entry_phase(int bank);
    int pages[$];
    int rows[$];
    int page;
    env.dtlb.latency_min = 2;
    env.dtlb.latency_max = 5;

    // Four copies of sixteen lines, one copy in each block
    pages = '{640, 640, 640, 640};
    rows = '{16, 16, 16, 15};
    select_round(bank, $sformatf("bank %0d select, copies in every block", bank), pages, rows);

    // Four copies of four lines within each block
    pages.delete();
    rows.delete();
    for (int t = 0; t < 16; t++) begin
      pages.push_back(660 + 4 * (t / 4));
      rows.push_back((t == 15) ? 3 : 4);
    end
    select_round(bank, $sformatf("bank %0d select, copies in every group of a block", bank), pages, rows);

    // Two copies of a line on each side of a tile boundary, at offset 0, 1 or 2 in every group but the last
    for (int offset = 0; offset < 3; offset++) begin
      pages.delete();
      rows.delete();
      page = 700 + 64 * offset;
      pages.push_back(page);
      rows.push_back(offset + 1);
      page += offset;
      for (int t = 1; t < 16; t++) begin
        pages.push_back(page);
        rows.push_back(4);
        page += 3;
      end
      select_round(bank, $sformatf("bank %0d select, copies at offset %0d of every group", bank, offset), pages, rows);
    end
  endtask

  // Flushes at any point, shared and cancelled slots, commit beside flush, tag reuse
  task automatic test_flush();
    bench_tile tile;
    bench_tile younger;
    int start;
    env.l2.credit_count = 24;
    env.dtlb.latency_min = 4;
    env.dtlb.latency_max = 30;
    start_engine();

    // Random flushes in mixed traffic
    traffic(30, 20);
    env.lsu.flush_percent = 2;
    for (int i = 0; i < 120; i++) begin
      if (i % 3 == 0) begin
        add(unaligned_tile(16));
      end else if (i % 3 == 1) begin
        add(random_tile(16));
      end else begin
        add(aligned_tile(16, 64));
      end
      if (i % 20 == 0) begin
        env.lsu.commit_delay = draw(0, 20);
      end
    end
    wait_quiet(20000, "random flushes");
    env.lsu.flush_percent = 0;
    env.lsu.commit_delay = 0;
    $display("flushes sent %0d", env.lsu.flushes_sent);

    // Flush a tile that waits on a slot an older tile requested
    env.dtlb.latency_min = 60;
    env.dtlb.latency_max = 60;
    tile_base = page_base(30) + address_t'(64);
    tile = new(tile_base, 64, 1, 16);
    tile_base = page_base(30) + address_t'(1024);
    younger = new(tile_base, 64, 2, 16);
    add(tile);
    add(younger);
    while (!younger.allocated || younger.rows_sent < 2) begin
      step(1);
    end
    step(6);
    env.lsu.flush_request = younger.tag;
    wait_quiet(1000, "shared slot flush");

    // Flush the tile that requested a slot, then use the page again
    tile_base = page_base(31) + address_t'(64);
    tile = new(tile_base, 64, 2, 16);
    add(tile);
    while (!tile.allocated || tile.rows_sent < 2) begin
      step(1);
    end
    step(6);
    env.lsu.flush_request = tile.tag;
    step(20);
    env.dtlb.latency_min = 3;
    env.dtlb.latency_max = 8;
    tile_base = page_base(31) + address_t'(2048);
    tile = new(tile_base, 64, 4, 16);
    add(tile);
    wait_quiet(1000, "cancelled slot");

    // Commit of a surviving tile in the cycle of a flush
    tile_base = page_base(32);
    tile = new(tile_base, 64, 4, 16);
    tile.commit_hold = 1;
    tile_base = page_base(33);
    younger = new(tile_base, 64, 4, 16);
    add(tile);
    add(younger);
    while (!tile.done_seen || !younger.allocated || younger.rows_sent < 2) begin
      step(1);
    end
    env.lsu.flush_request = younger.tag;
    step(1);
    tile.commit_hold = 0;
    wait_quiet(1000, "commit beside flush");

    // Flushes that name no live uncommitted tile
    env.lsu.flush_request = env.lsu.next_tag + 5'd20;
    wait_quiet(500, "empty flush");
    flush_of_drained_tag();
    flush_of_committed_tag();
    flush_past_stalled_row();

    // Protocol errors: a descriptor for a live tag, a row past the count, a commit of a free tag
    tile_base = page_base(34);
    tile = new(tile_base, 64, 3, 16);
    tile.extra_rows = 1;
    tile.commit_hold = 1;
    add(tile);
    while (!tile.allocated || !tile.desc_sent) begin
      step(1);
    end
    env.lsu.inject_duplicate = 1;
    step(4);
    env.lsu.inject_bad_commit = 1;
    while (!tile.done_seen) begin
      step(1);
    end
    step(10);
    tile.commit_hold = 0;
    wait_quiet(1000, "protocol errors");
    if (env.model.protocol_errors != 3) begin
      env.fail($sformatf("model counted %0d protocol errors of the 3 sent", env.model.protocol_errors));
    end

    // A tag used again after 32 tiles, for the same line in a bank untouched since
    tile_base = page_base(35) + address_t'(64 * 2);
    tile = new(tile_base, 64, 1, 4);
    add(tile);
    wait_quiet(500, "tag reuse set-up");
    for (int i = 0; i < 31; i++) begin
      bench_tile other;
      tile_base = page_base(36 + i);
      other = new(tile_base, 64, 1, 16);
      if (bank_of(other.base[47:6]) == bank_of(tile.base[47:6])) begin
        other.base = other.base + 48'd64;
      end
      add(other);
    end
    wait_quiet(3000, "31 tiles");
    tile_base = tile.base + 48'd16;
    younger = new(tile_base, 64, 1, 4);
    add(younger);
    wait_quiet(500, "tag reuse");
    if (younger.tag != tile.tag) begin
      env.fail($sformatf("tag reuse check used tags %0d and %0d", tile.tag, younger.tag));
    end
    check_registers("flushes");
    for (int offset = 1; offset <= 4; offset++) begin
      descriptor_after_flush(offset);
    end
  endtask

  // Wait for the acknowledgement of the flush just requested, and give its latency
  task automatic flush_latency(string label, int limit, output int latency);
    int start;

    // The edge at which the loop first finds the flush sent is the edge that samples it
    while (env.lsu.flush_request >= 0 || env.lsu.flush_pending) begin
      step(1);
    end
    start = env.cycle;
    while (env.lsu.flush_pending || env.lsu.flush_outstanding) begin
      step(1);
      if (env.cycle - start > limit) begin
        env.fail($sformatf("%s was not acknowledged within %0d cycles", label, limit));
        env.describe();
        finish_run();
      end
    end
    latency = env.cycle - start;
    $display("cycle %0d: %s acknowledged after %0d cycles", env.cycle, label, latency);
  endtask

  // Young tiles that wait on slow translations, flushed by a tag that drained earlier. The flush names no live
  // tile, so it must leave them, and queries for their lines are answered retry until they are done.
  task automatic flush_of_drained_tag();
    bench_tile tile;
    bench_tile waiting[$];
    tag_t drained_tag;
    int latency;
    traffic(0, 0);
    for (int i = 0; i < 3; i++) begin
      tile = tile_at(page_base(900) + address_t'(64 * i), 64, 1, 16);
      if (i == 0) begin
        drained_tag = env.lsu.next_tag;
      end
      add(tile);
    end
    wait_quiet(1000, "tiles before the flush of a drained tag");

    // Six tiles on new pages answered after 150 cycles
    env.dtlb.latency_min = 150;
    env.dtlb.latency_max = 150;
    for (int i = 0; i < 6; i++) begin
      tile = tile_at(page_base(901 + i) + address_t'(64 * i), 64, 2, 16);
      waiting.push_back(tile);
      add(tile);
    end
    while (waiting[5].rows_sent < waiting[5].rows) begin
      step(1);
    end
    step(10);
    $display("cycle %0d: flush of tag %0d, which drained earlier, with tiles %0d to %0d waiting for their pages", env.cycle,
             drained_tag, waiting[0].tag, waiting[5].tag);
    env.lsu.flush_request = drained_tag;
    flush_latency($sformatf("flush of drained tag %0d", drained_tag), 500, latency);

    // Ask four times for the first tile's line from a load behind all six
    env.lsu.query_targets = '{pa_line(waiting[0].base)};
    env.lsu.query_target_tag = waiting[5].tag;
    env.lsu.query_target_older = 1;
    env.lsu.query_percent = 100;
    step(4);
    env.lsu.query_percent = 0;
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    wait_tiles(waiting, 0, $sformatf("tiles left live by the flush of drained tag %0d", drained_tag));
    env.dtlb.latency_min = 3;
    env.dtlb.latency_max = 8;
    wait_quiet(2000, "flush of a drained tag");
  endtask

  // Four uncommitted tiles behind a committed tile that cannot drain, and a flush that names the committed
  // tile. A flush never reaches a committed tile, so it removes nothing.
  task automatic flush_of_committed_tag();
    bench_tile kept;
    bench_tile tile;
    bench_tile younger[$];
    int latency;
    traffic(0, 0);
    ring_write(REG_CTRL, 32'h1);
    kept = tile_at(page_base(910) + address_t'(64 * 2), 64, 1, 16);
    add(kept);
    while (!kept.committed) begin
      step(1);
    end
    step(SETTLE);
    env.dtlb.latency_min = 150;
    env.dtlb.latency_max = 150;
    for (int i = 0; i < 4; i++) begin
      tile = tile_at(page_base(911 + i) + address_t'(64 * (i + 3)), 64, 2, 16);
      younger.push_back(tile);
      add(tile);
    end
    while (younger[3].rows_sent < younger[3].rows) begin
      step(1);
    end
    step(10);
    $display("cycle %0d: flush of committed tag %0d, with tiles %0d to %0d live behind it", env.cycle, kept.tag, younger[0].tag,
             younger[3].tag);
    env.lsu.flush_request = kept.tag;
    flush_latency($sformatf("flush of committed tag %0d", kept.tag), 500, latency);
    wait_tiles(younger, 0, $sformatf("tiles younger than committed tag %0d", kept.tag));
    env.dtlb.latency_min = 3;
    env.dtlb.latency_max = 8;
    ring_write(REG_CTRL, 32'h3);
    wait_quiet(2000, "flush of a committed tag");
  endtask

  // A flush of a tile whose rows wait behind a row that stalls in the first stage on a full bank. The bank
  // holds the lines of four tiles, and the first of them waits for a page that faults, so none can commit
  // and the stalled row can move only once that tile is flushed. The LSU sends that flush only after the
  // first one is acknowledged, so the first acknowledgement must not wait for the stalled row.
  task automatic flush_past_stalled_row();
    bench_tile held[$];
    bench_tile stalled;
    bench_tile flushed;
    page_t faulting;
    int latency;
    traffic(0, 0);
    faulting = FIRST_PAGE + 36'(920);
    env.model.set_fault(faulting, 1);
    env.dtlb.page_latency[faulting] = 300;
    for (int i = 0; i < ENTRIES / 16; i++) begin
      held.push_back(tile_at(page_base(920 + 16 * i) + address_t'(64 * 6), 4096, 16, 16));
      add(held[i]);
    end
    stalled = tile_at(page_base(990) + address_t'(64 * 6), 4096, 2, 16);
    add(stalled);
    flushed = tile_at(page_base(995) + address_t'(64), 64, 3, 16);
    add(flushed);
    while (flushed.rows_sent < flushed.rows) begin
      step(1);
    end
    step(20);
    if (held[0].done_seen || stalled.done_seen) begin
      env.fail("bench: the faulting tile or the stalled row's tile was done before the flush");
    end
    $display("cycle %0d: flush of tile %0d behind tile %0d, whose row waits on bank 6 full of tiles %0d to %0d", env.cycle,
             flushed.tag, stalled.tag, held[0].tag, held[held.size() - 1].tag);
    env.lsu.flush_request = flushed.tag;
    flush_latency($sformatf("flush of tile %0d past a row stalled on a full bank", flushed.tag), 2000, latency);

    // The faulting tile reports, and the LSU flushes it with every younger tile
    wait_quiet(3000, "flush past a row stalled on a full bank");
    if (!held[0].fault) begin
      env.fail($sformatf("tile %0d on a faulting page was not reported with its fault", held[0].tag));
    end
    env.model.set_fault(faulting, 0);
    env.dtlb.page_latency.delete(faulting);
  endtask

  // Tiles t and t+1 wait for their pages, the LSU flushes t+1 at edge f, and tile t+2 sends its descriptor
  // and first row at edge f + offset, before the acknowledgement. Tile t+2 uses the page whose slot the
  // flush cancels, so its rows need a request of their own.
  task automatic descriptor_after_flush(int offset);
    bench_tile older;
    bench_tile flushed;
    bench_tile newer;
    tile_record record;
    tlb_request_t answer;
    page_t page;
    string label;
    int flush_edge;
    int desc_edge;
    int ack_edge;
    int limit;
    int start;
    traffic(0, 0);
    env.dtlb.latency_min = 40;
    env.dtlb.latency_max = 40;
    older = tile_at(page_base(1000 + 2 * offset) + address_t'(64 * 2), 64, 4, 16);
    flushed = tile_at(page_base(1001 + 2 * offset) + address_t'(64 * 2), 64, 4, 16);
    newer = tile_at(page_base(1001 + 2 * offset) + address_t'(64 * 6), 64, 2, 16);
    page = newer.base[47:12];
    add(older);
    add(flushed);

    // Wait until every row is in and every credit is back
    start = env.cycle;
    while (flushed.rows_sent < flushed.rows || env.matrix.credits < MX_CREDITS) begin
      step(1);
      if (env.cycle - start > 200) begin
        env.fail($sformatf("bench: rows of tiles %0d and %0d not all taken within 200 cycles", older.tag, flushed.tag));
        finish_run();
      end
    end
    if (older.done_seen || flushed.done_seen) begin
      env.fail($sformatf("bench: tile %0d or %0d done before the flush", older.tag, flushed.tag));
    end

    // Flush t+1 at f, and send t+2 with row 0 alone at f + offset
    newer.row_limit = 1;
    env.lsu.flush_request = flushed.tag;
    flush_edge = env.cycle + 2;
    desc_edge = flush_edge + offset;
    env.lsu.timed_tile = newer;
    env.lsu.timed_edge = desc_edge;
    label = $sformatf("descriptor at flush + %0d", offset);
    step(desc_edge - env.cycle);
    record = env.model.live_tile(newer.tag);
    if (env.flush_times.size() == 0 || env.flush_times[env.flush_times.size() - 1] != flush_edge || newer.desc_time != desc_edge ||
        record == null || record.rows_seen != 1 || record.last_row_time != desc_edge) begin
      env.fail($sformatf("bench: %s: flush or descriptor and row 0 of tile %0d not sampled at edges %0d and %0d", label, newer.tag,
               flush_edge, desc_edge));
      finish_run();
    end
    $display("cycle %0d: flush of tile %0d at edge %0d, descriptor and row 0 of tile %0d at edge %0d", env.cycle, flushed.tag,
             flush_edge, newer.tag, desc_edge);

    // Row 1 follows 3 cycles later
    step(3);
    newer.row_limit = 16;
    start = env.cycle;
    while (env.model.flushes[env.model.flushes.size() - 1].acknowledged == NEVER || record.rows_seen < newer.rows) begin
      step(1);
      if (env.cycle - start > 500) begin
        env.fail($sformatf("%s: flush of tile %0d not acknowledged or row 1 of tile %0d not taken within 500 cycles", label,
                 flushed.tag, newer.tag));
        env.describe();
        finish_run();
      end
    end
    ack_edge = env.model.flushes[env.model.flushes.size() - 1].acknowledged;
    $display("cycle %0d: %s acknowledged %0d edges after it was sampled", env.cycle, label, ack_edge - flush_edge);

    // Hold the done report to its limit once the page of t+2 is answered on a request of its own
    start = env.cycle;
    limit = NEVER;
    while (!newer.done_seen) begin
      if (env.dtlb.last_answer.exists(page) && env.dtlb.last_answer[page].taken > desc_edge) begin
        answer = env.dtlb.last_answer[page];
        limit = max2(max2(ack_edge + 1, record.last_row_time) + QUEUE_TO_WRITE + newer.rows, answer.answered + XLATE_TO_ENTRY) +
                WRITE_TO_REPORT;
      end
      if (env.cycle >= limit) begin
        env.fail($sformatf("%s: tile %0d not reported done by edge %0d (flush acknowledged at %0d, last row at %0d, page answered at %0d)",
                 label, newer.tag, limit, ack_edge, record.last_row_time, answer.answered));
        env.describe();
        finish_run();
      end
      if (env.cycle - start > 4000) begin
        env.fail($sformatf("%s: tile %0d not reported done, and no request for its page %h answered", label, newer.tag, page));
        env.describe();
        finish_run();
      end
      step(1);
    end
    $display("cycle %0d: tile %0d reported done at edge %0d, limit %0d", env.cycle, newer.tag, newer.done_time, limit);

    // Both tiles drain, with every line of t+2 written and acknowledged
    wait_quiet(2000, label);
    if (!older.drained || !newer.drained) begin
      env.fail($sformatf("%s: tile %0d drained %0d, tile %0d drained %0d", label, older.tag, older.drained, newer.tag, newer.drained));
    end
    if (record.lines.size() != newer.rows) begin
      env.fail($sformatf("%s: tile %0d has %0d lines in the model, expected %0d", label, newer.tag, record.lines.size(), newer.rows));
    end
    foreach (record.lines[i]) begin
      if (record.lines[i].drain_time == NEVER || record.lines[i].ack_time == NEVER) begin
        env.fail($sformatf("%s: line %h of tile %0d never written to the L2", label, record.lines[i].pa_line, newer.tag));
      end
    end
    if (env.matrix.credits != MX_CREDITS) begin
      env.fail($sformatf("%s: matrix unit holds %0d credits, expected %0d", label, env.matrix.credits, MX_CREDITS));
    end
    env.dtlb.latency_min = 3;
    env.dtlb.latency_max = 8;
  endtask

  // Protocol errors counted since a mark, in the model and in ERR_PROTOCOL
  task automatic check_protocol(string label, int injected, int counted, int expected);
    step(20);
    if (env.protocol_injected - injected != expected || env.model.protocol_errors - counted != expected) begin
      env.fail($sformatf("%s: %0d protocol errors sent and %0d counted by the model, expected %0d", label,
               env.protocol_injected - injected, env.model.protocol_errors - counted, expected));
    end
    ring_check(REG_ERR_PROTOCOL);
    $display("cycle %0d: %s, %0d protocol errors", env.cycle, label, env.model.protocol_errors);
  endtask

  // Every protocol error alone, then a burst from all three sources at once
  task automatic test_protocol();
    bench_tile tile;
    bench_tile held[$];
    int injected;
    int counted;
    env.l2.credit_count = 16;
    start_engine();
    traffic(20, 20);

    // Commit of a tile that is not done
    tile = tile_at(page_base(1), 64, 4, 16);
    tile.row_limit = 1;
    add(tile);
    while (!tile.allocated || tile.rows_sent < 1) begin
      step(1);
    end
    step(8);
    injected = env.protocol_injected;
    counted = env.model.protocol_errors;
    env.lsu.inject_commit_tag = tile.tag;
    while (env.lsu.inject_commit_tag >= 0) begin
      step(1);
    end
    check_protocol("commit before done", injected, counted, 1);
    tile.row_limit = 16;
    wait_quiet(2000, "commit before done");

    // Commit of a tile that is already committed
    env.l2.ack_min = 60;
    env.l2.ack_max = 70;
    tile = tile_at(page_base(2) + address_t'(64 * 3), 64, 4, 16);
    add(tile);
    while (!tile.committed) begin
      step(1);
    end
    step(3);
    injected = env.protocol_injected;
    counted = env.model.protocol_errors;
    env.lsu.inject_commit_tag = tile.tag;
    while (env.lsu.inject_commit_tag >= 0) begin
      step(1);
    end
    if (tile.drained) begin
      env.fail("tile drained before its second commit");
    end
    check_protocol("second commit", injected, counted, 1);
    env.l2.ack_min = 8;
    env.l2.ack_max = 20;
    wait_quiet(2000, "second commit");

    // Commit of a faulted tile, which is then flushed
    env.model.set_fault(FIRST_PAGE + 3, 1);
    env.lsu.auto_flush_faults = 0;
    tile = tile_at(page_base(3) + address_t'(64 * 5), 64, 4, 16);
    add(tile);
    while (!tile.done_seen) begin
      step(1);
    end
    if (!tile.fault) begin
      env.fail("tile on a faulting page reported done without its fault");
    end
    step(4);
    injected = env.protocol_injected;
    counted = env.model.protocol_errors;
    env.lsu.inject_commit_tag = tile.tag;
    while (env.lsu.inject_commit_tag >= 0) begin
      step(1);
    end
    check_protocol("commit of a faulted tile", injected, counted, 1);
    env.lsu.auto_flush_faults = 1;
    wait_quiet(2000, "commit of a faulted tile");
    env.model.set_fault(FIRST_PAGE + 3, 0);

    // Commit of a tag that is not live
    injected = env.protocol_injected;
    counted = env.model.protocol_errors;
    env.lsu.inject_bad_commit = 1;
    while (env.lsu.inject_bad_commit > 0) begin
      step(1);
    end
    check_protocol("commit of a free tag", injected, counted, 1);

    // Descriptor for a live tag; the tile keeps its own
    tile = tile_at(page_base(4) + address_t'(64 * 2), 64, 3, 16);
    tile.commit_hold = 1;
    add(tile);
    while (!tile.allocated || !tile.desc_sent) begin
      step(1);
    end
    injected = env.protocol_injected;
    counted = env.model.protocol_errors;
    env.lsu.inject_duplicate = 1;
    while (env.lsu.inject_duplicate > 0) begin
      step(1);
    end
    check_protocol("descriptor for a live tag", injected, counted, 1);
    tile.commit_hold = 0;
    wait_quiet(2000, "descriptor for a live tag");

    // Rows past the row count
    tile = tile_at(page_base(5) + address_t'(64 * 6), 64, 2, 16);
    tile.extra_rows = 3;
    add(tile);
    injected = env.protocol_injected;
    counted = env.model.protocol_errors;
    wait_quiet(2000, "rows past the count");
    check_protocol("rows past the count", injected, counted, 3);

    // Descriptor while 16 tiles are live; its tag is taken normally afterwards
    for (int i = 0; i < 16; i++) begin
      tile = tile_at(page_base(6) + address_t'(128 * i), 64, 2, 16);
      tile.row_limit = 1;
      held.push_back(tile);
      add(tile);
    end
    while (env.lsu.live_count() < MAX_LIVE_TILES || !held[15].desc_sent || held[0].rows_sent < 1) begin
      step(1);
    end
    step(4);
    injected = env.protocol_injected;
    counted = env.model.protocol_errors;
    env.lsu.inject_excess = 1;
    while (env.lsu.inject_excess) begin
      step(1);
    end
    check_protocol("descriptor beyond 16 live tiles", injected, counted, 1);
    foreach (held[i]) begin
      held[i].row_limit = 16;
    end
    add(tile_at(page_base(7), 64, 4, 16));
    wait_quiet(3000, "descriptor beyond 16 live tiles");

    // Burst from all three sources in the same cycles, more than one a cycle for 16 cycles
    tile = tile_at(page_base(8) + address_t'(64 * 8), 64, 1, 16);
    tile.extra_rows = 15;
    tile.commit_hold = 1;
    add(tile);
    while (!tile.allocated || !tile.desc_sent) begin
      step(1);
    end
    injected = env.protocol_injected;
    counted = env.model.protocol_errors;
    env.lsu.inject_duplicate = 16;
    env.lsu.inject_bad_commit = 16;
    while (tile.extra_rows_sent < tile.extra_rows || env.lsu.inject_duplicate > 0 || env.lsu.inject_bad_commit > 0) begin
      step(1);
    end
    check_protocol("burst from three sources", injected, counted, 47);
    tile.commit_hold = 0;
    wait_quiet(2000, "protocol error burst");
    check_registers("protocol errors");
  endtask

  // Credit starvation on both links, late mx_ready and disabled draining
  task automatic test_credit();
    bench_tile tile;
    int lines;
    int rows;
    int start;
    env.l2.credit_count = 1;
    env.l2.credit_latency = 12;
    start_engine();
    traffic(20, 20);

    // One L2 credit at a time
    for (int i = 0; i < 8; i++) begin
      add(aligned_tile(8, 64));
    end
    wait_quiet(4000, "single credit");
    env.l2.credit_latency = 3;
    for (int c = 0; c < 31; c++) begin
      env.l2.credit_due.push_back(env.cycle);
    end
    env.l2.credit_count = 32;

    // No L2 credit while the buffer fills and the matrix link stops
    env.l2.credit_hold = 1;
    for (int i = 0; i < 40; i++) begin
      add(aligned_tile(64, 64));
    end
    step(1);
    lines = env.lines_total + env.l2.granted - env.l2.writes;
    rows = env.rows_total;
    step(1500);
    if (env.lines_total > lines) begin
      env.fail($sformatf("%0d lines drained beyond the credits granted", env.lines_total - lines));
    end
    if (env.rows_total - rows > OQ_SLOTS + 2 * MX_CREDITS) begin
      env.fail($sformatf("%0d rows taken with no L2 credit, more than the buffer holds", env.rows_total - rows));
    end
    $display("cycle %0d: %0d rows held without L2 credit", env.cycle, env.rows_total - rows);
    env.l2.credit_hold = 0;
    wait_quiet(6000, "L2 starvation");

    // mx_ready rises 150 cycles after the core reset
    core_reset(CORE_RESET_CYCLES, 0, 150);
    for (int i = 0; i < 4; i++) begin
      add(aligned_tile(8, 64));
    end
    step(120);
    if (env.matrix.credits_since_reset != 0) begin
      env.fail("matrix credits returned before mx_ready rose");
    end
    wait_quiet(3000, "late mx_ready");

    // Draining disabled: lines stay buffered and STATUS counts them
    ring_write(REG_CTRL, 32'h1);
    ring_check(REG_CTRL);
    for (int i = 0; i < 6; i++) begin
      add(aligned_tile(8, 64));
    end
    start = env.cycle;
    while (env.model.committed_order.size() < 6) begin
      step(1);
      if (env.cycle - start > 3000) begin
        env.fail("tiles were not committed with draining disabled");
        finish_run();
      end
    end
    traffic(0, 0);
    step(100);
    ring_check(REG_STATUS);
    ring_write(REG_CTRL, 32'h3);

    // STATUS with lines drained but not acknowledged
    env.l2.ack_min = 600;
    env.l2.ack_max = 600;
    start = env.cycle;
    while (env.model.expected.size() > 0) begin
      step(1);
    end
    step(20);
    ring_check(REG_STATUS);
    env.l2.ack_min = 8;
    env.l2.ack_max = 20;
    wait_quiet(3000, "disabled draining");
    check_registers("credit starvation");
    flushed_row_credits();
    matrix_reset_phase();
    credit_loop_phase();
    order_queue_phase();
  endtask

  // The credit for a row that an idle engine takes at edge r is sampled at r + 3, because the row moves to the
  // first stage at r + 2. The loop is then 5 cycles, and a matrix unit with a register more than the two that
  // the loop counts still sends one row per cycle on the spare credit.
  task automatic credit_loop_phase();
    bench_tile tile;
    int rows_rate;
    int lines_rate;
    int drained_rate;
    int start_rows;
    int start;
    traffic(0, 0);
    tile = tile_at(page_base(380) + address_t'(64 * 2), 64, 1, 16);
    tile.row_limit = 0;
    add(tile);
    while (!tile.desc_sent) begin
      step(1);
    end
    step(8);
    if (env.matrix.credits != MX_CREDITS) begin
      env.fail($sformatf("matrix unit holds %0d credits before the credit loop check, expected %0d", env.matrix.credits, MX_CREDITS));
    end
    tile.row_limit = 1;
    start = env.cycle;
    while (env.matrix.row_edge == NEVER || env.matrix.row_edge < start || env.matrix.credit_edge <= env.matrix.row_edge) begin
      step(1);
      if (env.cycle - start > 40) begin
        env.fail("no credit for a row taken by an idle engine");
        finish_run();
      end
    end
    $display("cycle %0d: row taken by an idle engine at edge %0d, its credit sampled at edge %0d", env.cycle, env.matrix.row_edge,
             env.matrix.credit_edge);
    if (env.matrix.credit_edge - env.matrix.row_edge != 3) begin
      env.fail($sformatf("credit for a row that an idle engine took at edge %0d sampled at edge %0d, expected %0d for a 5-cycle loop",
               env.matrix.row_edge, env.matrix.credit_edge, env.matrix.row_edge + 3));
    end
    wait_quiet(2000, "row into an idle engine");

    // Aligned rows from a matrix unit that passes each credit through two more registers
    env.matrix.credit_delay = 2;
    start_rows = env.rows_total;
    for (int i = 0; i < 60; i++) begin
      add(tile_at(page_base(384) + address_t'(1024 * i), 64, 16, 16));
    end
    wait_rows(start_rows + 200);
    measure(600, rows_rate, lines_rate, drained_rate);
    $display("cycle %0d: matrix unit with a register more than the loop counts, %0d rows and %0d lines per 1000 cycles", env.cycle,
             rows_rate, lines_rate);
    if (rows_rate < 1000) begin
      env.fail($sformatf("matrix unit with a register more than the 5-cycle loop counts got %0d rows per 1000 cycles, expected 1000 from the spare credit",
               rows_rate));
    end
    drop_program();
    wait_quiet(4000, "matrix unit with a register more");
    env.matrix.credit_delay = 0;
  endtask

  // Read STATUS and hold it to the model, and to a value where the caller gives one
  task automatic status_check(string label, bit exact, logic [31:0] expected);
    ring_packet_t result;
    ring_access(0, REG_STATUS, 0, result);
    $display("cycle %0d: STATUS reads %h with %s", env.cycle, result.data, label);
    env.model.check_register(REG_STATUS, result.error, result.data);
    if (exact && result.data !== expected) begin
      env.fail($sformatf("STATUS with %s reads %h, expected %h", label, result.data, expected));
    end
  endtask

  // Order-queue slots and bank entries near the end of the buffer. The row path stalls on the order queue only
  // while fewer than two slots are free, so a one-line row to a bank with a free entry is written whenever two
  // or more are free.
  task automatic order_queue_phase();
    bench_tile tile;
    bench_tile filled[$];
    bench_tile last;
    bench_tile single;
    int fill_tiles;
    int fill_rows;
    int lines;
    int start;
    line_addr_t free_line;
    int bank;
    int previous_edge;
    traffic(0, 0);

    // One live tile of one line, with draining disabled
    ring_write(REG_CTRL, 32'h1);
    tile = tile_at(page_base(400) + address_t'(64 * 3), 64, 1, 16);
    add(tile);
    while (!tile.committed) begin
      step(1);
    end
    step(SETTLE);
    status_check("one live tile of one line", 1, 32'h0020_0001);
    ring_write(REG_CTRL, 32'h3);
    wait_quiet(2000, "one live tile of one line");

    // Tiles of 16 rows that each cover two lines, at a 128 B pitch from word 15, so that each tile takes four
    // entries of every bank. The last tile's pitch of 124 B makes its last row one aligned line.
    env.l2.ack_hold = 1;
    fill_tiles = OQ_SLOTS / 32 - 1;
    for (int i = 0; i < fill_tiles; i++) begin
      tile_base = page_base(410 + i / 2) + address_t'(2048 * (i % 2) + 60);
      tile = tile_at(tile_base, 128, 16, 16);
      filled.push_back(tile);
      add(tile);
    end
    tile_base = page_base(410 + fill_tiles / 2) + address_t'(2048 * (fill_tiles % 2) + 60);
    last = tile_at(tile_base, 124, 16, 16);
    last.row_limit = 15;
    add(last);
    start = env.cycle;
    while (last.rows_sent < 15 || env.model.unacknowledged.size() < 32 * fill_tiles || env.model.expected.size() != 30) begin
      step(1);
      if (env.cycle - start > 4000) begin
        env.fail($sformatf("order queue fill stopped with %0d lines drained and %0d waiting", env.model.unacknowledged.size(),
                 env.model.expected.size()));
        finish_run();
      end
    end
    step(SETTLE);
    free_line = pa_line(last.row_address(15));
    $display("cycle %0d: %0d of %0d order-queue slots taken, %0d lines wait for their acknowledgements, one-line row of tile %0d to bank %0d",
             env.cycle, OQ_SLOTS - 2, OQ_SLOTS, env.model.unacknowledged.size(), last.tag, bank_of(free_line));
    previous_edge = env.matrix.row_edge;
    last.row_limit = 16;
    while (last.rows_sent < 16) begin
      step(1);
    end
    start = env.cycle;
    $display("cycle %0d: last row sampled %0d cycles after the row before it", env.cycle, env.matrix.row_edge - previous_edge);
    while (!last.done_seen) begin
      step(1);
      if (env.cycle - start > 40) begin
        env.fail($sformatf("one-line row of tile %0d to bank %0d, which has a free entry, not written with %0d of %0d order-queue slots taken",
                 last.tag, bank_of(free_line), OQ_SLOTS - 2, OQ_SLOTS));
        break;
      end
    end
    step(SETTLE);
    status_check($sformatf("%0d tiles live and the L2 holding its acknowledgements", fill_tiles + 1), 0, '0);
    env.l2.ack_hold = 0;
    wait_quiet(6000, "order queue with two slots free");

    // With draining disabled, all but six slots taken and one free entry in each of six banks, send one-line
    // tiles to those banks one at a time. The fifth finds exactly two slots free.
    lines = OQ_SLOTS - 6;
    fill_tiles = lines / 32;
    fill_rows = (lines % 32) / 2;
    if (fill_tiles + 6 > MAX_LIVE_TILES) begin
      $display("cycle %0d: one-line tiles beside a full order queue need %0d live tiles at %0d entries, not run", env.cycle,
               fill_tiles + 6, ENTRIES);
      return;
    end
    ring_write(REG_CTRL, 32'h1);
    filled.delete();
    for (int i = 0; i <= fill_tiles; i++) begin
      tile_base = page_base(430 + i / 2) + address_t'(2048 * (i % 2) + 60);
      tile = tile_at(tile_base, 128, (i < fill_tiles) ? 16 : fill_rows, 16);
      filled.push_back(tile);
      add(tile);
    end
    wait_tiles(filled, 0, "tiles that fill the order queue");
    step(SETTLE);
    status_check($sformatf("%0d lines buffered and draining disabled", lines), 0, '0);
    last = filled[fill_tiles];
    for (int k = 0; k < 5; k++) begin
      free_line = last.base[47:6] + line_addr_t'(2 * fill_rows + k);
      bank = bank_of(free_line);
      single = tile_at(page_base(450 + k) + address_t'(64 * bank), 64, 1, 16);
      add(single);
      while (single.rows_sent < 1) begin
        step(1);
      end
      start = env.cycle;
      while (!single.done_seen) begin
        step(1);
        if (env.cycle - start > 40) begin
          env.fail($sformatf("one-line tile %0d to bank %0d, which has a free entry, not written with %0d of %0d order-queue slots taken",
                   single.tag, bank, lines + k, OQ_SLOTS));
          break;
        end
      end
      $display("cycle %0d: one-line tile %0d to bank %0d with %0d of %0d slots taken, done %0d", env.cycle, single.tag, bank, lines + k,
               OQ_SLOTS, single.done_seen);
    end
    step(SETTLE);
    status_check($sformatf("%0d lines buffered and draining disabled", lines + 5), 0, '0);
    ring_write(REG_CTRL, 32'h3);
    wait_quiet(6000, "one-line tiles beside a full order queue");
  endtask

  // Wait for the flush acknowledgement and the credits that the flush returns
  task automatic wait_flush_ack(string label);
    int start;
    start = env.cycle;
    while (env.lsu.flush_pending || env.lsu.flush_outstanding) begin
      step(1);
      if (env.cycle - start > 2000) begin
        env.fail($sformatf("%s was never acknowledged", label));
        finish_run();
      end
    end
    step(2 * MX_CREDITS);
  endtask

  // Rows of a new tile sent ahead of its descriptor: the matrix unit must run out of credits after 6 rows
  task automatic late_descriptor_rows(int page, string label);
    bench_tile tile;
    if (env.matrix.credits != MX_CREDITS) begin
      env.fail($sformatf("%s: matrix unit holds %0d credits while idle, expected %0d", label, env.matrix.credits, MX_CREDITS));
    end
    env.lsu.desc_delay = 40;
    env.matrix.rows_before_descriptor = 1;
    tile = tile_at(page_base(page) + address_t'(64 * 6), 64, 16, 16);
    add(tile);
    while (!tile.desc_driven) begin
      step(1);
    end
    $display("FIGURE %s_rows_before_descriptor %0d", label, tile.rows_sent);
    if (tile.rows_sent != MX_CREDITS) begin
      env.fail($sformatf("%s: %0d rows sent before the late descriptor, expected %0d", label, tile.rows_sent, MX_CREDITS));
    end
    env.lsu.desc_delay = 0;
    env.matrix.rows_before_descriptor = 0;
    wait_quiet(2000, $sformatf("%s, late descriptor", label));
  endtask

  // A flush of the tile whose row stalls in the first stage, and of the younger tile whose row waits in the
  // descriptor register. Each row returns one credit, and the matrix unit is left with exactly 6.
  task automatic flushed_row_credits();
    bench_tile stalled;
    bench_tile younger;
    string labels[2];
    int responses;
    int latency;
    labels = '{"flushed_first_stage", "flushed_descriptor"};
    traffic(0, 0);
    for (int target = 0; target < 2; target++) begin
      env.dtlb.latency_min = 120;
      env.dtlb.latency_max = 120;

      // Nine pages for eight slots stall the ninth row in the first stage, with the younger tile behind it
      stalled = tile_at(page_base(300 + 16 * target), 4096, SLOTS + 1, 16);
      younger = tile_at(page_base(340 + target) + address_t'(64 * 5), 64, 4, 16);
      add(stalled);
      add(younger);
      while (younger.rows_sent < younger.rows) begin
        step(1);
      end
      step(20);
      if (env.matrix.credits != MX_CREDITS - younger.rows) begin
        env.fail($sformatf("%s: matrix unit holds %0d credits with %0d rows in the queue and the descriptor register, expected %0d",
                 labels[target], env.matrix.credits, younger.rows, MX_CREDITS - younger.rows));
      end
      env.lsu.flush_request = (target == 0) ? stalled.tag : younger.tag;

      // The older tile's ninth row survives a flush of the younger tile and waits on its page slots, which no
      // response frees before the acknowledgement unless the flush waited for that row
      if (target == 1) begin
        if (env.dtlb.outstanding.size() < SLOTS) begin
          env.fail($sformatf("bench: only %0d page slots pending when the younger tile was flushed", env.dtlb.outstanding.size()));
        end
        responses = env.dtlb.responses;
        flush_latency(labels[target], 2000, latency);
        if (env.dtlb.responses != responses) begin
          env.fail($sformatf("%s: flush acknowledged %0d cycles after it was sampled, only once %0d page responses had let the surviving row move",
                   labels[target], latency, env.dtlb.responses - responses));
        end
      end
      wait_flush_ack(labels[target]);
      $display("FIGURE %s_credits %0d", labels[target], env.matrix.credits);
      if (env.matrix.credits != MX_CREDITS) begin
        env.fail($sformatf("%s: matrix unit holds %0d credits after the flush, expected %0d", labels[target], env.matrix.credits, MX_CREDITS));
      end
      env.dtlb.latency_min = 2;
      env.dtlb.latency_max = 5;
      wait_quiet(2000, labels[target]);
      late_descriptor_rows(360 + target, labels[target]);
    end
  endtask

  // Core reset in mid-traffic, with the matrix unit reset with it, then a row on the first credit after it
  task automatic matrix_reset_phase();
    bench_tile first;
    int first_credit;
    int start;
    traffic(20, 20);
    for (int i = 0; i < 12; i++) begin
      add(aligned_tile(8, 64));
    end
    step(150);
    $display("cycle %0d: core reset with the matrix unit holding %0d credits", env.cycle, env.matrix.credits);
    drop_program();

    // Keep the first tile back until the reset, which clears the LSU's tiles, has begun
    env.lsu.max_live = 0;
    first = tile_at(page_base(3) + address_t'(64 * 2), 64, 4, 16);
    add(first);
    core_reset(CORE_RESET_CYCLES, 0, 0);
    env.lsu.max_live = MAX_LIVE_TILES;
    start = env.cycle;
    while (env.matrix.credits_since_reset == 0) begin
      step(1);
      if (env.cycle - start > 40) begin
        env.fail("no matrix credit after the core reset");
        finish_run();
      end
    end
    first_credit = env.cycle;
    while (env.matrix.rows_accepted == 0) begin
      step(1);
      if (env.cycle - first_credit > 40) begin
        env.fail("no row taken after the core reset");
        finish_run();
      end
    end
    $display("FIGURE reset_first_row_cycles %0d", env.cycle - env.release_cycle);
    if (env.cycle != first_credit + 1) begin
      env.fail($sformatf("first row after the core reset sampled %0d cycles after the first credit", env.cycle - first_credit));
    end
    wait_quiet(3000, "core reset with the matrix unit");
    $display("FIGURE reset_matrix_credits %0d", env.matrix.credits);
    if (env.matrix.credits != MX_CREDITS || !first.drained) begin
      env.fail($sformatf("after the core reset the matrix unit holds %0d credits and the first tile drained %0d", env.matrix.credits, first.drained));
    end
  endtask

  // Every register across the clock crossing, counters and parity injection
  task automatic test_ring();
    ring_packet_t result;
    ring_packet_t packet;
    bench_tile tile;
    bench_tile poisoned[$];
    start_engine();
    check_registers("reset");
    ring_write(REG_CTRL, 32'h1);
    ring_check(REG_CTRL);
    ring_write(REG_CTRL, 32'h3);
    ring_check(REG_CTRL);

    // Packets for other nodes and responses pass in one cycle
    packet = '0;
    packet.id = NODE + 6'd1;
    packet.addr = 4'd2;
    packet.data = 32'hcafe_0001;
    env.ring.requests.push_back(packet);
    packet.id = NODE;
    packet.resp = 1;
    packet.data = 32'hcafe_0002;
    env.ring.requests.push_back(packet);
    packet.resp = 0;
    packet.write = 1;
    packet.id = 6'd63;
    env.ring.requests.push_back(packet);
    while (env.ring.requests.size() > 0 || env.ring.busy) begin
      step(1);
    end

    // Counter events: faults, flushes, retries and protocol errors
    env.model.set_fault(FIRST_PAGE + 3, 1);
    env.dtlb.latency_max = 12;
    traffic(40, 20);
    for (int i = 0; i < 20; i++) begin
      add(i % 2 ? unaligned_tile(6) : aligned_tile(6, 64));
    end
    step(200);
    env.lsu.flush_percent = 3;
    step(200);
    env.lsu.flush_percent = 0;
    env.lsu.inject_bad_commit = 1;
    wait_quiet(6000, "counter traffic");
    check_registers("counter traffic");
    for (int number = REG_ERR_PARITY; number <= REG_RETRIES; number++) begin
      ring_write(number, 32'h1234_5678);
    end
    check_registers("counter clear");
    env.model.set_fault(FIRST_PAGE + 3, 0);

    // Lines written with inverted parity are poisoned where they are read
    traffic(0, 0);
    ring_write(REG_CTRL, 32'h7);
    for (int i = 0; i < 2; i++) begin
      tile_base = page_base(4) + address_t'(1024 * i);
      tile = new(tile_base, 64, 8, 16);
      tile.commit_hold = 1;
      poisoned.push_back(tile);
      add(tile);
    end
    while (!poisoned[1].done_seen) begin
      step(1);
    end
    ring_write(REG_CTRL, 32'h3);
    env.lsu.query_targets = '{pa_line(poisoned[0].base)};
    env.lsu.query_target_tag = poisoned[1].tag;
    env.lsu.query_percent = 50;
    step(40);
    env.lsu.query_percent = 0;
    env.lsu.query_targets.delete();
    env.lsu.query_target_tag = -1;
    foreach (poisoned[i]) begin
      poisoned[i].commit_hold = 0;
    end
    wait_quiet(2000, "poisoned lines");
    if (env.model.parity_errors < 16) begin
      env.fail($sformatf("only %0d poisoned reads", env.model.parity_errors));
    end
    check_registers("parity injection");

    // With the check off, injected lines drain clean
    ring_write(REG_CTRL, 32'h6);
    tile_base = page_base(5);
    tile = new(tile_base, 64, 8, 16);
    tile.commit_hold = 1;
    add(tile);
    while (!tile.done_seen) begin
      step(1);
    end
    ring_write(REG_CTRL, 32'h2);
    tile.commit_hold = 0;
    wait_quiet(2000, "parity check off");
    ring_write(REG_CTRL, 32'h3);
    check_registers("parity check off");

    // Core reset held long: the ring node answers with an error
    fork
      core_reset(600, 0, 0);
      begin
        step_ring(12);
        ring_access(0, REG_CTRL, 0, result);
        if (!result.error) begin
          env.fail("ring read during the core reset gave no error");
        end
        ring_access(1, REG_CTRL, 32'h1, result);
        if (!result.error) begin
          env.fail("ring write during the core reset gave no error");
        end
      end
    join
    step_ring(6);
    check_registers("ring access in a core reset");
    ring_reset_packets();
  endtask

  // Packets that arrive during a ring reset are dropped: no output rises, and a write of CTRL does not land
  task automatic ring_reset_packets();
    ring_packet_t packet;
    after_ring_falling_edge();
    ring_rst_n = 0;
    env.ring.enter_reset();

    // Send a write for this node and a packet for another once the reset has reached the node
    step_ring(RESET_GRACE);
    packet = '0;
    packet.id = NODE;
    packet.write = 1;
    packet.addr = 4'(REG_CTRL);
    packet.data = env.model.ctrl ^ 32'h1;
    env.ring.reset_requests.push_back(packet);
    packet.id = NODE + 6'd1;
    env.ring.reset_requests.push_back(packet);

    // Keep the reset for longer than the write would take to be answered
    step_ring(12);
    after_ring_falling_edge();
    ring_rst_n = 1;
    step_ring(4);
    after_ring_falling_edge();
    env.ring.leave_reset();
    ring_check(REG_CTRL);
    $display("cycle %0d: packets sent during a ring reset, CTRL read back", env.cycle);
  endtask

  // Random traffic of every kind, for resets to cut into
  function automatic void mixed_traffic(int tiles);
    for (int i = 0; i < tiles; i++) begin
      int kind;
      kind = draw(0, 2);
      case (kind)
        0: add(aligned_tile(12, 64));
        1: add(unaligned_tile(12));
        default: add(random_tile(12));
      endcase
    end
  endfunction

  task automatic drop_program();
    env.lsu.backlog.delete();
  endtask

  // Each reset alone and together, from a random state, and in each cycle of a ring transfer
  task automatic test_reset();
    int ring_start;
    ring_packet_t result;
    ring_packet_t packet;
    bench_tile tile;
    env.l2.credit_count = 12;
    env.dtlb.latency_max = 15;

    // Random inputs before any reset, then both resets
    rst_n = 1;
    ring_rst_n = 1;
    env.prestart = 1;
    step(100);
    both_reset(0);
    $display("cycle %0d: out of reset from a random start", env.cycle);
    check_registers("random start");

    // Core reset in mid-traffic with credits, snoops and ring accesses outstanding
    traffic(30, 40);
    mixed_traffic(40);
    step(400);
    env.ring.requests.push_back('{valid: 0, write: 0, resp: 0, error: 0, id: NODE, addr: 4'(REG_RETRIES), data: 0});
    drop_program();
    tile_base = page_base(2) + address_t'(4);
    tile = new(tile_base, 64, 3, 16);
    add(tile);
    env.lsu.query_percent = 100;
    env.l2.snoop_percent = 100;
    core_reset(CORE_RESET_CYCLES, 1, 0);
    if (!tile.desc_sent || tile.desc_time != env.cycle) begin
      env.fail("descriptor not taken in the first cycle after the core reset");
    end
    if (env.lsu.pending.size() == 0 || env.lsu.pending[0].query.sampled != env.cycle) begin
      env.fail("query not taken in the first cycle after the core reset");
    end
    if (env.l2.snoop_times.size() == 0 || env.l2.snoop_times[0] != env.cycle) begin
      env.fail("snoop not taken in the first cycle after the core reset");
    end
    $display("cycle %0d: descriptor, query and snoop taken in the first cycle after the core reset", env.cycle);
    traffic(30, 30);
    mixed_traffic(30);
    wait_quiet(8000, "core reset in traffic");
    check_registers("core reset");

    // Ring reset in mid-traffic with an access in flight, then an access in its first cycle
    mixed_traffic(30);
    step(200);
    ring_write(REG_CTRL, 32'h3);
    env.ring.requests.push_back('{valid: 0, write: 0, resp: 0, error: 0, id: NODE, addr: 4'(REG_ID), data: 0});
    step_ring(2);
    ring_reset(RING_RESET_CYCLES);
    first_ring_access(0);
    wait_quiet(8000, "ring reset in traffic");
    check_registers("ring reset");

    // Both resets together in mid-traffic
    mixed_traffic(30);
    step(300);
    drop_program();
    both_reset(1);
    first_ring_access(1);
    mixed_traffic(20);
    wait_quiet(8000, "both resets");
    check_registers("both resets");

    // Each reset in each cycle of a ring transfer
    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        packet = '0;
        packet.id = NODE;
        packet.write = offset % 2;
        packet.addr = (offset % 2) ? 4'(REG_CTRL) : 4'(REG_RETRIES);
        packet.data = 32'h3;
        add(aligned_tile(4, 64));
        env.ring.requests.push_back(packet);
        while (!env.ring.busy) begin
          step(1);
        end
        step_ring(offset);
        step(offset % 10);
        drop_program();
        case (kind)
          0: core_reset(CORE_RESET_CYCLES, 1, 0);
          1: ring_reset(RING_RESET_CYCLES);
          default: both_reset(1);
        endcase
        while (env.ring.busy) begin
          step(1);
        end
        first_ring_access(kind != 1);
        wait_quiet(3000, $sformatf("reset %0d at ring cycle %0d of a transfer", kind, offset));
      end
    end
    check_registers("resets in ring transfers");
    ring_read_across_reset();

    // Core reset with scan_mode high, where rst_n bypasses the synchronizer
    wait_quiet(3000, "before the scan-mode reset");
    after_falling_edge();
    scan_mode = 1;
    step(8);
    if (lsu_ready !== 1'b1 || l2_ready !== 1'b1) begin
      env.fail("engine left running with scan_mode high and rst_n high");
    end
    after_falling_edge();
    rst_n = 0;

    // Keep inputs idle, since the engine leaves this reset at the first edge after rst_n rises and would take them
    env.garbage_in_reset = 0;
    env.begin_core_reset();
    ring_start = ring_cycle;
    step(1);
    while (env.cycle - env.reset_started < CORE_RESET_CYCLES || ring_cycle - ring_start < CORE_RESET_RING_CYCLES) begin
      step(1);
    end
    after_falling_edge();
    rst_n = 1;
    env.ready_after_min = 1;
    env.ready_after_max = 2;
    env.end_core_reset(0);
    while (!env.core_running()) begin
      step(1);
    end
    env.ready_after_min = 3;
    env.ready_after_max = 5;
    $display("cycle %0d: out of a core reset with scan_mode high", env.cycle);
    step(4);
    after_falling_edge();
    scan_mode = 0;
    mixed_traffic(10);
    wait_quiet(4000, "scan-mode reset");
    check_registers("scan-mode reset");
    $display("core resets %0d, first ring accesses answered with an error %0d", env.reset_count, env.ring_errors_after_reset);
  endtask

  // A read of ID with rst_n falling 0 to 79 core cycles after the packet is sent, so that the core reset meets
  // every step of the transfer. The response is an error or the ID, never other data.
  task automatic ring_read_across_reset();
    ring_packet_t packet;
    int errors;
    int values;
    int start;
    wait_quiet(3000, "before the ID reads across a core reset");
    errors = 0;
    values = 0;
    for (int delay = 0; delay < 80; delay++) begin
      packet = '0;
      packet.id = NODE;
      packet.addr = 4'(REG_ID);
      env.ring.done = 0;
      env.ring.requests.push_back(packet);
      while (!env.ring.busy) begin
        step(1);
      end
      step(delay);
      core_reset(CORE_RESET_CYCLES, 0, 0);
      start = env.cycle;
      while (!env.ring.done) begin
        step(1);
        if (env.cycle - start > 2000) begin
          env.fail($sformatf("read of ID with rst_n falling %0d cycles after it was sent got no response", delay));
          finish_run();
        end
      end
      if (env.ring.result.error) begin
        errors++;
      end else if (env.ring.result.data === ID_VALUE) begin
        values++;
      end else begin
        env.fail($sformatf("read of ID with rst_n falling %0d cycles after it was sent returned %h without an error", delay,
                 env.ring.result.data));
      end
    end
    $display("cycle %0d: 80 reads of ID across a core reset, %0d errors and %0d reads of the ID", env.cycle, errors, values);
  endtask

  // Random mix of every traffic kind
  task automatic test_random();
    int queries;
    int snoops;
    int wait_cycles;
    int extra;
    env.l2.credit_count = draw(2, 32);
    env.l2.credit_latency = draw(1, 10);
    start_engine();
    for (int phase = 0; phase < 6; phase++) begin
      env.l2.ack_min = draw(1, 40);
      extra = draw(0, 40);
      env.l2.ack_max = env.l2.ack_min + extra;
      env.dtlb.latency_min = draw(1, 10);
      extra = draw(0, 25);
      env.dtlb.latency_max = env.dtlb.latency_min + extra;
      env.dtlb.ready_percent = draw(40, 100);
      env.matrix.gap_percent = draw(0, 30);
      env.lsu.commit_delay = draw(0, 12);
      env.lsu.flush_percent = draw(0, 2);
      env.lsu.max_live = draw(2, 16);
      queries = draw(0, 60);
      snoops = draw(0, 60);
      traffic(queries, snoops);
      mixed_traffic(45);
      for (int i = 0; i < 4; i++) begin
        wait_cycles = draw(50, 200);
        step(wait_cycles);
        extra = draw(0, 1);
        if (extra == 1) begin
          env.dtlb.inval_request = 1;
        end
      end
      if (phase == 3) begin
        step(100);
        drop_program();
        wait_cycles = draw(0, 20);
        extra = draw(0, 30);
        core_reset(CORE_RESET_CYCLES + wait_cycles, 1, extra);
        mixed_traffic(20);
      end
      env.lsu.flush_percent = 0;
      wait_quiet(12000, $sformatf("random phase %0d", phase));
    end
    check_registers("random traffic");
  endtask

  // End of run: nothing left behind, memory images agree, verdict last
  task automatic finish_run();
    int compared;
    compared = 0;
    traffic(0, 0);
    env.lsu.query_targets.delete();
    repeat (FWD_STARVATION) begin
      if (env.lsu.pending.size() == 0 && !env.lsu.query_valid && env.l2.snoop_times.size() == 0) begin
        break;
      end
      @(posedge clk);
      #(period_ns / 4.0);
    end
    if (env.lsu.pending.size() != 0 || env.l2.snoop_times.size() != 0) begin
      env.fail($sformatf("%0d queries and %0d snoops never answered", env.lsu.pending.size(), env.l2.snoop_times.size()));
    end
    if (env.lsu.responses > 0) begin
      $display("FIGURE forward_wait_cycles %0d", env.lsu.wait_max);
    end
    env.judge_drain_gaps(1);
    $display("drain slots: %0d runs of lost cycles judged", env.drain_gaps_judged);
    $display("FIGURE drain_lost_cycles %0d", env.drain_gap_max);
    foreach (env.l2.memory[line]) begin
      if (!env.model.memory.exists(line) || env.model.memory[line] !== env.l2.memory[line]) begin
        env.fail($sformatf("L2 memory image of line %h differs from the model", line));
        break;
      end
      compared++;
    end
    $display("summary: %0d cycles, %0d rows, %0d lines, %0d lines in memory, %0d queries (%0d hit, %0d miss, %0d retry), %0d snoops (%0d hit)",
             env.cycle, env.rows_total, env.lines_total, compared, env.lsu.responses, env.model.stat_hits,
             env.model.stat_misses, env.model.stat_retries, env.model.stat_snoops, env.model.stat_snoop_hits);
    if (env.errors() > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", env.errors(), test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    scan_mode = 0;
    core_in = '0;
    ring_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 60000;
    end
    env = new(longint'(seed), NODE);
    $display("test %s, seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "unaligned": test_unaligned();
      "stride": test_stride();
      "conflict": test_conflict();
      "forward": test_forward();
      "translate": test_translate();
      "flush": test_flush();
      "protocol": test_protocol();
      "credit": test_credit();
      "ring": test_ring();
      "reset": test_reset();
      "random": test_random();
      default: begin
        $display("ERROR: unknown test %s", test_name);
        env.error_count++;
      end
    endcase
    wait_quiet(20000, "end of test");
    finish_run();
  end

endmodule
