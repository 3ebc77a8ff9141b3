diff -ru a/rtl/tsb_bank_scheduler.sv b/rtl/tsb_bank_scheduler.sv
--- a/rtl/tsb_bank_scheduler.sv
+++ b/rtl/tsb_bank_scheduler.sv
@@ -5,7 +5,9 @@
   // A tile holds at most two lines per row
   localparam int TILE_LINE_BITS = 6,
   // The L2 may grant up to 63 credits
-  localparam int L2_CREDIT_BITS = 6
+  localparam int L2_CREDIT_BITS = 6,
+  // Committed lines waiting that put the drain ahead of the write
+  localparam int BACKLOG_LINES = 32
 ) (
   input  logic clk,
   input  logic rst_n,
@@ -30,6 +32,7 @@
   output logic [BANKS-1:0] query_grant,
   output logic [BANKS-1:0] hold_wr_banks,
   output logic [BANKS-1:0] drain_wanted,
+  output logic drain_backlog,
 
   output logic [BANKS-1:0] drain_valid,
   output logic [BANKS-1:0] free_valid,
@@ -125,6 +128,7 @@
       lines_two <= 1'b0;
       credits_one <= 1'b0;
       credits_two <= 1'b0;
+      drain_backlog <= 1'b0;
     end else begin
       drain_taken <= drain_go;
       drain_lost <= drain_ready && !drain_go;
@@ -134,6 +138,7 @@
       lines_two <= lines_next > (OQ_BITS+1)'(1);
       credits_one <= credits_next != '0;
       credits_two <= credits_next > L2_CREDIT_BITS'(1);
+      drain_backlog <= lines_next >= (OQ_BITS+1)'(BACKLOG_LINES);
     end
   end
 
diff -ru a/rtl/tsb_row_input.sv b/rtl/tsb_row_input.sv
--- a/rtl/tsb_row_input.sv
+++ b/rtl/tsb_row_input.sv
@@ -146,18 +146,51 @@
   assign following_pointer = advance(read_pointer, COUNT_BITS'(1));
   assign next_read_pointer = head_pop ? following_pointer : read_pointer;
 
+  // Select the entries by comparing the pointers with each index. The
+  // pointers never pass DEPTH-1, but an indexed read of a 6-entry array with
+  // a 3-bit pointer would give X there in simulation and any value in the
+  // netlist, so a pointer past the end selects zero here.
+  logic [TILE_BITS-1:0] following_tag;
+  logic [3:0] following_index;
+
+  always_comb begin
+    following_tag = '0;
+    following_index = '0;
+    head_data = '0;
+    for (int i = 0; i < DEPTH; i++) begin
+      if (following_pointer == POINTER_BITS'(i)) begin
+        following_tag = entry_tag[i];
+        following_index = entry_index[i];
+      end
+      if (read_pointer == POINTER_BITS'(i)) begin
+        head_data = entry_data[i];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (write && (write_index == next_read_pointer)) begin
       head_tag <= mx_row_tag;
       head_index <= mx_row_index;
     end else if (head_pop) begin
-      head_tag <= entry_tag[following_pointer];
-      head_index <= entry_index[following_pointer];
+      head_tag <= following_tag;
+      head_index <= following_index;
     end
   end
 
   assign head_valid = count != '0;
-  assign head_data = entry_data[read_pointer];
+
+  // Check the read pointer once a reset has been seen
+  bit reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b0) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  read_pointer_in_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
+    read_pointer < POINTER_BITS'(DEPTH));
 
   // Return credits one per cycle
   logic [COUNT_BITS-1:0] credits_owed;
diff -ru a/rtl/tsb_row_path.sv b/rtl/tsb_row_path.sv
--- a/rtl/tsb_row_path.sv
+++ b/rtl/tsb_row_path.sv
@@ -63,6 +63,7 @@
 
   input  logic [BANKS-1:0] hold_wr_banks,
   input  logic [BANKS-1:0] drain_wanted,
+  input  logic drain_backlog,
   output logic [BANKS-1:0] sched_wr_banks,
   output logic [BANKS-1:0] first_stage_banks,
   output logic [1:0] oq_push,
@@ -239,6 +240,7 @@
     .bank_flush_count(bank_flush_count),
     .hold_wr_banks(hold_wr_banks),
     .drain_wanted(drain_wanted),
+    .drain_backlog(drain_backlog),
     .sched_wr_banks(sched_wr_banks),
     .first_stage_banks(first_stage_banks),
     .bank_wr_valid(bank_wr_valid),
diff -ru a/rtl/tsb_row_rotator.sv b/rtl/tsb_row_rotator.sv
--- a/rtl/tsb_row_rotator.sv
+++ b/rtl/tsb_row_rotator.sv
@@ -49,6 +49,7 @@
 
   input  logic [BANKS-1:0] hold_wr_banks,
   input  logic [BANKS-1:0] drain_wanted,
+  input  logic drain_backlog,
   output logic [BANKS-1:0] sched_wr_banks,
   output logic [BANKS-1:0] first_stage_banks,
   output logic [BANKS-1:0] bank_wr_valid,
@@ -302,10 +303,16 @@
   // slot schedule of every bank waits for it.
   assign full_stall = |(bank_full & (bank0_select | bank1_select));
 
-  // Let the drain go ahead of a row with two parts. Such rows give 17 lines
-  // for 16 rows, so they have a spare cycle and the drain keeps one line per
-  // cycle. A row with one part has none and keeps the write's priority.
-  assign drain_stall = both_parts & (|(drain_wanted & (bank0_select | bank1_select)));
+  // Let the drain go ahead of a row with two parts, which has a spare cycle
+  // in every 17. Any row yields while 32 committed lines wait or some bank is
+  // full, because the rows then wait for what the drain frees, and a slot
+  // that the write takes would come back as a missing write K cycles later.
+  // The priority term comes from registers and meets the wanted banks in the
+  // last gate, as the two-part yield did.
+  logic drain_priority;
+
+  assign drain_priority = both_parts | drain_backlog | (|bank_full);
+  assign drain_stall = drain_priority & (|(drain_wanted & (bank0_select | bank1_select)));
   assign stall = ~oq_space_ok | full_stall | lookup_stall | drain_stall | (|(hold_wr_banks & (bank0_select | bank1_select)));
   assign flush_age = s1_tag - flush_tag;
 
diff -ru a/rtl/tsb_top.sv b/rtl/tsb_top.sv
--- a/rtl/tsb_top.sv
+++ b/rtl/tsb_top.sv
@@ -142,6 +142,7 @@
   logic [BANKS-1:0] sched_wr_banks;
   logic [BANKS-1:0] hold_wr_banks;
   logic [BANKS-1:0] drain_wanted;
+  logic drain_backlog;
   logic [BANKS-1:0] first_stage_banks;
   logic [1:0] oq_push;
   logic [BANK_BITS-1:0] oq_push_bank0;
@@ -217,6 +218,7 @@
     .bank_flush_count(bank_flush_count),
     .hold_wr_banks(hold_wr_banks),
     .drain_wanted(drain_wanted),
+    .drain_backlog(drain_backlog),
     .sched_wr_banks(sched_wr_banks),
     .first_stage_banks(first_stage_banks),
     .oq_push(oq_push),
@@ -291,6 +293,7 @@
     .query_grant(query_grant),
     .hold_wr_banks(hold_wr_banks),
     .drain_wanted(drain_wanted),
+    .drain_backlog(drain_backlog),
     .drain_valid(drain_valid),
     .free_valid(free_valid),
     .ack_valid(ack_valid),
diff -ru a/tb/tsb_tb.sv b/tb/tsb_tb.sv
--- a/tb/tsb_tb.sv
+++ b/tb/tsb_tb.sv
@@ -15,20 +15,26 @@
   localparam int CONFLICT_PHASES = 16;
 
   // Rows and lines per 1000 cycles that each stream keeps after a fill, at the two acknowledgement
-  // latencies of the refill phases (specification, section Throughput)
-  localparam int REFILL_STREAMS = 4;
-  localparam int REFILL_LATENCY [2] = '{12, 13};
-  localparam int REFILL_RATE [REFILL_STREAMS][2] = '{'{1000, 963}, '{1000, 1000}, '{1000, 1000}, '{980, 960}};
+  // latencies of its refill phases (specification, section Throughput)
+  localparam int REFILL_STREAMS = 5;
+  localparam int REFILL_LATENCY [REFILL_STREAMS][2] = '{'{12, 13}, '{12, 13}, '{12, 13}, '{12, 13}, '{0, 12}};
+  localparam int REFILL_RATE [REFILL_STREAMS][2] = '{'{1000, 1000}, '{1000, 1000}, '{1000, 1000}, '{1000, 1000}, '{941, 858}};
   localparam int REFILL_TILES = 90;
+  localparam int REFILL_SHORT_TILES = 1700;
   localparam int REFILL_SETTLE = 150;
   localparam int REFILL_WINDOW = 600;
 
+  // The tags admit 2-row tiles in bursts, so a window's edges can cut several rows or lines from a burst.
+  // Measure that stream over a longer window to keep the edges within the one row or line allowed.
+  localparam int REFILL_SHORT_WINDOW = 3000;
+  localparam int REFILL_CONTENDED_WINDOW = 800;
+
   // Lines per 1000 cycles under constant contention for streams whose lines alternate between two banks
   localparam int CONTENDED_2K_RATE = 937;
   localparam int STRIDE2K_CONTENDED_WINDOW = 1600;
   localparam int STRIDE2K_QUIET_WINDOW = 600;
   localparam int SHORT_TILES = 1200;
-  localparam int SHORT_TILE_ACK = 1;
+  localparam int SHORT_TILE_ACK = 0;
   localparam int SHORT_TILE_CONTENDED_WINDOW = 1600;
 
   // Page-crossing tiles and the overdue queries that must meet them
@@ -810,16 +816,17 @@
   endtask
 
   // Tile of a refill stream: 2 KB and 512 B pitches walked as one matrix, a 64 B pitch with every tile at
-  // one base, and back-to-back tiles of one contiguous stream
+  // one base, back-to-back tiles of one contiguous stream, and 2-row tiles at one base
   function automatic bench_tile refill_tile(int stream, int index);
     bench_tile tile;
     case (stream)
       0: tile_base = page_base(0) + address_t'(16 * 2048 * index);
       1: tile_base = page_base(0) + address_t'(16 * 512 * index);
       2: tile_base = page_base(60) + address_t'(64 * 3);
-      default: tile_base = page_base(0) + address_t'(1024 * index);
+      3: tile_base = page_base(0) + address_t'(1024 * index);
+      default: tile_base = page_base(40) + address_t'(64 * 2);
     endcase
-    tile = new(tile_base, (stream == 0) ? 2048 : (stream == 1) ? 512 : 64, 16, 16);
+    tile = new(tile_base, (stream == 0) ? 2048 : (stream == 1) ? 512 : 64, (stream == 4) ? 2 : 16, 16);
     return tile;
   endfunction
 
@@ -834,13 +841,24 @@
     int start;
     int last_rows;
     int still;
-    names = '{"refill2k", "refill512", "refill64", "refill_tiles"};
-    latency = REFILL_LATENCY[latency_index];
+    int tiles;
+    int window;
+    int backlog_gaps;
+    names = '{"refill2k", "refill512", "refill64", "refill_tiles", "refill_short"};
+    latency = REFILL_LATENCY[stream][latency_index];
     name = $sformatf("%s_ack%0d", names[stream], latency);
     env.l2.ack_min = latency;
     env.l2.ack_max = latency;
     env.l2.credit_hold = 1;
-    for (int i = 0; i < REFILL_TILES; i++) begin
+
+    // Queue enough tiles to outlast the windows
+    tiles = REFILL_TILES;
+    if (stream == 0) begin
+      tiles = REFILL_TILES + REFILL_CONTENDED_WINDOW / 16;
+    end else if (stream == 4) begin
+      tiles = REFILL_SHORT_TILES;
+    end
+    for (int i = 0; i < tiles; i++) begin
       add(refill_tile(stream, i));
     end
 
@@ -865,20 +883,53 @@
     step(REFILL_SETTLE);
     rows = env.rows_total;
     lines = env.lines_total;
-    step(REFILL_WINDOW);
+    backlog_gaps = env.backlog_gaps;
+    window = (stream == 4) ? REFILL_SHORT_WINDOW : REFILL_WINDOW;
+    step(window);
     rows = env.rows_total - rows;
     lines = env.lines_total - lines;
-    $display("FIGURE %s_rows_per_kcycle %0d", name, rows * 1000 / REFILL_WINDOW);
-    $display("FIGURE %s_lines_per_kcycle %0d", name, lines * 1000 / REFILL_WINDOW);
+    $display("FIGURE %s_rows_per_kcycle %0d", name, rows * 1000 / window);
+    $display("FIGURE %s_lines_per_kcycle %0d", name, lines * 1000 / window);
+    $display("%s: %0d runs of lost drain cycles with a backlog", name, env.backlog_gaps - backlog_gaps);
     if (env.lsu.backlog.size() == 0) begin
       env.fail($sformatf("%s: stream ended within its window", name));
     end
 
     // The window's edges can take in one lost cycle more than its share, so one row or line is allowed for them
-    bound = REFILL_RATE[stream][latency_index] * REFILL_WINDOW;
+    bound = REFILL_RATE[stream][latency_index] * window;
     if ((rows + 1) * 1000 < bound || (lines + 1) * 1000 < bound) begin
-      env.fail($sformatf("%s took %0d rows and drained %0d lines in %0d cycles after the fill, below the %0d per 1000 cycles that the released design keeps",
-               name, rows, lines, REFILL_WINDOW, REFILL_RATE[stream][latency_index]));
+      env.fail($sformatf("%s took %0d rows and drained %0d lines in %0d cycles after the fill, below the %0d per 1000 cycles that the specification states",
+               name, rows, lines, window, REFILL_RATE[stream][latency_index]));
+    end
+
+    // Keep a query to one bank of the 2 KB stream in the queue, with no older tile so that none is answered
+    // retry. The overdue queries take one slot in 16, and the rows, which wait behind the drain, absorb them.
+    if (stream == 0) begin
+      env.lsu.query_targets = '{env.recent_lines[env.recent_lines.size() - 1]};
+      env.lsu.query_target_tag = 0;
+      env.lsu.query_target_older = 0;
+      env.lsu.query_percent = 100;
+      $display("cycle %0d: %s with a query to bank %0d in every cycle", env.cycle, name, bank_of(env.lsu.query_targets[0]));
+      rows = env.rows_total;
+      lines = env.lines_total;
+      step(REFILL_CONTENDED_WINDOW);
+      rows = env.rows_total - rows;
+      lines = env.lines_total - lines;
+      $display("FIGURE %s_contended_rows_per_kcycle %0d", name, rows * 1000 / REFILL_CONTENDED_WINDOW);
+      $display("FIGURE %s_contended_lines_per_kcycle %0d", name, lines * 1000 / REFILL_CONTENDED_WINDOW);
+      $display("%s: %0d cycles without a row taken under queries", name, REFILL_CONTENDED_WINDOW - rows);
+      if (env.lsu.backlog.size() == 0) begin
+        env.fail($sformatf("%s: stream ended within its contended window", name));
+      end
+      bound = CONTENDED_2K_RATE * REFILL_CONTENDED_WINDOW;
+      if ((lines + 1) * 1000 < bound) begin
+        env.fail($sformatf("%s with queries to one bank drained %0d lines in %0d cycles after the fill, below %0d per 1000 cycles",
+                 name, lines, REFILL_CONTENDED_WINDOW, CONTENDED_2K_RATE));
+      end
+      env.lsu.query_percent = 0;
+      env.lsu.query_targets.delete();
+      env.lsu.query_target_tag = -1;
+      env.lsu.query_target_older = 1;
     end
     drop_program();
     wait_quiet(6000, name);
@@ -896,8 +947,8 @@
     // Queries to a 2 KB stream's banks cost it slots, so its full rate is measured without them
     traffic(0, 10);
     stride_phase(2048, "stride2k", 360, 400, 1000, 1000, 0, 0, 0);
-    stride2k_latency_phase(REFILL_LATENCY[0]);
-    stride2k_latency_phase(REFILL_LATENCY[1]);
+    stride2k_latency_phase(REFILL_LATENCY[0][0]);
+    stride2k_latency_phase(REFILL_LATENCY[0][1]);
     drop_program();
     wait_quiet(6000, "stride2k");
     env.l2.ack_min = 8;
diff -ru a/tb/tsb_tb_pkg.sv b/tb/tsb_tb_pkg.sv
--- a/tb/tsb_tb_pkg.sv
+++ b/tb/tsb_tb_pkg.sv
@@ -19,6 +19,10 @@
   localparam int DRAIN_CREDIT_MARGIN = 8;
   localparam int DRAIN_SETTLE_MARGIN = 64;
 
+  // Committed lines waiting above which the drain loses no slot to a write. The engine's own threshold
+  // is 32, and the margin covers the drains in flight and the commits that the bench sees late.
+  localparam int BACKLOG_CHECK_LINES = 40;
+
   // Random numbers that depend only on the run's seed
   class tsb_random;
     longint unsigned state;
@@ -1355,6 +1359,9 @@
     int gap_length;
     int gap_firsts[$];
     int gap_lengths[$];
+    bit gap_backlog;
+    bit gap_backlogs[$];
+    int backlog_gaps;
     int drain_gap_max;
     int drain_gaps_judged;
 
@@ -1392,6 +1399,7 @@
       gap_length = 0;
       drain_gap_max = 0;
       drain_gaps_judged = 0;
+      backlog_gaps = 0;
     endfunction
 
     function void fail(string message);
@@ -1563,11 +1571,13 @@
         if (gap_length > 0) begin
           gap_firsts.push_back(gap_first);
           gap_lengths.push_back(gap_length);
+          gap_backlogs.push_back(gap_backlog);
         end
         gap_length = 0;
       end else if (drain_due()) begin
         if (gap_length == 0) begin
           gap_first = cycle;
+          gap_backlog = committed_waiting() >= BACKLOG_CHECK_LINES;
         end
         gap_length++;
       end else begin
@@ -1576,16 +1586,35 @@
       judge_drain_gaps(0);
     endfunction
 
-    // A drain loses at most one slot in a row to writes and one more to each overdue query. An overdue
-    // query answers at about the edge at which the drain it displaced would have written, so the gap is
-    // judged once answers up to 3 edges past its end are in.
+    // Count the lines of committed tiles still waiting for their L2 write
+    function int committed_waiting();
+      bit committed[int];
+      int count;
+      foreach (model.tiles[i]) begin
+        committed[model.tiles[i].serial] = model.tiles[i].committed && model.tiles[i].commit_time <= cycle - DRAIN_COMMIT_MARGIN;
+      end
+      count = 0;
+      foreach (model.expected[i]) begin
+        if (committed.exists(model.expected[i].tile) && committed[model.expected[i].tile] && !model.expected[i].flushed) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // A drain loses at most one slot in a row to writes and one more to each overdue query. With a backlog
+    // of committed lines it loses none to writes. An overdue query answers at about the edge at which the
+    // drain it displaced would have written, so the gap is judged once answers up to 3 edges past its end
+    // are in.
     function void judge_drain_gaps(bit all);
       int first;
       int last;
       int overdue;
+      bit backlog;
       while (gap_firsts.size() > 0 && (all || gap_firsts[0] + gap_lengths[0] + 3 < cycle)) begin
         first = gap_firsts.pop_front();
         last = first + gap_lengths.pop_front() - 1;
+        backlog = gap_backlogs.pop_front();
         overdue = 0;
         foreach (overdue_answers[i]) begin
           if (overdue_answers[i] >= first - 3 && overdue_answers[i] <= last + 3) begin
@@ -1596,9 +1625,15 @@
         if (last - first + 1 > drain_gap_max) begin
           drain_gap_max = last - first + 1;
         end
+        if (backlog) begin
+          backlog_gaps++;
+        end
         if (last - first + 1 > 1 + overdue) begin
           fail($sformatf("no L2 write in edges %0d to %0d while a committed line (bank %0d) and a credit waited, %0d cycles in a row with %0d overdue queries",
                          first, last, model.expected.size() > 0 ? model.expected[0].bank : -1, last - first + 1, overdue));
+        end else if (backlog && last - first + 1 > overdue) begin
+          fail($sformatf("no L2 write in edges %0d to %0d with %0d or more committed lines waiting, %0d cycles in a row with %0d overdue queries",
+                         first, last, BACKLOG_CHECK_LINES, last - first + 1, overdue));
         end
       end
       while (overdue_answers.size() > 0 && overdue_answers[0] < cycle - 256) begin
