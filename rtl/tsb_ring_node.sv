// Register ring node
module tsb_ring_node #(
  localparam int NODE_BITS = 6,
  localparam int ADDR_BITS = 4,
  localparam int DATA_BITS = 32,
  localparam int WRITE_BITS = 3
) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic core_rst_n,

  input  logic ring_in_valid,
  input  logic ring_in_write,
  input  logic ring_in_resp,
  input  logic ring_in_error,
  input  logic [NODE_BITS-1:0] ring_in_id,
  input  logic [ADDR_BITS-1:0] ring_in_addr,
  input  logic [DATA_BITS-1:0] ring_in_data,
  input  logic [NODE_BITS-1:0] ring_in_node,

  output logic ring_out_valid,
  output logic ring_out_write,
  output logic ring_out_resp,
  output logic ring_out_error,
  output logic [NODE_BITS-1:0] ring_out_id,
  output logic [ADDR_BITS-1:0] ring_out_addr,
  output logic [DATA_BITS-1:0] ring_out_data,

  output logic request,
  output logic request_write,
  output logic [ADDR_BITS-1:0] request_addr,
  output logic [WRITE_BITS-1:0] request_data,
  input  logic acknowledge,
  input  logic [DATA_BITS-1:0] response_data,
  input  logic response_error
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    BUSY
  } node_state_t;

  node_state_t state;

  // Bring the acknowledge and the core reset into the ring domain
  logic acknowledge_synced;
  logic core_running;

  tsb_sync2 u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  tsb_sync2 u_core_reset_sync (
    .clk(ring_clk),
    .d(core_rst_n),
    .q(core_running)
  );

  // Decode the incoming packet
  logic addressed;
  logic capture;

  assign addressed = ring_in_valid && !ring_in_resp && (ring_in_id == ring_in_node);
  assign capture = addressed && (state == IDLE);

  // Answer with an error while the core domain is in reset
  logic respond_error;
  logic respond_done;
  logic respond;

  assign respond_error = (state != IDLE) && !core_running;
  assign respond_done = (state == BUSY) && core_running && acknowledge_synced;
  assign respond = respond_error || respond_done;

  // Hold the request steady while the core domain reads it. Only the
  // configuration bits of the write data are kept, since a counter clears on
  // any value.
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      request_write <= ring_in_write;
      request_addr <= ring_in_addr;
      request_data <= ring_in_data[WRITE_BITS-1:0];
    end
  end

  // Start a request only once the last acknowledge has been seen low
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (respond_error) begin
            state <= IDLE;
          end else if (!acknowledge_synced) begin
            state <= BUSY;
            request <= 1'b1;
          end
        end
        default: begin
          if (respond) begin
            state <= IDLE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

  // Send the response in place of the request, or pass the packet on
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= respond || (ring_in_valid && !capture);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (respond) begin
      ring_out_write <= request_write;
      ring_out_resp <= 1'b1;
      ring_out_error <= respond_error || response_error;
      ring_out_id <= ring_in_node;
      ring_out_addr <= request_addr;
      ring_out_data <= respond_error ? '0 : response_data;
    end else begin
      ring_out_write <= ring_in_write;
      ring_out_resp <= ring_in_resp;
      ring_out_error <= ring_in_error;
      ring_out_id <= ring_in_id;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
