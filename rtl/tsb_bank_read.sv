// Bank read register and parity check
module tsb_bank_read
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic access_valid,
  input  logic access_read,
  input  logic access_hit,
  input  logic access_multi,
  input  logic [LINE_WORDS-1:0] access_mask,
  input  logic [CAM_TAG_BITS-1:0] access_tag,
  input  logic parity_check,
  input  logic [STORE_BITS-1:0] sram_data,
  output logic rd_valid,
  output logic [LINE_BITS-1:0] rd_data,
  output logic [LINE_WORDS-1:0] rd_mask,
  output logic [CAM_TAG_BITS-1:0] rd_tag,
  output logic rd_hit,
  output logic rd_multi,
  output logic rd_poison
);

  localparam int WORD_BITS = LINE_BITS / LINE_WORDS;

  logic [LINE_WORDS-1:0] word_error;
  logic read_enable;
  logic read_clk;

  // Check even parity of every word as it leaves the macros
  for (genvar w = 0; w < LINE_WORDS; w++) begin : g_word
    assign word_error[w] = ^{sram_data[WORD_BITS*w +: WORD_BITS], sram_data[LINE_BITS + w]};
  end

  // Register the result flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      rd_hit <= 1'b0;
      rd_multi <= 1'b0;
      rd_poison <= 1'b0;
    end else begin
      rd_valid <= access_valid;
      rd_hit <= access_hit;
      rd_multi <= access_multi;
      rd_poison <= access_read & parity_check & (|word_error);
    end
  end

  // Load the line only after a macro read
  assign read_enable = access_read | ~reset_n;

  tsb_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= sram_data[LINE_BITS-1:0];
    rd_mask <= access_mask;
    rd_tag <= access_tag;
  end

endmodule
