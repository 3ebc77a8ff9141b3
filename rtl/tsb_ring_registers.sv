// Ring registers
module tsb_ring_registers
  import tsb_pkg::*;
#(
  localparam int ADDR_BITS = 4,
  localparam int DATA_BITS = 32,
  localparam int COUNTER_BITS = 16,
  localparam int WRITE_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,

  input  logic request,
  input  logic request_write,
  input  logic [ADDR_BITS-1:0] request_addr,
  input  logic [WRITE_BITS-1:0] request_data,
  output logic acknowledge,
  output logic [DATA_BITS-1:0] response_data,
  output logic response_error,

  input  logic [BANKS-1:0] bank_parity_error,
  input  logic ev_fault,
  input  logic [1:0] ev_protocol,
  input  logic ev_flush,
  input  logic ev_retry,

  input  logic [OQ_BITS:0] buffered_lines,
  input  logic flush_busy,
  input  logic [TILE_BITS-1:0] live_count,

  output logic cfg_parity_check,
  output logic cfg_drain_enable,
  output logic cfg_parity_inject
);

  localparam logic [DATA_BITS-1:0] ID_VALUE = 32'h5453_4201;

  localparam logic [ADDR_BITS-1:0] REG_ID = 4'd0;
  localparam logic [ADDR_BITS-1:0] REG_CTRL = 4'd1;
  localparam logic [ADDR_BITS-1:0] REG_STATUS = 4'd2;
  localparam logic [ADDR_BITS-1:0] REG_ERR_PARITY = 4'd3;
  localparam logic [ADDR_BITS-1:0] REG_ERR_FAULT = 4'd4;
  localparam logic [ADDR_BITS-1:0] REG_ERR_PROTOCOL = 4'd5;
  localparam logic [ADDR_BITS-1:0] REG_FLUSHES = 4'd6;
  localparam logic [ADDR_BITS-1:0] REG_RETRIES = 4'd7;

  // Bring the request into the core domain
  logic request_synced;
  logic access;
  logic write_access;

  tsb_sync2 u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  assign access = request_synced && !acknowledge;
  assign write_access = access && request_write;

  // Register the parity error pulses from the banks
  logic [BANKS-1:0] parity_pulses;
  logic [3:0] parity_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_pulses <= '0;
    end else begin
      parity_pulses <= bank_parity_error;
    end
  end

  always_comb begin
    parity_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      parity_count = parity_count + 4'(parity_pulses[b]);
    end
  end

  // Update the counters, which saturate and clear on any write
  logic [COUNTER_BITS-1:0] err_parity;
  logic [COUNTER_BITS-1:0] err_fault;
  logic [COUNTER_BITS-1:0] err_protocol;
  logic [COUNTER_BITS-1:0] flushes;
  logic [COUNTER_BITS-1:0] retries;

  function automatic logic [COUNTER_BITS-1:0] count_up(
    input logic [COUNTER_BITS-1:0] value,
    input logic [3:0] increment
  );
    logic [COUNTER_BITS:0] sum;
    sum = {1'b0, value} + (COUNTER_BITS+1)'(increment);
    count_up = sum[COUNTER_BITS] ? '1 : sum[COUNTER_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_parity <= '0;
      err_fault <= '0;
      err_protocol <= '0;
      flushes <= '0;
      retries <= '0;
    end else begin
      err_parity <= (write_access && request_addr == REG_ERR_PARITY) ? '0 : count_up(err_parity, parity_count);
      err_fault <= (write_access && request_addr == REG_ERR_FAULT) ? '0 : count_up(err_fault, 4'(ev_fault));
      err_protocol <= (write_access && request_addr == REG_ERR_PROTOCOL) ? '0 : count_up(err_protocol, 4'(ev_protocol));
      flushes <= (write_access && request_addr == REG_FLUSHES) ? '0 : count_up(flushes, 4'(ev_flush));
      retries <= (write_access && request_addr == REG_RETRIES) ? '0 : count_up(retries, 4'(ev_retry));
    end
  end

  // Write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_parity_check <= 1'b1;
      cfg_drain_enable <= 1'b1;
      cfg_parity_inject <= 1'b0;
    end else if (write_access && request_addr == REG_CTRL) begin
      cfg_parity_check <= request_data[0];
      cfg_drain_enable <= request_data[1];
      cfg_parity_inject <= request_data[2];
    end
  end

  // Assemble the status word
  logic [DATA_BITS-1:0] status;
  logic any_live;
  logic [TILE_BITS-2:0] live_minus_one;

  assign any_live = live_count != '0;
  assign live_minus_one = any_live ? 4'(live_count - 1'b1) : '0;
  assign status = {10'd0, any_live, live_minus_one, flush_busy, 6'd0, 10'(buffered_lines)};

  // Read the addressed register
  logic [DATA_BITS-1:0] read_value;

  always_comb begin
    case (request_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {29'd0, cfg_parity_inject, cfg_drain_enable, cfg_parity_check};
      REG_STATUS: read_value = status;
      REG_ERR_PARITY: read_value = {16'd0, err_parity};
      REG_ERR_FAULT: read_value = {16'd0, err_fault};
      REG_ERR_PROTOCOL: read_value = {16'd0, err_protocol};
      REG_FLUSHES: read_value = {16'd0, flushes};
      REG_RETRIES: read_value = {16'd0, retries};
      default: read_value = '0;
    endcase
  end

  // Answer the request and hold the answer until it is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // Keep the answer words out of the core reset, and load them only on an
  // access outside it. The ring node can still see the acknowledge of an
  // access high for two ring cycles after a core reset clears it, and it
  // then reads these words.
  always_ff @(posedge clk) begin
    if (rst_n && access) begin
      response_data <= read_value;
      response_error <= request_addr[ADDR_BITS-1];
    end
  end

endmodule
