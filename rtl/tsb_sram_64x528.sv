// Line store of nineteen 64x28 macros
module tsb_sram_64x528 (
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [5:0] address,
  input  logic [527:0] write_data,
  output logic [527:0] read_data
);

  logic [531:0] write_word;
  logic [531:0] read_word;
  logic [3:0] read_spare_unused;

  // Tie the four spare bits of the last macro low
  assign write_word = {4'b0000, write_data};
  assign read_data = read_word[527:0];
  assign read_spare_unused = read_word[531:528];

  // Give macro m bits 28m to 28m+27
  fakeram7_64x28 u_macro0 (
    .rd_out(read_word[27:0]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[27:0]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro1 (
    .rd_out(read_word[55:28]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[55:28]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro2 (
    .rd_out(read_word[83:56]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[83:56]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro3 (
    .rd_out(read_word[111:84]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[111:84]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro4 (
    .rd_out(read_word[139:112]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[139:112]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro5 (
    .rd_out(read_word[167:140]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[167:140]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro6 (
    .rd_out(read_word[195:168]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[195:168]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro7 (
    .rd_out(read_word[223:196]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[223:196]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro8 (
    .rd_out(read_word[251:224]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[251:224]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro9 (
    .rd_out(read_word[279:252]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[279:252]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro10 (
    .rd_out(read_word[307:280]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[307:280]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro11 (
    .rd_out(read_word[335:308]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[335:308]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro12 (
    .rd_out(read_word[363:336]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[363:336]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro13 (
    .rd_out(read_word[391:364]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[391:364]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro14 (
    .rd_out(read_word[419:392]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[419:392]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro15 (
    .rd_out(read_word[447:420]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[447:420]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro16 (
    .rd_out(read_word[475:448]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[475:448]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro17 (
    .rd_out(read_word[503:476]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[503:476]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram7_64x28 u_macro18 (
    .rd_out(read_word[531:504]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_word[531:504]),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
