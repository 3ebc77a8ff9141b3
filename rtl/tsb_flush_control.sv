// Flush sequence
module tsb_flush_control
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic lsu_flush_valid,
  input  logic [TILE_BITS-1:0] lsu_flush_tag,
  output logic lsu_flush_ack,

  input  logic flush_tag_live,
  input  logic [BANKS-1:0] bank_flush_done,
  input  logic [BANKS-1:0][ENTRY_BITS:0] bank_flush_count,

  output logic flush_busy,
  output logic flush_rows,
  output logic flush_start,
  output logic [TILE_BITS-1:0] flush_tag,
  output logic flush_valid,
  output logic [TILE_BITS-1:0] flush_tile,
  output logic copies_clear,
  output logic flush_oq_valid,
  output logic [OQ_BITS:0] flush_oq_count,
  output logic ev_flush
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    START,
    BANKS_WAIT
  } state_t;

  state_t state;

  // Register the banks' reports at the top before adding them, because they come from
  // the far ends of the spine
  logic [BANKS-1:0] flush_done;
  logic [BANKS-1:0][ENTRY_BITS:0] flush_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= '0;
    end else begin
      flush_done <= bank_flush_done;
    end
  end

  always_ff @(posedge clk) begin
    flush_count <= bank_flush_count;
  end

  // Add up the entries that the banks removed
  logic [OQ_BITS:0] arriving_count;
  logic [OQ_BITS:0] removed_count;
  logic [BANKS-1:0] banks_seen;
  logic banks_complete;

  always_comb begin
    arriving_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (flush_done[b]) begin
        arriving_count = arriving_count + (OQ_BITS+1)'(flush_count[b]);
      end
    end
  end

  assign banks_complete = (state == BANKS_WAIT) & ((banks_seen | flush_done) == '1);

  // Step through the flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flush_busy <= 1'b0;
      flush_valid <= 1'b0;
      lsu_flush_ack <= 1'b0;
      flush_oq_valid <= 1'b0;
      ev_flush <= 1'b0;
      banks_seen <= '0;
      removed_count <= '0;
    end else begin
      flush_valid <= 1'b0;
      lsu_flush_ack <= 1'b0;
      flush_oq_valid <= 1'b0;
      ev_flush <= 1'b0;
      case (state)
        IDLE: begin
          if (lsu_flush_valid) begin
            state <= CHECK;
            flush_busy <= 1'b1;
          end
        end
        CHECK: begin
          // Acknowledge at once a flush that names no live uncommitted tile.
          // The age tests of the units would otherwise take the tiles after it.
          ev_flush <= 1'b1;
          if (flush_tag_live) begin
            state <= START;
          end else begin
            state <= IDLE;
            flush_busy <= 1'b0;
            lsu_flush_ack <= 1'b1;
          end
        end
        START: begin
          // The rotator holds its first-stage row from the check on, so the
          // last row write has reached its bank before this broadcast.
          state <= BANKS_WAIT;
          flush_valid <= 1'b1;
          banks_seen <= '0;
          removed_count <= '0;
        end
        BANKS_WAIT: begin
          banks_seen <= banks_seen | flush_done;
          removed_count <= removed_count + arriving_count;
          if (banks_complete) begin
            state <= IDLE;
            flush_busy <= 1'b0;
            lsu_flush_ack <= 1'b1;
            flush_oq_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      flush_tag <= lsu_flush_tag;
    end
    flush_oq_count <= removed_count + arriving_count;
  end

  // The input queue drops its rows of the flushed tiles in the check cycle,
  // before it writes the row sampled at the edge after the flush, which
  // belongs to a surviving or a new tile.
  assign flush_rows = (state == CHECK) & flush_tag_live;
  assign flush_start = state == START;
  assign flush_tile = flush_tag;
  assign copies_clear = flush_valid;

endmodule
