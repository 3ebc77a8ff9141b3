// Youngest older entry select
module tsb_bank_select
  import tsb_pkg::*;
(
  input  logic [ENTRIES-1:0] candidate,
  input  logic [ENTRIES-1:0] below_tail,
  input  logic [ENTRIES-1:0][LINE_WORDS-1:0] entry_mask,
  output logic hit,
  output logic multi,
  output logic [ENTRY_BITS-1:0] index,
  output logic [LINE_WORDS-1:0] mask
);

  logic [ENTRIES-1:0] below;
  logic any_below;
  logic [ENTRIES-1:0] first_below;
  logic [ENTRIES-1:0] first_any;
  logic [ENTRIES-1:0] chosen;
  logic [ENTRIES/4-1:0] any_in_group;
  logic [ENTRIES/4-1:0] multi_in_group;
  logic [ENTRIES/16-1:0] any_in_block;
  logic [ENTRIES/16-1:0] multi_in_block;

  // Keep only the highest set bit, looking across groups of 4 and 16
  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES/4-1:0] group_any;
    logic [ENTRIES/16-1:0] block_any;
    logic [ENTRIES-1:0] result;
    for (int g = 0; g < ENTRIES / 4; g++) begin
      group_any[g] = |bits[4*g +: 4];
    end
    for (int b = 0; b < ENTRIES / 16; b++) begin
      block_any[b] = |group_any[4*b +: 4];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      result[e] = bits[e]
                & ~|(bits[4*(e/4) +: 4] >> (e % 4 + 1))
                & ~|(group_any[4*(e/16) +: 4] >> (e / 4 % 4 + 1))
                & ~|(block_any >> (e / 16 + 1));
    end
    return result;
  endfunction

  // Find two or more set bits among four
  function automatic logic two_or_more(input logic [3:0] bits);
    return (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3]);
  endfunction

  // Prefer candidates below the tail, which are younger than those above
  assign below = candidate & below_tail;
  assign any_below = |below;
  assign first_below = highest(below);
  assign first_any = highest(candidate);
  assign chosen = any_below ? first_below : first_any;

  // Report any candidate and a second one, in the same groups as the select
  for (genvar g = 0; g < ENTRIES / 4; g++) begin : g_group
    assign any_in_group[g] = |candidate[4*g +: 4];
    assign multi_in_group[g] = two_or_more(candidate[4*g +: 4]);
  end

  for (genvar b = 0; b < ENTRIES / 16; b++) begin : g_block
    assign any_in_block[b] = |any_in_group[4*b +: 4];
    assign multi_in_block[b] = (|multi_in_group[4*b +: 4]) | two_or_more(any_in_group[4*b +: 4]);
  end

  assign hit = |any_in_block;
  assign multi = (|multi_in_block) | two_or_more(4'(any_in_block));

  // Encode the chosen entry
  for (genvar k = 0; k < ENTRY_BITS; k++) begin : g_index
    logic [ENTRIES-1:0] column;
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign column[e] = ((e >> k) % 2 == 1) ? chosen[e] : 1'b0;
    end
    assign index[k] = |column;
  end

  // Select its word enables
  for (genvar w = 0; w < LINE_WORDS; w++) begin : g_mask
    logic [ENTRIES-1:0] column;
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign column[e] = chosen[e] & entry_mask[e][w];
    end
    assign mask[w] = |column;
  end

endmodule
