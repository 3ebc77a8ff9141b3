// Bank port scheduler
module tsb_bank_scheduler
  import tsb_pkg::*;
#(
  // A tile holds at most two lines per row
  localparam int TILE_LINE_BITS = 6,
  // The L2 may grant up to 63 credits
  localparam int L2_CREDIT_BITS = 6,
  // Committed lines waiting that put the drain ahead of the write
  localparam int BACKLOG_LINES = 32,
  // Committed lines waiting that put the drain ahead of a row after a gap
  localparam int LEAD_LINES = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [BANKS-1:0] sched_wr_banks,
  input  logic [BANKS-1:0] first_stage_banks,
  input  logic commit_lines_valid,
  input  logic [TILE_LINE_BITS-1:0] commit_lines,
  input  logic drain_enable,
  input  logic l2_credit,
  input  logic l2_ack,

  input  logic [BANK_BITS-1:0] drain_bank,
  input  logic [BANK_BITS-1:0] ack_bank,
  output logic drain_advance,
  output logic ack_advance,

  input  logic query_request,
  input  logic [BANK_BITS-1:0] query_bank,
  input  logic query_head_valid,
  input  logic query_overdue,
  output logic [BANKS-1:0] query_grant,
  output logic [BANKS-1:0] hold_wr_banks,
  output logic [BANKS-1:0] drain_wanted,
  output logic drain_backlog,
  output logic drain_lead,

  output logic [BANKS-1:0] drain_valid,
  output logic [BANKS-1:0] free_valid,
  output logic ack_valid,
  output logic [BANKS-1:0] bank_freed
);

  // Register the L2 pulses
  logic credit_pulse;
  logic ack_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      ack_pulse <= 1'b0;
    end else begin
      credit_pulse <= l2_credit;
      ack_pulse <= l2_ack;
    end
  end

  // Decide the drain and the query per bank. The write schedule arrives late
  // from the rotator, so it meets each bank's drain in the last gate. A query
  // yields to every bank of the first-stage row, which is registered and
  // holds the banks of the write schedule.
  logic [OQ_BITS:0] drainable_lines;
  logic [L2_CREDIT_BITS-1:0] credits;
  logic drain_ready;
  logic [BANKS-1:0] query_wanted;
  logic [BANKS-1:0] drain_grant;
  logic drain_go;

  // Take the last drain off both counts here, since the counters only
  // subtract it one cycle later. Both counts are compared with one and two
  // on the edge before, and the last drain only picks the result, so that
  // drain_wanted is ready early enough to hold a row in the rotator.
  logic drain_taken;
  logic lines_one;
  logic lines_two;
  logic credits_one;
  logic credits_two;
  logic lines_left;
  logic credits_left;

  assign lines_left = drain_taken ? lines_two : lines_one;
  assign credits_left = drain_taken ? credits_two : credits_one;
  assign drain_ready = lines_left && credits_left && drain_enable;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_wanted[b] = drain_ready && (drain_bank == BANK_BITS'(b));
      query_wanted[b] = query_request && (query_bank == BANK_BITS'(b));
    end
  end

  // An overdue query takes its bank's slot ahead of the drain and the write,
  // and a drain that lost its slot in the last cycle goes ahead of the write.
  // The row that would write such a bank holds in the rotator. The hold is
  // taken from registers, so an overdue query that turns into retry in its
  // cycle may still hold a row.
  logic drain_lost;
  logic [BANKS-1:0] overdue_banks;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      overdue_banks[b] = query_overdue && query_wanted[b];
      hold_wr_banks[b] = (query_head_valid && query_overdue && (query_bank == BANK_BITS'(b))) || (drain_lost && drain_enable && (drain_bank == BANK_BITS'(b)));
    end
  end

  assign drain_grant = drain_wanted & ~sched_wr_banks & ~overdue_banks;
  assign query_grant = query_overdue ? query_wanted : (query_wanted & ~drain_wanted & ~first_stage_banks);
  assign drain_go = drain_grant != '0;
  assign drain_advance = drain_go;

  // Count drainable lines and credits. The late drain decision only loads
  // drain_taken, and the counts subtract it on the next edge.
  logic [OQ_BITS:0] committed_lines;
  logic [OQ_BITS:0] lines_next;
  logic [L2_CREDIT_BITS-1:0] credits_next;

  assign committed_lines = commit_lines_valid ? (OQ_BITS+1)'(commit_lines) : '0;
  assign lines_next = drainable_lines + committed_lines - (OQ_BITS+1)'(drain_taken);
  assign credits_next = credits + L2_CREDIT_BITS'(credit_pulse) - L2_CREDIT_BITS'(drain_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_taken <= 1'b0;
      drain_lost <= 1'b0;
      drainable_lines <= '0;
      credits <= '0;
      lines_one <= 1'b0;
      lines_two <= 1'b0;
      credits_one <= 1'b0;
      credits_two <= 1'b0;
      drain_backlog <= 1'b0;
      drain_lead <= 1'b0;
    end else begin
      drain_taken <= drain_go;
      drain_lost <= drain_ready && !drain_go;
      drainable_lines <= lines_next;
      credits <= credits_next;
      lines_one <= lines_next != '0;
      lines_two <= lines_next > (OQ_BITS+1)'(1);
      credits_one <= credits_next != '0;
      credits_two <= credits_next > L2_CREDIT_BITS'(1);
      drain_backlog <= lines_next >= (OQ_BITS+1)'(BACKLOG_LINES);
      drain_lead <= lines_next >= (OQ_BITS+1)'(LEAD_LINES);
    end
  end

  // Load the drain head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= '0;
    end else begin
      drain_valid <= drain_grant;
    end
  end

  // Free the acknowledged entry
  assign ack_advance = ack_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
      ack_valid <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        free_valid[b] <= ack_pulse && (ack_bank == BANK_BITS'(b));
      end
      ack_valid <= ack_pulse;
    end
  end

  // Delay the freed report until the bank has freed the entry two cycles ago.
  // The bank registers free_valid one edge after this block and updates the
  // entry on the next, so the report leaves four edges after free_valid.
  logic [3:0] freed_valid_delay;
  logic [BANK_BITS-1:0] freed_bank_delay [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid_delay <= '0;
      bank_freed <= '0;
    end else begin
      freed_valid_delay <= {freed_valid_delay[2:0], ack_pulse};
      for (int b = 0; b < BANKS; b++) begin
        bank_freed[b] <= freed_valid_delay[3] && (freed_bank_delay[3] == BANK_BITS'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    freed_bank_delay[0] <= ack_bank;
    freed_bank_delay[1] <= freed_bank_delay[0];
    freed_bank_delay[2] <= freed_bank_delay[1];
    freed_bank_delay[3] <= freed_bank_delay[2];
  end

endmodule
