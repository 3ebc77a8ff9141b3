// Tile descriptor table
module tsb_descriptor_table
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic lsu_desc_valid,
  input  logic [TILE_BITS-1:0] lsu_desc_tag,
  input  logic [VA_BITS-1:0] lsu_desc_base,
  input  logic [31:0] lsu_desc_stride,
  input  logic [3:0] lsu_desc_rows,
  input  logic [3:0] lsu_desc_words,
  input  logic lsu_commit_valid,
  input  logic [TILE_BITS-1:0] lsu_commit_tag,
  output logic lsu_done_valid,
  output logic [TILE_BITS-1:0] lsu_done_tag,
  output logic lsu_done_fault,
  output logic lsu_drained_valid,
  output logic [TILE_BITS-1:0] lsu_drained_tag,

  input  logic [TILE_BITS-1:0] head_tag,
  output logic head_found,
  output logic [3:0] head_entry,
  output logic [VA_BITS-1:2] head_base,
  output logic [31:2] head_stride,
  output logic [3:0] head_rows,
  output logic [3:0] head_words,

  input  logic book_valid,
  input  logic [3:0] book_entry,
  input  logic [TILE_BITS-1:0] book_tag,
  input  logic [1:0] book_lines,
  input  logic book_wait,
  input  logic [SLOT_BITS-1:0] book_slot,
  input  logic book_fault,
  input  logic book_row_done,
  input  logic row_error,

  input  logic wait_clear_valid,
  input  logic [SLOT_BITS-1:0] wait_clear_slot,
  input  logic wait_clear_fault,

  input  logic flush_start,
  input  logic [TILE_BITS-1:0] flush_tag,
  output logic flush_tag_live,
  input  logic ack_valid,

  output logic commit_valid,
  output logic [TILE_BITS-1:0] commit_tile,
  output logic commit_lines_valid,
  output logic [5:0] commit_lines,
  output logic [TILES-1:0] tile_blocked,
  output logic [TILE_BITS-1:0] live_count,
  output logic [1:0] ev_protocol
);

  localparam int DESCRIPTORS = MAX_LIVE_TILES;
  localparam int POINTER_BITS = $clog2(DESCRIPTORS);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // Descriptor fields, written once per tile
  logic [TILE_BITS-1:0] entry_tag [DESCRIPTORS];
  logic [VA_BITS-1:2] entry_base [DESCRIPTORS];
  logic [31:2] entry_stride [DESCRIPTORS];
  logic [3:0] entry_rows [DESCRIPTORS];
  logic [3:0] entry_words [DESCRIPTORS];

  // Tile state
  logic [DESCRIPTORS-1:0] entry_valid;
  logic [DESCRIPTORS-1:0] entry_fault;
  logic [DESCRIPTORS-1:0] entry_reported;
  logic [DESCRIPTORS-1:0] entry_committed;
  logic [4:0] entry_rows_left [DESCRIPTORS];
  logic [5:0] entry_lines [DESCRIPTORS];
  logic [SLOTS-1:0] entry_wait [DESCRIPTORS];

  // Tile state by tag
  logic [TILES-1:0] tile_live;
  logic [TILES-1:0] tile_committed;
  logic [TILES-1:0] tile_done;

  // Tile order
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS-1:0] tail_pointer;
  logic [COUNT_BITS-1:0] count;

  // Find the descriptor of the queue head
  logic [DESCRIPTORS-1:0] head_match;

  always_comb begin
    head_base = '0;
    head_stride = '0;
    head_rows = '0;
    head_words = '0;
    head_entry = '0;
    for (int e = 0; e < DESCRIPTORS; e++) begin
      head_match[e] = entry_valid[e] & (entry_tag[e] == head_tag);
      head_base = head_base | (entry_base[e] & {(VA_BITS-2){head_match[e]}});
      head_stride = head_stride | (entry_stride[e] & {30{head_match[e]}});
      head_rows = head_rows | (entry_rows[e] & {4{head_match[e]}});
      head_words = head_words | (entry_words[e] & {4{head_match[e]}});
      head_entry = head_entry | (POINTER_BITS'(e) & {POINTER_BITS{head_match[e]}});
    end
  end

  assign head_found = |head_match;

  // Check that the named tile is live and not committed
  assign flush_tag_live = tile_live[flush_tag] & ~tile_committed[flush_tag];

  // Register the tags at or after the named one. The flush tag holds from the
  // check state on, so the register is current by the start of the flush, and
  // the compare stays off the path into the tag vectors.
  logic [TILES-1:0] range_now;
  logic [TILES-1:0] flush_range;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic [TILE_BITS-1:0] age;
      age = TILE_BITS'(t) - flush_tag;
      range_now[t] = ~age[TILE_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    flush_range <= range_now;
  end

  flush_range_current: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    flush_start |-> flush_range == range_now);

  // Mark the tiles that a flush removes
  logic [DESCRIPTORS-1:0] flushing;
  logic [COUNT_BITS-1:0] flushed_count;
  logic [TILES-1:0] flushed_tags;

  always_comb begin
    flushed_count = '0;
    for (int e = 0; e < DESCRIPTORS; e++) begin
      logic [TILE_BITS-1:0] age;
      age = entry_tag[e] - flush_tag;
      flushing[e] = flush_start & entry_valid[e] & ~entry_committed[e] & ~age[TILE_BITS-1];
      flushed_count = flushed_count + COUNT_BITS'(flushing[e]);
    end
    for (int t = 0; t < TILES; t++) begin
      flushed_tags[t] = flush_start & tile_live[t] & ~tile_committed[t] & flush_range[t];
    end
  end

  // Sample the descriptor
  logic desc_request;
  logic [TILE_BITS-1:0] desc_tag;
  logic [VA_BITS-1:2] desc_base;
  logic [31:2] desc_stride;
  logic [3:0] desc_rows;
  logic [3:0] desc_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_request <= 1'b0;
    end else begin
      desc_request <= lsu_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_tag <= lsu_desc_tag;
    desc_base <= lsu_desc_base[VA_BITS-1:2];
    desc_stride <= lsu_desc_stride[31:2];
    desc_rows <= lsu_desc_rows;
    desc_words <= lsu_desc_words;
  end

  // Base and stride are multiples of 4 bytes
  logic [3:0] desc_low_bits_unused;

  assign desc_low_bits_unused = {lsu_desc_base[1:0], lsu_desc_stride[1:0]};

  // Accept a descriptor for a tag that is not live
  logic [POINTER_BITS-1:0] tail_base;
  logic [COUNT_BITS-1:0] count_base;
  logic desc_accept;
  logic desc_error;

  // Flushed tiles are the youngest, so the tail steps back over them.
  assign tail_base = tail_pointer - POINTER_BITS'(flushed_count);
  assign count_base = count - flushed_count;
  assign desc_accept = desc_request & ~tile_live[desc_tag] & (count_base != COUNT_BITS'(DESCRIPTORS));
  assign desc_error = desc_request & ~desc_accept;

  for (genvar e = 0; e < DESCRIPTORS; e++) begin : g_fields
    logic fields_clk;

    tsb_clock_gate u_fields_gate (
      .clk(clk),
      .enable((desc_accept & (tail_base == POINTER_BITS'(e))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(fields_clk)
    );

    logic [TILE_BITS-1:0] tag;
    logic [VA_BITS-1:2] base;
    logic [31:2] stride;
    logic [3:0] rows;
    logic [3:0] words;

    always_ff @(posedge fields_clk) begin
      tag <= desc_tag;
      base <= desc_base;
      stride <= desc_stride;
      rows <= desc_rows;
      words <= desc_words;
    end

    assign entry_tag[e] = tag;
    assign entry_base[e] = base;
    assign entry_stride[e] = stride;
    assign entry_rows[e] = rows;
    assign entry_words[e] = words;
  end


  // Sample the commit request
  logic commit_request;
  logic [TILE_BITS-1:0] commit_request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else begin
      commit_request <= lsu_commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_request_tag <= lsu_commit_tag;
  end

  // Check the commit against the tile's state
  logic [DESCRIPTORS-1:0] commit_match;
  logic [DESCRIPTORS-1:0] commit_take;
  logic commit_accept;
  logic commit_error;
  logic [5:0] commit_line_count;

  always_comb begin
    commit_line_count = '0;
    for (int e = 0; e < DESCRIPTORS; e++) begin
      commit_match[e] = entry_valid[e] & (entry_tag[e] == commit_request_tag);
      commit_take[e] = commit_request & commit_match[e] & entry_reported[e] & ~entry_fault[e] & ~entry_committed[e] & ~flushing[e];
      commit_line_count = commit_line_count | (entry_lines[e] & {6{commit_match[e]}});
    end
  end

  assign commit_accept = |commit_take;
  assign commit_error = commit_request & ~commit_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_lines_valid <= 1'b0;
    end else begin
      commit_valid <= commit_accept;
      commit_lines_valid <= commit_accept;
    end
  end

  always_ff @(posedge clk) begin
    commit_tile <= commit_request_tag;
    commit_lines <= commit_line_count;
  end

  // Delay the row count to the macro write
  logic written_valid;
  logic [3:0] written_entry;
  logic [TILE_BITS-1:0] written_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= book_valid & book_row_done;
    end
  end

  always_ff @(posedge clk) begin
    written_entry <= book_entry;
    written_tag <= book_tag;
  end

  // Pick one done tile per cycle
  logic [DESCRIPTORS-1:0] ready;
  logic [DESCRIPTORS-1:0] report;

  always_comb begin
    for (int e = 0; e < DESCRIPTORS; e++) begin
      ready[e] = entry_valid[e] & ~entry_reported[e] & ~flushing[e] & (entry_rows_left[e] == '0) & (entry_wait[e] == '0);
    end
    report = ready & ~(ready - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_done_valid <= 1'b0;
    end else begin
      lsu_done_valid <= |ready;
    end
  end

  logic [TILE_BITS-1:0] done_tag;
  logic done_fault;

  always_comb begin
    done_tag = '0;
    done_fault = 1'b0;
    for (int e = 0; e < DESCRIPTORS; e++) begin
      done_tag = done_tag | (entry_tag[e] & {TILE_BITS{report[e]}});
      done_fault = done_fault | (entry_fault[e] & report[e]);
    end
  end

  always_ff @(posedge clk) begin
    lsu_done_tag <= done_tag;
    lsu_done_fault <= done_fault;
  end

  // Count acknowledged lines of the oldest tile
  logic [5:0] acked_lines;
  logic drained;
  logic [TILE_BITS-1:0] drained_tag;

  assign drained = entry_valid[head_pointer] & entry_committed[head_pointer] & (acked_lines == entry_lines[head_pointer]);
  assign drained_tag = entry_tag[head_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked_lines <= '0;
      lsu_drained_valid <= 1'b0;
    end else begin
      if (drained) begin
        acked_lines <= 6'(ack_valid);
      end else begin
        acked_lines <= acked_lines + 6'(ack_valid);
      end
      lsu_drained_valid <= drained;
    end
  end

  always_ff @(posedge clk) begin
    lsu_drained_tag <= drained_tag;
  end

  // Update the tile state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_fault <= '0;
      entry_reported <= '0;
      entry_committed <= '0;
      for (int e = 0; e < DESCRIPTORS; e++) begin
        entry_rows_left[e] <= '0;
        entry_lines[e] <= '0;
        entry_wait[e] <= '0;
      end
    end else begin
      for (int e = 0; e < DESCRIPTORS; e++) begin
        logic booked;
        logic written;
        logic [SLOTS-1:0] cleared;
        booked = book_valid & entry_valid[e] & (book_entry == POINTER_BITS'(e)) & (book_tag == entry_tag[e]);
        written = written_valid & entry_valid[e] & (written_entry == POINTER_BITS'(e)) & (written_tag == entry_tag[e]);
        cleared = wait_clear_valid ? (SLOTS'(1) << wait_clear_slot) : '0;
        if (desc_accept && (tail_base == POINTER_BITS'(e))) begin
          entry_valid[e] <= 1'b1;
          entry_fault[e] <= 1'b0;
          entry_reported[e] <= 1'b0;
          entry_committed[e] <= 1'b0;
          entry_rows_left[e] <= {1'b0, desc_rows} + 5'd1;
          entry_lines[e] <= '0;
          entry_wait[e] <= '0;
        end else begin
          if (flushing[e] || (drained && (head_pointer == POINTER_BITS'(e)))) begin
            entry_valid[e] <= 1'b0;
          end
          if ((booked && book_fault) || (wait_clear_valid && wait_clear_fault && entry_wait[e][wait_clear_slot])) begin
            entry_fault[e] <= 1'b1;
          end
          if (report[e]) begin
            entry_reported[e] <= 1'b1;
          end
          if (commit_take[e]) begin
            entry_committed[e] <= 1'b1;
          end
          if (written) begin
            entry_rows_left[e] <= entry_rows_left[e] - 5'd1;
          end
          if (booked) begin
            entry_lines[e] <= entry_lines[e] + 6'(book_lines);
          end
          // A new wait on a slot wins over a clear from an older request
          // for the same slot.
          entry_wait[e] <= (entry_wait[e] & ~cleared) | ((booked && book_wait) ? (SLOTS'(1) << book_slot) : '0);
        end
      end
    end
  end

  // Move the tile order pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count <= '0;
    end else begin
      head_pointer <= head_pointer + POINTER_BITS'(drained);
      tail_pointer <= tail_base + POINTER_BITS'(desc_accept);
      count <= count_base + COUNT_BITS'(desc_accept) - COUNT_BITS'(drained);
    end
  end

  assign live_count = count;

  // Keep the per-tag vectors for the forwarding check
  logic [TILES-1:0] desc_decode;
  logic [TILES-1:0] drained_decode;
  logic [TILES-1:0] commit_decode;
  logic [TILES-1:0] done_decode;

  assign desc_decode = desc_accept ? (TILES'(1) << desc_tag) : '0;
  assign drained_decode = drained ? (TILES'(1) << drained_tag) : '0;
  assign commit_decode = commit_accept ? (TILES'(1) << commit_request_tag) : '0;
  assign done_decode = (|ready) ? (TILES'(1) << done_tag) : '0;

  logic [TILES-1:0] live_next;
  logic [TILES-1:0] committed_next;
  logic [TILES-1:0] done_next;

  assign live_next = (tile_live & ~drained_decode & ~flushed_tags) | desc_decode;
  assign committed_next = (tile_committed & ~drained_decode) | commit_decode;
  assign done_next = (tile_done & ~drained_decode & ~flushed_tags) | done_decode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_live <= '0;
      tile_committed <= '0;
      tile_done <= '0;
    end else begin
      tile_live <= live_next;
      tile_committed <= committed_next;
      tile_done <= done_next;
    end
  end

  // Decide for every query tag whether a live uncommitted tile at or before
  // it is not done, from the vectors of the next edge. The forwarding check
  // then reads one registered bit and no longer compares 32 tags.
  logic [TILES-1:0] pending_next;
  logic [TILES-1:0] blocked_next;

  assign pending_next = live_next & ~committed_next & ~done_next;

  always_comb begin
    for (int q = 0; q < TILES; q++) begin
      blocked_next[q] = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        logic [TILE_BITS-1:0] distance;
        distance = TILE_BITS'(q) - TILE_BITS'(t);
        if (!distance[TILE_BITS-1]) begin
          blocked_next[q] = blocked_next[q] | pending_next[t];
        end
      end
    end
  end

  // Block the tags at or after a descriptor from the edge that samples it,
  // because a query sampled at that edge is checked before the tile reaches
  // the tag vectors. A flush that starts before the edge is left out of the
  // acceptance terms, since every query of the next cycle then gets retry.
  logic accept_without_flush;
  logic [TILES-1:0] live_without_flush;
  logic full_without_flush;
  logic arriving_accept;
  logic [TILES-1:0] arriving_blocked;

  assign accept_without_flush = desc_request & ~tile_live[desc_tag] & (count != COUNT_BITS'(DESCRIPTORS));
  assign live_without_flush = (tile_live & ~drained_decode) | (accept_without_flush ? (TILES'(1) << desc_tag) : '0);
  assign full_without_flush = ~drained & ((count == COUNT_BITS'(DESCRIPTORS)) | ((count == COUNT_BITS'(DESCRIPTORS - 1)) & accept_without_flush));
  assign arriving_accept = lsu_desc_valid & ~live_without_flush[lsu_desc_tag] & ~full_without_flush;

  always_comb begin
    for (int q = 0; q < TILES; q++) begin
      logic [TILE_BITS-1:0] distance;
      distance = TILE_BITS'(q) - lsu_desc_tag;
      arriving_blocked[q] = arriving_accept & ~distance[TILE_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_blocked <= '0;
    end else begin
      tile_blocked <= blocked_next | arriving_blocked;
    end
  end

  // Count protocol errors, which can come from three sources in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_protocol <= '0;
    end else begin
      ev_protocol <= 2'(desc_error) + 2'(commit_error) + 2'(row_error);
    end
  end

endmodule
