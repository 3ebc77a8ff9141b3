// Row input queue
module tsb_row_input
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic mx_row_valid,
  input  logic [TILE_BITS-1:0] mx_row_tag,
  input  logic [3:0] mx_row_index,
  input  logic [LINE_BITS-1:0] mx_row_data,
  input  logic mx_ready,
  output logic mx_credit,

  output logic head_valid,
  output logic [TILE_BITS-1:0] head_tag,
  output logic [3:0] head_index,
  output logic [LINE_BITS-1:0] head_data,
  input  logic head_pop,
  input  logic [1:0] rows_released,

  input  logic flush_rows,
  input  logic [TILE_BITS-1:0] flush_tag
);

  localparam int DEPTH = MX_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [LINE_BITS-1:0] entry_data [DEPTH];
  logic [TILE_BITS-1:0] entry_tag [DEPTH];
  logic [3:0] entry_index [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] count;

  function automatic logic [POINTER_BITS-1:0] advance(
    input logic [POINTER_BITS-1:0] pointer,
    input logic [COUNT_BITS-1:0] amount
  );
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS+1)'(amount);
    if (sum >= (POINTER_BITS+1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS+1)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // Find the rows of flushed tiles
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] flushed;
  logic [COUNT_BITS-1:0] entry_distance [DEPTH];
  logic [COUNT_BITS-1:0] flushed_count;
  logic [COUNT_BITS-1:0] kept_count;

  always_comb begin
    flushed_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [COUNT_BITS-1:0] distance;
      logic [TILE_BITS-1:0] age;
      if (POINTER_BITS'(i) >= read_pointer) begin
        distance = COUNT_BITS'(i) - COUNT_BITS'(read_pointer);
      end else begin
        distance = COUNT_BITS'(i + DEPTH) - COUNT_BITS'(read_pointer);
      end
      entry_distance[i] = distance;
      occupied[i] = distance < count;
      age = entry_tag[i] - flush_tag;
      flushed[i] = flush_rows & occupied[i] & ~age[TILE_BITS-1];
      flushed_count = flushed_count + COUNT_BITS'(flushed[i]);
    end
  end

  // Rows arrive in program order, so the flushed rows are the youngest ones
  // and the kept rows stay where they are.
  assign kept_count = count - flushed_count;

  // Write the incoming row
  logic write;
  logic [POINTER_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] base_count;

  assign base_count = flush_rows ? kept_count : count;
  assign write = mx_row_valid & (base_count < COUNT_BITS'(DEPTH));
  assign write_index = flush_rows ? advance(read_pointer, kept_count) : write_pointer;

  // Find the entry of the incoming row without counting the flushed rows,
  // because the entry clock gates close early in the cycle. The flushed rows
  // are the youngest, so the row goes to the first of them.
  logic [DEPTH-1:0] first_flushed;
  logic [DEPTH-1:0] write_slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_flushed[i] = flushed[i] & ((POINTER_BITS'(i) == read_pointer) | ~flushed[(i + DEPTH - 1) % DEPTH]);
      if (flushed != '0) begin
        write_slot[i] = first_flushed[i];
      end else begin
        write_slot[i] = (write_pointer == POINTER_BITS'(i)) & (count < COUNT_BITS'(DEPTH));
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    tsb_clock_gate u_entry_gate (
      .clk(clk),
      .enable((mx_row_valid & write_slot[i]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [LINE_BITS-1:0] data;
    logic [TILE_BITS-1:0] tag;
    logic [3:0] index;

    always_ff @(posedge entry_clk) begin
      data <= mx_row_data;
      tag <= mx_row_tag;
      index <= mx_row_index;
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
    assign entry_index[i] = index;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= advance(read_pointer, COUNT_BITS'(head_pop));
      write_pointer <= advance(write_index, COUNT_BITS'(write));
      count <= base_count - COUNT_BITS'(head_pop) + COUNT_BITS'(write);
    end
  end

  // Present the head. Its tag and index have registers of their own, so
  // the descriptor lookup does not start behind the read multiplexer.
  logic [POINTER_BITS-1:0] following_pointer;
  logic [POINTER_BITS-1:0] next_read_pointer;

  assign following_pointer = advance(read_pointer, COUNT_BITS'(1));
  assign next_read_pointer = head_pop ? following_pointer : read_pointer;

  // Select the entries by comparing the pointers with each index. The
  // pointers never pass DEPTH-1, but an indexed read of a 6-entry array with
  // a 3-bit pointer would give X there in simulation and any value in the
  // netlist, so a pointer past the end selects zero here.
  logic [TILE_BITS-1:0] following_tag;
  logic [3:0] following_index;

  always_comb begin
    following_tag = '0;
    following_index = '0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (following_pointer == POINTER_BITS'(i)) begin
        following_tag = entry_tag[i];
        following_index = entry_index[i];
      end
      if (read_pointer == POINTER_BITS'(i)) begin
        head_data = entry_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && (write_index == next_read_pointer)) begin
      head_tag <= mx_row_tag;
      head_index <= mx_row_index;
    end else if (head_pop) begin
      head_tag <= following_tag;
      head_index <= following_index;
    end
  end

  assign head_valid = count != '0;

  // Check the read pointer once a reset has been seen
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  read_pointer_in_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_pointer < POINTER_BITS'(DEPTH));

  // The kept rows stay where they are only if the dropped rows are the
  // youngest in the queue
  logic [DEPTH-1:0] youngest;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      youngest[i] = occupied[i] & (entry_distance[i] >= kept_count);
    end
  end

  flushed_rows_youngest: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    flush_rows |-> flushed == youngest);

  // Return credits one per cycle. A released row's credit goes out in its own
  // cycle when none is owed, because a credit taken from the owed count would
  // add a register to the 5-cycle loop.
  logic [COUNT_BITS-1:0] credits_owed;
  logic credit_issue;

  assign credit_issue = ((credits_owed != '0) | (rows_released != '0)) & mx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= COUNT_BITS'(DEPTH);
      mx_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + COUNT_BITS'(rows_released) + flushed_count - COUNT_BITS'(credit_issue);
      mx_credit <= credit_issue;
    end
  end

endmodule
