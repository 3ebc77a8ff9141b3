// Tile store bank partition
module tsb_bank
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  input  logic wr_valid,
  input  logic wr_alloc,
  input  logic [LINE_WORDS-1:0] wr_mask,
  input  logic [LINE_BITS-1:0] wr_data,
  input  logic [TILE_BITS-1:0] wr_tile,
  input  logic [SLOT_BITS-1:0] wr_slot,
  input  logic wr_translated,
  input  logic wr_fault,
  input  logic [PPN_BITS-1:0] wr_ppn,
  input  logic [CAM_TAG_BITS-PPN_BITS-1:0] wr_offset,

  input  logic drain_valid,
  input  logic free_valid,

  input  logic fwd_valid,
  input  logic [CAM_TAG_BITS-1:0] fwd_tag,
  input  logic fwd_older,
  input  logic [TILE_BITS-1:0] fwd_tile,

  input  logic snoop_valid,
  input  logic [CAM_TAG_BITS-1:0] snoop_tag,

  input  logic xlate_valid,
  input  logic [SLOT_BITS-1:0] xlate_slot,
  input  logic [PPN_BITS-1:0] xlate_ppn,
  input  logic xlate_fault,

  input  logic commit_valid,
  input  logic [TILE_BITS-1:0] commit_tile,

  input  logic flush_valid,
  input  logic [TILE_BITS-1:0] flush_tile,

  input  logic cfg_parity_check,
  input  logic cfg_parity_inject,

  output logic rd_valid,
  output logic [LINE_BITS-1:0] rd_data,
  output logic [LINE_WORDS-1:0] rd_mask,
  output logic [CAM_TAG_BITS-1:0] rd_tag,
  output logic rd_hit,
  output logic rd_multi,
  output logic rd_poison,

  output logic snoop_hit,

  output logic flush_done,
  output logic [ENTRY_BITS:0] flush_count,

  output logic parity_error
);

  localparam int OFFSET_BITS = CAM_TAG_BITS - PPN_BITS;

  logic rst_n_q;
  logic reset_n;

  logic write_enable;
  logic write_clk;
  logic wr_valid_q;
  logic wr_alloc_q;
  logic [LINE_WORDS-1:0] wr_mask_q;
  logic [LINE_BITS-1:0] wr_data_q;
  logic [TILE_BITS-1:0] wr_tile_q;
  logic [SLOT_BITS-1:0] wr_slot_q;
  logic wr_translated_q;
  logic wr_fault_q;
  logic [PPN_BITS-1:0] wr_ppn_q;
  logic [OFFSET_BITS-1:0] wr_offset_q;

  logic drain_valid_q;
  logic free_valid_q;

  logic query_enable;
  logic query_clk;
  logic fwd_valid_q;
  logic [CAM_TAG_BITS-1:0] fwd_tag_q;
  logic fwd_older_q;
  logic [TILE_BITS-1:0] fwd_tile_q;

  logic snoop_enable;
  logic snoop_clk;
  logic snoop_valid_q;
  logic [CAM_TAG_BITS-1:0] snoop_tag_q;

  logic xlate_valid_q;
  logic [SLOT_BITS-1:0] xlate_slot_q;
  logic [PPN_BITS-1:0] xlate_ppn_q;
  logic xlate_fault_q;

  logic commit_valid_q;
  logic [TILE_BITS-1:0] commit_tile_q;

  logic flush_valid_q;
  logic [TILE_BITS-1:0] flush_tile_q;

  logic parity_check_q;
  logic parity_inject_q;

  logic [ENTRY_BITS-1:0] tail_q;
  logic [ENTRY_BITS-1:0] tail_next;
  logic [ENTRY_BITS-1:0] youngest;
  logic [ENTRIES-1:0] below_tail_q;
  logic [ENTRIES-1:0] below_tail_next;
  logic [ENTRY_BITS-1:0] oldest_q;
  logic [ENTRY_BITS-1:0] drain_index_q;

  logic write_alloc;
  logic write_merge;
  logic [ENTRY_BITS-1:0] write_index;

  logic [ENTRIES-1:0] flush_hit;
  logic flush_pending_q;
  logic [ENTRIES-1:0] flush_hit_q;
  logic [ENTRY_BITS:0] flush_removed;

  logic [LINE_WORDS-1:0] drain_mask;
  logic [CAM_TAG_BITS-1:0] drain_tag;

  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0][LINE_WORDS-1:0] entry_mask;
  logic select_hit;
  logic select_multi;
  logic [ENTRY_BITS-1:0] select_index;
  logic [LINE_WORDS-1:0] select_mask;
  logic snoop_match;

  logic address_valid_q;
  logic address_hit_q;
  logic address_multi_q;
  logic [ENTRY_BITS-1:0] address_index_q;
  logic [LINE_WORDS-1:0] address_mask_q;
  logic [CAM_TAG_BITS-1:0] address_tag_q;

  logic sram_forward;
  logic sram_enable;
  logic [ENTRY_BITS-1:0] sram_address;
  logic [STORE_BITS-1:0] sram_write_data;
  logic [STORE_BITS-1:0] sram_read_data;

  logic access_valid_q;
  logic access_read_q;
  logic access_hit_q;
  logic access_multi_q;
  logic [LINE_WORDS-1:0] access_mask_q;
  logic [CAM_TAG_BITS-1:0] access_tag_q;

  logic [BANK_CHAINS-1:0] scan_in_unused;

  // Tie the chain outputs low until the chains are stitched after synthesis
  assign scan_out = '0;
  assign scan_in_unused = scan_in;

  // Register the reset at the boundary
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Pass the port straight through in test so that scan controls the reset
  assign reset_n = scan_mode ? rst_n : rst_n_q;

  // Register the write
  assign write_enable = wr_valid | ~reset_n;

  tsb_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_alloc_q <= wr_alloc;
    wr_mask_q <= wr_mask;
    wr_data_q <= wr_data;
    wr_tile_q <= wr_tile;
    wr_slot_q <= wr_slot;
    wr_translated_q <= wr_translated;
    wr_fault_q <= wr_fault;
    wr_ppn_q <= wr_ppn;
    wr_offset_q <= wr_offset;
  end

  // Register the query
  assign query_enable = fwd_valid | ~reset_n;

  tsb_clock_gate u_query_gate (
    .clk(clk),
    .enable(query_enable),
    .test_enable(scan_en),
    .gated_clk(query_clk)
  );

  always_ff @(posedge query_clk) begin
    fwd_tag_q <= fwd_tag;
    fwd_older_q <= fwd_older;
    fwd_tile_q <= fwd_tile;
  end

  // Register the snoop
  assign snoop_enable = snoop_valid | ~reset_n;

  tsb_clock_gate u_snoop_gate (
    .clk(clk),
    .enable(snoop_enable),
    .test_enable(scan_en),
    .gated_clk(snoop_clk)
  );

  always_ff @(posedge snoop_clk) begin
    snoop_tag_q <= snoop_tag;
  end

  // Register the broadcasts and configuration
  always_ff @(posedge clk) begin
    xlate_slot_q <= xlate_slot;
    xlate_ppn_q <= xlate_ppn;
    xlate_fault_q <= xlate_fault;
    commit_tile_q <= commit_tile;
    flush_tile_q <= flush_tile;
    parity_check_q <= cfg_parity_check;
    parity_inject_q <= cfg_parity_inject;
  end

  // Register the request valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid_q <= 1'b0;
      drain_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
      fwd_valid_q <= 1'b0;
      snoop_valid_q <= 1'b0;
      xlate_valid_q <= 1'b0;
      commit_valid_q <= 1'b0;
      flush_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      drain_valid_q <= drain_valid;
      free_valid_q <= free_valid;
      fwd_valid_q <= fwd_valid;
      snoop_valid_q <= snoop_valid;
      xlate_valid_q <= xlate_valid;
      commit_valid_q <= commit_valid;
      flush_valid_q <= flush_valid;
    end
  end

  // Pick the entry of a write
  assign write_alloc = wr_valid_q & wr_alloc_q;
  assign write_merge = wr_valid_q & ~wr_alloc_q;
  assign youngest = tail_q - 1'b1;
  assign write_index = wr_alloc_q ? tail_q : youngest;

  // Move the tail on allocation, and back one cycle after a flush report.
  // The top must not write to the bank before it has taken the count.
  always_comb begin
    if (write_alloc) begin
      tail_next = tail_q + 1'b1;
    end else if (flush_done) begin
      tail_next = tail_q - flush_count[ENTRY_BITS-1:0];
    end else begin
      tail_next = tail_q;
    end
  end

  // Mark the entries below the tail for the select
  assign below_tail_next = ~({ENTRIES{1'b1}} << tail_next);

  // Advance the buffer pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_q <= '0;
      below_tail_q <= '0;
      oldest_q <= '0;
      drain_index_q <= '0;
    end else begin
      tail_q <= tail_next;
      below_tail_q <= below_tail_next;
      if (free_valid_q) begin
        oldest_q <= oldest_q + 1'b1;
      end
      if (drain_valid_q) begin
        drain_index_q <= drain_index_q + 1'b1;
      end
    end
  end

  tsb_bank_entries u_entries (
    .clk(clk),
    .reset_n(reset_n),
    .write_alloc(write_alloc),
    .write_merge(write_merge),
    .tail(tail_q),
    .youngest(youngest),
    .write_mask(wr_mask_q),
    .write_tile(wr_tile_q),
    .write_slot(wr_slot_q),
    .write_translated(wr_translated_q),
    .write_fault(wr_fault_q),
    .write_ppn(wr_ppn_q),
    .write_offset(wr_offset_q),
    .xlate_valid(xlate_valid_q),
    .xlate_slot(xlate_slot_q),
    .xlate_ppn(xlate_ppn_q),
    .xlate_fault(xlate_fault_q),
    .commit_valid(commit_valid_q),
    .commit_tile(commit_tile_q),
    .flush_valid(flush_valid_q),
    .flush_tile(flush_tile_q),
    .flush_hit(flush_hit),
    .drain_valid(drain_valid_q),
    .drain_index(drain_index_q),
    .drain_mask(drain_mask),
    .drain_tag(drain_tag),
    .free_valid(free_valid_q),
    .oldest(oldest_q),
    .query_tag(fwd_tag_q),
    .query_older(fwd_older_q),
    .query_tile(fwd_tile_q),
    .candidate(candidate),
    .entry_mask(entry_mask),
    .snoop_tag(snoop_tag_q),
    .snoop_match(snoop_match)
  );

  // Count the removed entries a cycle after they go
  always_comb begin
    flush_removed = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      flush_removed = flush_removed + (ENTRY_BITS + 1)'(flush_hit_q[e]);
    end
  end

  // Report the flush
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_pending_q <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_pending_q <= flush_valid_q;
      flush_done <= flush_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    flush_hit_q <= flush_hit;
    flush_count <= flush_removed;
  end

  // Register the snoop result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snoop_hit <= 1'b0;
    end else begin
      snoop_hit <= snoop_valid_q & snoop_match;
    end
  end

  tsb_bank_select u_select (
    .candidate(candidate),
    .below_tail(below_tail_q),
    .entry_mask(entry_mask),
    .hit(select_hit),
    .multi(select_multi),
    .index(select_index),
    .mask(select_mask)
  );

  // Load the SRAM address register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid_q <= 1'b0;
      address_hit_q <= 1'b0;
    end else begin
      address_valid_q <= fwd_valid_q;
      address_hit_q <= fwd_valid_q & select_hit;
    end
  end

  // Carry the query tag, which equals the tag of any entry that hits
  always_ff @(posedge clk) begin
    address_multi_q <= select_multi;
    address_index_q <= select_index;
    address_mask_q <= select_mask;
    address_tag_q <= fwd_tag_q;
  end

  tsb_bank_merge u_merge (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(wr_valid_q),
    .write_alloc(wr_alloc_q),
    .write_mask(wr_mask_q),
    .write_data(wr_data_q),
    .parity_inject(parity_inject_q),
    .store_data(sram_write_data)
  );

  // Drive the macros from the one access of this edge
  assign sram_forward = address_valid_q & address_hit_q;
  assign sram_enable = wr_valid_q | drain_valid_q | sram_forward;

  always_comb begin
    if (wr_valid_q) begin
      sram_address = write_index;
    end else if (drain_valid_q) begin
      sram_address = drain_index_q;
    end else begin
      sram_address = address_index_q;
    end
  end

  tsb_sram_64x528 u_sram (
    .clk(clk),
    .chip_enable(sram_enable),
    .write_enable(wr_valid_q),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // Follow the read through the macro access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid_q <= 1'b0;
      access_read_q <= 1'b0;
      access_hit_q <= 1'b0;
      access_multi_q <= 1'b0;
    end else begin
      access_valid_q <= drain_valid_q | address_valid_q;
      access_read_q <= drain_valid_q | sram_forward;
      access_hit_q <= sram_forward;
      access_multi_q <= address_valid_q & address_multi_q;
    end
  end

  always_ff @(posedge clk) begin
    access_mask_q <= drain_valid_q ? drain_mask : address_mask_q;
    access_tag_q <= drain_valid_q ? drain_tag : address_tag_q;
  end

  tsb_bank_read u_read (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .access_valid(access_valid_q),
    .access_read(access_read_q),
    .access_hit(access_hit_q),
    .access_multi(access_multi_q),
    .access_mask(access_mask_q),
    .access_tag(access_tag_q),
    .parity_check(parity_check_q),
    .sram_data(sram_read_data),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_mask(rd_mask),
    .rd_tag(rd_tag),
    .rd_hit(rd_hit),
    .rd_multi(rd_multi),
    .rd_poison(rd_poison)
  );

  // Drive the poison flag and the error pulse from one register
  assign parity_error = rd_poison;

  // Check the schedule kept by the top once a reset has lasted three cycles. Four-state
  // runs see unknown inputs before it, and runs from a random start state any values.
  // From a random start state the top's synchronizer can also pass a reset of one or two
  // cycles before its own, while the requests that the top registers are not yet quiet.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 2) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  one_macro_access: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1 || $isunknown({wr_valid_q, drain_valid_q, sram_forward}))
    $onehot0({wr_valid_q, drain_valid_q, sram_forward}));

  one_read_result: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1 || $isunknown({drain_valid_q, address_valid_q}))
    !(drain_valid_q && address_valid_q));

  no_write_during_flush: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1 || $isunknown({wr_valid_q, flush_valid_q, flush_pending_q, flush_done}))
    wr_valid_q |-> !(flush_valid_q || flush_pending_q || flush_done));

endmodule
