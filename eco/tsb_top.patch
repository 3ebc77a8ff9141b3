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
@@ -159,6 +159,19 @@
   assign head_valid = count != '0;
   assign head_data = entry_data[read_pointer];
 
+  // Check the read pointer once a reset has been seen. The pointers wrap at
+  // DEPTH, so an indexed read never passes the end of the 6-entry arrays.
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
+
   // Return credits one per cycle
   logic [COUNT_BITS-1:0] credits_owed;
   logic credit_issue;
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
