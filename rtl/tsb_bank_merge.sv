// Merge register and write parity
module tsb_bank_merge
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic write_valid,
  input  logic write_alloc,
  input  logic [LINE_WORDS-1:0] write_mask,
  input  logic [LINE_BITS-1:0] write_data,
  input  logic parity_inject,
  output logic [STORE_BITS-1:0] store_data
);

  localparam int WORD_BITS = LINE_BITS / LINE_WORDS;

  logic merge_enable;
  logic merge_clk;
  logic [LINE_BITS-1:0] merge_line;
  logic [LINE_BITS-1:0] line_next;
  logic [PARITY_BITS-1:0] parity;

  // Lay the new words over the youngest line, or over zeros for a new entry
  for (genvar w = 0; w < LINE_WORDS; w++) begin : g_word
    logic [WORD_BITS-1:0] kept;
    assign kept = write_alloc ? '0 : merge_line[WORD_BITS*w +: WORD_BITS];
    assign line_next[WORD_BITS*w +: WORD_BITS] = write_mask[w] ? write_data[WORD_BITS*w +: WORD_BITS] : kept;
    assign parity[w] = ^{line_next[WORD_BITS*w +: WORD_BITS], parity_inject};
  end

  assign store_data = {parity, line_next};

  // Hold the youngest line
  assign merge_enable = write_valid | ~reset_n;

  tsb_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_enable),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_line <= line_next;
  end

endmodule
