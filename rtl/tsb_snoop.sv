// Snoop unit
module tsb_snoop
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic l2_snoop_valid,
  input  logic [LINE_ADDR_BITS-1:0] l2_snoop_line,

  output logic [BANKS-1:0] snoop_valid,
  output logic [CAM_TAG_BITS-1:0] snoop_tag,
  input  logic [BANKS-1:0] snoop_hit,

  output logic l2_snoop_resp_valid,
  output logic l2_snoop_resp_hit
);

  // Register the snoop
  logic input_valid;
  logic [LINE_ADDR_BITS-1:0] input_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= l2_snoop_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_line <= l2_snoop_line;
  end

  // Send it to the bank of its line
  logic [BANK_BITS-1:0] snoop_bank;

  assign snoop_bank = input_line[2:0] + input_line[5:3];
  assign snoop_tag = input_line[LINE_ADDR_BITS-1:BANK_BITS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      snoop_valid[b] = input_valid && (snoop_bank == BANK_BITS'(b));
    end
  end

  // Follow it to the bank hit register
  logic [BANKS-1:0] compare_stage;
  logic [BANKS-1:0] hit_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_stage <= '0;
      hit_select <= '0;
      l2_snoop_resp_valid <= 1'b0;
      l2_snoop_resp_hit <= 1'b0;
    end else begin
      compare_stage <= snoop_valid;
      hit_select <= compare_stage;
      l2_snoop_resp_valid <= hit_select != '0;
      l2_snoop_resp_hit <= (hit_select & snoop_hit) != '0;
    end
  end

endmodule
