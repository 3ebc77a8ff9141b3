// Scan shift testbench
`timescale 1ps / 1ps

module scan_shift_tb;

  // Chain ports, lengths and the level under test
  `include "scan_chains.svh"

  localparam int PERIOD = 10000;

  logic clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;
  bit pattern [PORTS][];
  int failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  `DUT dut (
    .clk(clk),
`ifdef RING_CLOCK
    .ring_clk(clk),
    .ring_rst_n(1'b1),
`endif
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected bit at scan_out after edge t, for a chain of the given length
  function automatic logic expected_bit(int chain, int length, int t);
    return pattern[chain][t - length + 1] ^ length[0];
  endfunction

  initial begin
    automatic int longest = 0;
    int cycles;
    logic observed [PORTS][];

    foreach (LENGTH[chain]) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
    cycles = longest + 64;
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", PORTS, longest, cycles);

    // Draw a pattern for every chain
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        pattern[chain][t] = $urandom_range(0, 1);
      end
    end

    // Shift, driving on the falling edge and sampling before the next rising one
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      foreach (pattern[chain]) begin
        scan_in[chain] = pattern[chain][t];
      end
      @(posedge clk);
      #(PERIOD / 4);
      foreach (pattern[chain]) begin
        observed[chain][t] = scan_out[chain];
      end
      if (t % 1000 == 999) begin
        $display("scan shift: %0d cycles shifted", t + 1);
      end
    end

    // Check each chain against its listed length, and find the length it has on a mismatch
    foreach (LENGTH[chain]) begin
      automatic int length = LENGTH[chain];
      automatic int wrong = 0;
      automatic int measured = -1;
      for (int t = length - 1; t < cycles; t++) begin
        if (observed[chain][t] !== expected_bit(chain, length, t)) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("scan shift: chain %0d passed, %0d flops", chain + FIRST, length);
        continue;
      end
      for (int candidate = 1; candidate <= longest + 32 && measured < 0; candidate++) begin
        automatic bit match = 1'b1;
        for (int t = cycles - 32; t < cycles; t++) begin
          match &= (observed[chain][t] === expected_bit(chain, candidate, t));
        end
        if (match) begin
          measured = candidate;
        end
      end
      failures++;
      if (measured > 0) begin
        $error("scan shift: chain %0d miscounted, %0d flops listed, %0d shifted", chain + FIRST, length, measured);
      end else begin
        $error("scan shift: chain %0d broken, %0d of %0d bits wrong", chain + FIRST, wrong, cycles - length + 1);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
