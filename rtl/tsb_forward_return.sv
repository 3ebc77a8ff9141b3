// Forwarding query and return
module tsb_forward_return
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic lsu_query_valid,
  output logic lsu_query_ready,
  input  logic [LINE_ADDR_BITS-1:0] lsu_query_line,
  input  logic lsu_query_older,
  input  logic [TILE_BITS-1:0] lsu_query_tag,

  input  logic [TILES-1:0] tile_blocked,
  input  logic flush_busy,

  output logic query_request,
  output logic [BANK_BITS-1:0] query_bank,
  output logic query_head_valid,
  output logic query_overdue,
  input  logic [BANKS-1:0] query_grant,

  output logic [BANKS-1:0] fwd_valid,
  output logic [CAM_TAG_BITS-1:0] fwd_tag,
  output logic fwd_older,
  output logic [TILE_BITS-1:0] fwd_tile,

  input  logic [BANKS-1:0][LINE_BITS-1:0] rd_data,
  input  logic [BANKS-1:0][LINE_WORDS-1:0] rd_mask,
  input  logic [BANKS-1:0] rd_hit,
  input  logic [BANKS-1:0] rd_multi,
  input  logic [BANKS-1:0] rd_poison,

  output logic lsu_fwd_valid,
  output logic [1:0] lsu_fwd_status,
  output logic [LINE_BITS-1:0] lsu_fwd_data,
  output logic [LINE_WORDS-1:0] lsu_fwd_mask,
  output logic lsu_fwd_multi,
  output logic lsu_fwd_poison,

  output logic retry_event
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = 2;

  // Query queue
  logic [CAM_TAG_BITS-1:0] queue_tag [QUEUE_DEPTH];
  logic [BANK_BITS-1:0] queue_bank [QUEUE_DEPTH];
  logic queue_older [QUEUE_DEPTH];
  logic [TILE_BITS-1:0] queue_tile [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS:0] queue_count;
  logic push;
  logic pop;

  assign push = lsu_query_valid && lsu_query_ready;

  // Find the bank of the query line
  logic [BANK_BITS-1:0] arriving_bank;

  assign arriving_bank = lsu_query_line[2:0] + lsu_query_line[5:3];

  // Write the free slot whenever ready is high, so that the late valid input
  // moves only the pointer and not the enables of the whole entry.
  always_ff @(posedge clk) begin
    if (lsu_query_ready) begin
      queue_tag[write_pointer] <= lsu_query_line[LINE_ADDR_BITS-1:BANK_BITS];
      queue_bank[write_pointer] <= arriving_bank;
      queue_older[write_pointer] <= lsu_query_older;
      queue_tile[write_pointer] <= lsu_query_tag;
    end
  end

  // Keep ready low whenever one more query could overflow the queue. The pop
  // of this cycle is left out to keep the late issue decision off this path.
  logic [QUEUE_BITS:0] count_with_push;

  assign count_with_push = queue_count + (QUEUE_BITS+1)'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      lsu_query_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + QUEUE_BITS'(push);
      read_pointer <= read_pointer + QUEUE_BITS'(pop);
      queue_count <= count_with_push - (QUEUE_BITS+1)'(pop);
      lsu_query_ready <= count_with_push < (QUEUE_BITS+1)'(QUEUE_DEPTH);
    end
  end

  // Keep a copy of the head slot in registers of its own, so that the broadcast to the
  // banks starts at a register. Both candidates for the next head are read from the
  // registered pointers, and the late pop only chooses between them.
  logic head_valid;
  logic [CAM_TAG_BITS-1:0] head_tag;
  logic [BANK_BITS-1:0] head_bank;
  logic head_older;
  logic [TILE_BITS-1:0] head_tile;
  logic [QUEUE_BITS-1:0] next_pointer;
  logic stay_written;
  logic next_written;

  assign head_valid = queue_count != '0;
  assign next_pointer = read_pointer + 1'b1;
  assign stay_written = lsu_query_ready && (write_pointer == read_pointer);
  assign next_written = lsu_query_ready && (write_pointer == next_pointer);

  always_ff @(posedge clk) begin
    if (pop) begin
      if (next_written) begin
        head_tag <= lsu_query_line[LINE_ADDR_BITS-1:BANK_BITS];
        head_bank <= arriving_bank;
        head_older <= lsu_query_older;
        head_tile <= lsu_query_tag;
      end else begin
        head_tag <= queue_tag[next_pointer];
        head_bank <= queue_bank[next_pointer];
        head_older <= queue_older[next_pointer];
        head_tile <= queue_tile[next_pointer];
      end
    end else begin
      if (stay_written) begin
        head_tag <= lsu_query_line[LINE_ADDR_BITS-1:BANK_BITS];
        head_bank <= arriving_bank;
        head_older <= lsu_query_older;
        head_tile <= lsu_query_tag;
      end
    end
  end

  assign query_bank = head_bank;
  assign query_head_valid = head_valid;

  // Check that every uncommitted tile at or before the query tag is done
  logic older_pending;
  logic retry;

  assign older_pending = tile_blocked[head_tile];
  assign retry = flush_busy || (head_older && older_pending);

  // Issue a lookup on a free read slot, or answer retry without one
  assign query_request = head_valid && !retry;
  assign pop = (head_valid && retry) || (query_grant != '0);
  assign fwd_valid = query_grant;

  // Count the cycles in which the head query wanted its bank's read slot and
  // did not get it. After 15 the query is overdue and takes the slot ahead of
  // the write and the drain. The next query starts again from zero.
  localparam int REFUSAL_LIMIT = 15;

  logic [3:0] refusals;
  logic refused;

  assign refused = query_request && (query_grant == '0);
  assign query_overdue = refusals == 4'(REFUSAL_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusals <= '0;
    end else if (pop) begin
      refusals <= '0;
    end else if (refused && !query_overdue) begin
      refusals <= refusals + 4'd1;
    end
  end

  assign fwd_tag = head_tag;
  assign fwd_older = head_older;
  assign fwd_tile = head_tile;

  // Follow each response to the bank read register
  logic [2:0] stage_valid;
  logic [2:0] stage_retry;
  logic [BANK_BITS-1:0] stage_bank [3];
  logic [BANKS-1:0] read_select;
  logic [BANKS-1:0] bank_select;
  logic read_retry;
  logic read_valid;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = stage_valid[2] && !stage_retry[2] && (stage_bank[2] == BANK_BITS'(b));
    end
  end

  // Keep the select in one copy for each 64-bit slice of the line and one for the rest,
  // because a single copy would drive about 530 gates along the spine
  localparam int SLICES = 8;
  localparam int SLICE_BITS = LINE_BITS / SLICES;

  logic [BANKS-1:0] slice_select [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      read_select <= '0;
      read_valid <= 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        slice_select[s] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], pop};
      read_select <= bank_select;
      read_valid <= stage_valid[2];
      for (int s = 0; s < SLICES; s++) begin
        slice_select[s] <= bank_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_retry <= {stage_retry[1:0], retry};
    stage_bank[0] <= query_bank;
    stage_bank[1] <= stage_bank[0];
    stage_bank[2] <= stage_bank[1];
    read_retry <= stage_retry[2];
  end

  assign retry_event = stage_valid[0] && stage_retry[0];

  // Select the answering bank with a flat AND-OR mux
  logic [LINE_BITS-1:0] data_mux;
  logic [LINE_WORDS-1:0] mask_mux;
  logic hit_mux;
  logic multi_mux;
  logic poison_mux;

  always_comb begin
    data_mux = '0;
    mask_mux = '0;
    hit_mux = 1'b0;
    multi_mux = 1'b0;
    poison_mux = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LINE_BITS; i++) begin
        data_mux[i] = data_mux[i] | (slice_select[i / SLICE_BITS][b] & rd_data[b][i]);
      end
      mask_mux = mask_mux | ({LINE_WORDS{read_select[b]}} & rd_mask[b]);
      hit_mux = hit_mux | (read_select[b] & rd_hit[b]);
      multi_mux = multi_mux | (read_select[b] & rd_multi[b]);
      poison_mux = poison_mux | (read_select[b] & rd_poison[b]);
    end
  end

  // Load the LSU output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_fwd_valid <= 1'b0;
      lsu_fwd_status <= FWD_MISS;
      lsu_fwd_multi <= 1'b0;
      lsu_fwd_poison <= 1'b0;
    end else begin
      lsu_fwd_valid <= read_valid;
      if (read_valid && read_retry) begin
        lsu_fwd_status <= FWD_RETRY;
      end else if (hit_mux) begin
        lsu_fwd_status <= FWD_HIT;
      end else begin
        lsu_fwd_status <= FWD_MISS;
      end
      lsu_fwd_multi <= hit_mux && multi_mux;
      lsu_fwd_poison <= hit_mux && poison_mux;
    end
  end

  // Gate the wide output register
  logic output_enable;
  logic output_clk;

  assign output_enable = (read_select != '0) || !rst_n;

  tsb_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    lsu_fwd_data <= data_mux;
    lsu_fwd_mask <= mask_mux;
  end

endmodule
