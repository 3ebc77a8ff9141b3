// Row rotator
module tsb_row_rotator
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic head_valid,
  input  logic [TILE_BITS-1:0] head_tag,
  input  logic [3:0] head_index,
  input  logic [LINE_BITS-1:0] head_data,
  output logic head_pop,
  output logic row_error,
  output logic [1:0] rows_released,

  input  logic head_found,
  input  logic [3:0] head_entry,
  input  logic [VA_BITS-1:2] head_base,
  input  logic [31:2] head_stride,
  input  logic [3:0] head_rows,
  input  logic [3:0] head_words,

  output logic [PPN_BITS-1:0] lookup_vpn,
  output logic [TILE_BITS-1:0] lookup_tile,
  output logic lookup_take,
  input  logic lookup_stall,
  input  logic [SLOT_BITS-1:0] lookup_slot,
  input  logic lookup_translated,
  input  logic lookup_fault,
  input  logic [PPN_BITS-1:0] lookup_ppn,
  input  logic tlb_inval,

  input  logic flush_busy,
  input  logic flush_start,
  input  logic [TILE_BITS-1:0] flush_tag,
  input  logic copies_clear,
  input  logic commit_valid,
  input  logic [TILE_BITS-1:0] commit_tile,

  input  logic [2:0] oq_space,
  output logic [1:0] oq_push,
  output logic [BANK_BITS-1:0] oq_push_bank0,
  output logic [BANK_BITS-1:0] oq_push_bank1,
  input  logic [BANKS-1:0] bank_freed,
  input  logic [BANKS-1:0] bank_flush_done,
  input  logic [BANKS-1:0][ENTRY_BITS:0] bank_flush_count,

  input  logic [BANKS-1:0] hold_wr_banks,
  input  logic [BANKS-1:0] drain_wanted,
  input  logic drain_backlog,
  input  logic drain_lead,
  output logic [BANKS-1:0] sched_wr_banks,
  output logic [BANKS-1:0] first_stage_banks,
  output logic [BANKS-1:0] bank_wr_valid,
  output logic [BANKS-1:0] bank_wr_alloc,
  output logic [BANKS-1:0][LINE_WORDS-1:0] bank_wr_mask,
  output logic [BANKS-1:0][BANK_BITS-1:0] bank_wr_offset,
  output logic [LINE_BITS-1:0] wr_data,
  output logic [TILE_BITS-1:0] wr_tile,
  output logic [SLOT_BITS-1:0] wr_slot,
  output logic wr_translated,
  output logic wr_fault,
  output logic [PPN_BITS-1:0] wr_ppn,

  output logic book_valid,
  output logic [3:0] book_entry,
  output logic [TILE_BITS-1:0] book_tag,
  output logic [1:0] book_lines,
  output logic book_wait,
  output logic [SLOT_BITS-1:0] book_slot,
  output logic book_fault,
  output logic book_row_done
);

  localparam int WORD_BITS = $clog2(LINE_WORDS);
  localparam int VA_WORD_BITS = VA_BITS - 2;
  localparam int PRODUCT_BITS = 34;

  // Descriptor stage
  logic s0_valid;
  logic [3:0] s0_entry;
  logic [TILE_BITS-1:0] s0_tag;
  logic [3:0] s0_index;
  logic [VA_BITS-1:2] s0_base;
  logic [31:2] s0_stride;
  logic [3:0] s0_words;
  logic [LINE_BITS-1:0] s0_data;

  // First stage
  logic s1_valid;
  logic [3:0] s1_entry;
  logic [TILE_BITS-1:0] s1_tag;
  logic [LINE_ADDR_BITS-1:0] s1_line;
  logic [WORD_BITS-1:0] s1_first_word;
  logic [WORD_BITS-1:0] s1_words;
  logic [BANK_BITS-1:0] s1_bank0;
  logic [BANK_BITS-1:0] s1_bank1;
  logic s1_wraps;
  logic s1_split;
  logic s1_second;
  logic s1_after_gap;
  logic [LINE_BITS-1:0] s1_data;

  // Take the head into the descriptor stage
  logic move;
  logic last_part;
  logic drop;
  logic s0_drop;
  logic s0_move;
  logic head_ready;
  logic head_bad;
  logic head_take;
  logic [TILE_BITS-1:0] s0_flush_age;

  assign head_ready = head_valid & head_found & ~flush_busy;
  assign head_bad = head_ready & (head_index > head_rows);
  assign head_take = head_ready & ~head_bad & (~s0_valid | s0_move);
  assign head_pop = head_take | head_bad;
  assign row_error = head_bad;

  // Drop a descriptor-stage row of a flushed tile, as in the first stage
  assign s0_flush_age = s0_tag - flush_tag;
  assign s0_drop = s0_valid & flush_start & ~s0_flush_age[TILE_BITS-1];
  assign s0_move = s0_valid & ~s0_drop & (~s1_valid | (move & last_part));

  // Return a matrix credit for each row that leaves the descriptor stage or
  // is dropped at the head. A row that is still in the descriptor stage keeps
  // its credit, so a row never waits in the rotator after the next credit.
  assign rows_released = 2'(head_bad) + 2'(s0_move | s0_drop);

  logic s0_data_clk;

  tsb_clock_gate u_s0_gate (
    .clk(clk),
    .enable(head_take | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(s0_data_clk)
  );

  always_ff @(posedge s0_data_clk) begin
    s0_data <= head_data;
    s0_entry <= head_entry;
    s0_tag <= head_tag;
    s0_index <= head_index;
    s0_base <= head_base;
    s0_stride <= head_stride;
    s0_words <= head_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (head_take) begin
      s0_valid <= 1'b1;
    end else if (s0_move | s0_drop) begin
      s0_valid <= 1'b0;
    end
  end

  // Compute the row's address
  logic signed [PRODUCT_BITS-1:0] product;
  logic [VA_WORD_BITS-1:0] row_va;
  logic [5:0] row_page_line;
  logic [5:0] row_next_page_line;
  logic [WORD_BITS:0] row_last_word;

  assign product = $signed({1'b0, s0_index}) * $signed(s0_stride);
  assign row_va = s0_base + {{(VA_WORD_BITS-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
  assign row_page_line = row_va[9:4];
  assign row_next_page_line = row_page_line + 6'd1;
  assign row_last_word = {1'b0, row_va[3:0]} + {1'b0, s0_words};

  // Take the descriptor-stage row into the first stage
  logic s1_data_clk;

  tsb_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_move | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(s1_data_clk)
  );

  always_ff @(posedge s1_data_clk) begin
    s1_data <= s0_data;
    s1_entry <= s0_entry;
    s1_tag <= s0_tag;
    s1_first_word <= row_va[3:0];
    s1_words <= s0_words;
    s1_wraps <= row_last_word[WORD_BITS];
  end

  // The second part of a row that crosses into the next page moves on its
  // own, from the same first-stage register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_second <= 1'b0;
      s1_after_gap <= 1'b0;
    end else begin
      if (s0_move) begin
        s1_valid <= 1'b1;
        s1_second <= 1'b0;
        s1_after_gap <= ~s1_valid;
      end else if ((move & last_part) | drop) begin
        s1_valid <= 1'b0;
      end else if (move) begin
        s1_second <= 1'b1;
      end
    end
  end

  // Keep the banks of the first-stage row in a register of their own. A
  // forwarding read yields to them whether the row moves or not, so that its
  // issue does not wait for the stall decision.
  logic row_both_parts;

  assign row_both_parts = row_last_word[WORD_BITS] & (row_page_line != 6'h3f);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage_banks <= '0;
    end else if (s0_move) begin
      first_stage_banks <= (BANKS'(1) << (row_page_line[2:0] + row_page_line[5:3])) | (row_both_parts ? (BANKS'(1) << (row_next_page_line[2:0] + row_next_page_line[5:3])) : '0);
    end else if ((move & last_part) | drop) begin
      first_stage_banks <= '0;
    end else if (move) begin
      first_stage_banks <= BANKS'(1) << s1_bank1;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_move) begin
      s1_line <= row_va[VA_WORD_BITS-1:4];
      s1_bank0 <= row_page_line[2:0] + row_page_line[5:3];
      s1_bank1 <= row_next_page_line[2:0] + row_next_page_line[5:3];
      s1_split <= row_last_word[WORD_BITS] & (row_page_line == 6'h3f);
    end else if (move & ~last_part) begin
      s1_line <= s1_line + 1'b1;
      s1_bank0 <= s1_bank1;
    end
  end

  // Lay out the parts of the first-stage row
  logic both_parts;
  logic [2:0] part0_offset;
  logic [2:0] part1_offset;
  logic [LINE_WORDS-1:0] low_mask;
  logic [LINE_WORDS-1:0] high_mask;
  logic [LINE_WORDS-1:0] wrap_mask;
  logic [LINE_WORDS-1:0] part0_mask;
  logic [LINE_WORDS-1:0] part1_mask;
  logic [WORD_BITS-1:0] last_word;

  assign both_parts = s1_wraps & ~s1_split;
  assign last_part = ~s1_split | s1_second;
  assign part0_offset = s1_line[5:3];
  assign part1_offset = s1_line[5:3] + 3'(s1_line[2:0] == 3'h7);
  assign last_word = s1_first_word + s1_words;
  assign low_mask = '1 << s1_first_word;
  assign high_mask = '1 >> (WORD_BITS'(LINE_WORDS - 1) - last_word);
  assign wrap_mask = s1_wraps ? high_mask : '0;
  assign part0_mask = s1_second ? wrap_mask : (low_mask & (s1_wraps ? '1 : high_mask));
  assign part1_mask = wrap_mask;

  // Compare with each bank's youngest line. Bank b only holds lines whose
  // bits [2:0] follow from b and bits [5:3], so those bits are not kept.
  logic [BANKS-1:0] copy_valid;
  logic [PPN_BITS-1:0] copy_page [BANKS];
  logic [2:0] copy_offset [BANKS];
  logic [TILE_BITS-1:0] copy_tile [BANKS];
  logic [BANKS-1:0] copy_same;
  logic [BANKS-1:0] copy_part0;
  logic [BANKS-1:0] copy_part1;
  logic [BANKS-1:0] bank0_select;
  logic [BANKS-1:0] bank1_select;
  logic merge0;
  logic merge1;
  logic allocate0;
  logic allocate1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      copy_same[b] = copy_valid[b] & (copy_page[b] == s1_line[LINE_ADDR_BITS-1:6]) & (copy_tile[b] == s1_tag);
      copy_part0[b] = copy_same[b] & (copy_offset[b] == part0_offset);
      copy_part1[b] = copy_same[b] & (copy_offset[b] == part1_offset);
    end
  end

  assign bank0_select = BANKS'(1) << s1_bank0;
  assign bank1_select = both_parts ? (BANKS'(1) << s1_bank1) : '0;
  assign merge0 = |(copy_part0 & bank0_select);
  assign merge1 = |(copy_part1 & bank1_select);
  assign allocate0 = ~merge0;
  assign allocate1 = both_parts & ~merge1;

  // Count the second-stage row's pushes as taken, because the order queue
  // adds them only at the next edge
  logic oq_space_ok;

  always_comb begin
    case (oq_push)
      2'b00: oq_space_ok = oq_space[0];
      2'b11: oq_space_ok = oq_space[2];
      default: oq_space_ok = oq_space[1];
    endcase
  end

  // Decide whether the row moves to the second stage
  logic [BANKS-1:0] bank_full;
  logic full_stall;
  logic drain_stall;
  logic stall;
  logic [TILE_BITS-1:0] flush_age;

  // Stall on a full bank whether the part would merge or allocate, and keep
  // the merge compare and the page lookup off the move decision, because the
  // slot schedule of every bank waits for it.
  assign full_stall = |(bank_full & (bank0_select | bank1_select));

  // Let the drain go ahead of a row with two parts, which has a spare cycle
  // in every 17. Any row yields while 32 committed lines wait or some bank is
  // full, because the rows then wait for what the drain frees, and a slot
  // that the write takes would come back as a missing write K cycles later.
  // The priority term comes from registers and meets the wanted banks in the
  // last gate, as the two-part yield did.
  //
  // A row that enters an empty first stage also yields while 8 committed
  // lines wait. The rows then wait for the tags that those lines free, and
  // a slot that the write takes would delay every later drain and so come
  // back as the next gap, once per tag loop.
  logic drain_priority;

  assign drain_priority = both_parts | drain_backlog | (|bank_full) | (s1_after_gap & drain_lead);
  assign drain_stall = drain_priority & (|(drain_wanted & (bank0_select | bank1_select)));
  assign stall = ~oq_space_ok | full_stall | lookup_stall | drain_stall | (|(hold_wr_banks & (bank0_select | bank1_select)));
  assign flush_age = s1_tag - flush_tag;

  // Drop a first-stage row of a flushed tile rather than let it wait for an
  // entry, because a bank full of the flushed tiles' own lines frees none
  // until the flush is done.
  assign drop = s1_valid & flush_start & ~flush_age[TILE_BITS-1];

  // Hold the first-stage row while a flush is busy, so that no write or
  // order-queue push falls between the broadcast and the roll-back. The flush
  // then never waits for a surviving row, which may itself wait for entries
  // that only the flush frees.
  assign move = s1_valid & ~flush_busy & ~stall;
  assign sched_wr_banks = move ? (bank0_select | bank1_select) : '0;

  assign lookup_vpn = s1_line[LINE_ADDR_BITS-1:6];
  assign lookup_tile = s1_tag;
  assign lookup_take = move;

  // Drop copies of committed tiles, because their entries drain and are
  // freed while the copy would still name them, and a later tile that reuses
  // the tag would merge into a freed entry.
  logic [BANKS-1:0] copy_committed;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      copy_committed[b] = commit_valid & (copy_tile[b] == commit_tile);
    end
  end

  // Track each bank's youngest line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= '0;
    end else if (copies_clear | tlb_inval) begin
      copy_valid <= '0;
    end else if (move) begin
      copy_valid <= (copy_valid & ~copy_committed) | bank0_select | bank1_select;
    end else begin
      copy_valid <= copy_valid & ~copy_committed;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (move & bank0_select[b]) begin
        copy_page[b] <= s1_line[LINE_ADDR_BITS-1:6];
        copy_offset[b] <= part0_offset;
        copy_tile[b] <= s1_tag;
      end else if (move & bank1_select[b]) begin
        copy_page[b] <= s1_line[LINE_ADDR_BITS-1:6];
        copy_offset[b] <= part1_offset;
        copy_tile[b] <= s1_tag;
      end
    end
  end

  // Count allocated entries per bank
  logic [ENTRY_BITS:0] occupancy [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        occupancy[b] <= '0;
      end
      bank_full <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic [ENTRY_BITS:0] next;
        logic added;
        added = move & ((allocate0 & bank0_select[b]) | (allocate1 & bank1_select[b]));
        next = occupancy[b] + (ENTRY_BITS+1)'(added) - (ENTRY_BITS+1)'(bank_freed[b]);
        if (bank_flush_done[b]) begin
          next = next - bank_flush_count[b];
        end
        occupancy[b] <= next;
        bank_full[b] <= next == (ENTRY_BITS+1)'(ENTRIES);
      end
    end
  end

  // Rotate the row so that each word lands at its line offset
  logic [LINE_BITS-1:0] rotate_stage [WORD_BITS+1];
  logic [LINE_BITS-1:0] rotated;

  assign rotate_stage[0] = s1_data;

  for (genvar k = 0; k < WORD_BITS; k++) begin : g_rotate
    localparam int SHIFT = 32 * (1 << k);

    assign rotate_stage[k+1] = s1_first_word[k] ? {rotate_stage[k][LINE_BITS-1-SHIFT:0], rotate_stage[k][LINE_BITS-1:LINE_BITS-SHIFT]} : rotate_stage[k];
  end

  assign rotated = rotate_stage[WORD_BITS];

  // Load the second stage, which drives the bank write ports
  logic s2_clk;

  tsb_clock_gate u_s2_gate (
    .clk(clk),
    .enable(move | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wr_valid <= '0;
      oq_push <= '0;
      book_valid <= 1'b0;
    end else begin
      bank_wr_valid <= move ? (bank0_select | bank1_select) : '0;
      oq_push <= move ? {allocate1, allocate0} : 2'b00;
      book_valid <= move;
    end
  end

  always_ff @(posedge s2_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank0_select[b]) begin
        bank_wr_alloc[b] <= allocate0;
        bank_wr_mask[b] <= part0_mask;
        bank_wr_offset[b] <= part0_offset;
      end else begin
        bank_wr_alloc[b] <= allocate1;
        bank_wr_mask[b] <= part1_mask;
        bank_wr_offset[b] <= part1_offset;
      end
    end
    wr_data <= rotated;
    wr_tile <= s1_tag;
    wr_slot <= lookup_slot;
    wr_translated <= lookup_translated;
    wr_fault <= lookup_fault;
    wr_ppn <= lookup_ppn;
    oq_push_bank0 <= s1_bank0;
    oq_push_bank1 <= s1_bank1;
    book_entry <= s1_entry;
    book_tag <= s1_tag;
    book_lines <= 2'(allocate0) + 2'(allocate1);
    book_wait <= ~lookup_translated;
    book_slot <= lookup_slot;
    book_fault <= lookup_translated & lookup_fault;
    book_row_done <= last_part;
  end

  // Check that the registered banks are those of the first-stage row once a reset has
  // lasted three cycles. From a random start state the synchronizer can pass a reset of
  // one cycle before its own.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 2) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  first_stage_banks_match: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({s1_valid, first_stage_banks, bank0_select, bank1_select}))
    first_stage_banks == (s1_valid ? (bank0_select | bank1_select) : '0));

endmodule
