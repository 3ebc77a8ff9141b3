// Bank netlist with a withdrawn macro planted
module tsb_bank (clk, addr, read_data);
  input clk;
  input [5:0] addr;
  output [55:0] read_data;

  fakeram7_64x28 u_column0 (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(28'd0), .rd_out(read_data[27:0]));
  fakeram7_64x28 u_column1 (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(28'd0), .rd_out(read_data[55:28]));
  fakeram7_64x256 u_planted (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(256'd0), .rd_out());
endmodule
