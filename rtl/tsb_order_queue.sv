// Order queue
module tsb_order_queue
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] push,
  input  logic [BANK_BITS-1:0] push_bank0,
  input  logic [BANK_BITS-1:0] push_bank1,
  input  logic flush_valid,
  input  logic [OQ_BITS:0] flush_count,

  input  logic drain_advance,
  input  logic ack_advance,
  output logic [BANK_BITS-1:0] drain_bank,
  output logic [BANK_BITS-1:0] ack_bank,

  output logic [OQ_BITS:0] occupancy,
  output logic [2:0] space
);

  localparam int HALF_SLOTS = OQ_SLOTS / 2;
  localparam int HALF_BITS = OQ_BITS - 1;

  // Adjacent slots sit in different halves, so that the two pushes of a
  // cycle take one write port in each.
  logic [BANK_BITS-1:0] even_slots [HALF_SLOTS];
  logic [BANK_BITS-1:0] odd_slots [HALF_SLOTS];

  logic [OQ_BITS-1:0] tail;
  logic [OQ_BITS-1:0] drain_pointer;
  logic [OQ_BITS-1:0] ack_pointer;

  // Order the pushes
  logic [1:0] push_count;
  logic [BANK_BITS-1:0] first_bank;
  logic [BANK_BITS-1:0] second_bank;

  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign first_bank = push[0] ? push_bank0 : push_bank1;
  assign second_bank = push_bank1;

  // Map the two pushes onto the halves
  logic [HALF_BITS-1:0] even_write_index;
  logic [HALF_BITS-1:0] odd_write_index;
  logic even_write;
  logic odd_write;
  logic [BANK_BITS-1:0] even_write_bank;
  logic [BANK_BITS-1:0] odd_write_bank;

  assign even_write_index = tail[OQ_BITS-1:1] + HALF_BITS'(tail[0]);
  assign odd_write_index = tail[OQ_BITS-1:1];
  assign even_write = tail[0] ? push_count[1] : (push_count != 2'd0);
  assign odd_write = tail[0] ? (push_count != 2'd0) : push_count[1];
  assign even_write_bank = tail[0] ? second_bank : first_bank;
  assign odd_write_bank = tail[0] ? first_bank : second_bank;

  always_ff @(posedge clk) begin
    if (even_write) begin
      even_slots[even_write_index] <= even_write_bank;
    end
    if (odd_write) begin
      odd_slots[odd_write_index] <= odd_write_bank;
    end
  end

  // Read the slot at the acknowledgement pointer
  assign ack_bank = ack_pointer[0] ? odd_slots[ack_pointer[OQ_BITS-1:1]] : even_slots[ack_pointer[OQ_BITS-1:1]];

  // Keep the slots at the drain pointer and the one after it in registers of their own,
  // so that the drain and query grants start from a register and not from a 512-slot
  // read. The slot two ahead is read from the registered pointer, and the late drain
  // decision only chooses between the copies. A push into a copied slot writes the copy
  // too, because a slot is read ahead of its push while the queue is nearly empty.
  logic [BANK_BITS-1:0] drain_head;
  logic [BANK_BITS-1:0] drain_next;
  logic [OQ_BITS-1:0] next_pointer;
  logic [OQ_BITS-1:0] ahead_pointer;
  logic [BANK_BITS-1:0] ahead_bank;

  assign next_pointer = drain_pointer + 1'b1;
  assign ahead_pointer = drain_pointer + 2'd2;
  assign ahead_bank = ahead_pointer[0] ? odd_slots[ahead_pointer[OQ_BITS-1:1]] : even_slots[ahead_pointer[OQ_BITS-1:1]];

  logic [BANK_BITS-1:0] head_written;
  logic [BANK_BITS-1:0] next_written;
  logic [BANK_BITS-1:0] ahead_written;

  always_comb begin
    head_written = drain_head;
    next_written = drain_next;
    ahead_written = ahead_bank;
    if (even_write) begin
      if (!drain_pointer[0] && (drain_pointer[OQ_BITS-1:1] == even_write_index)) begin
        head_written = even_write_bank;
      end
      if (!next_pointer[0] && (next_pointer[OQ_BITS-1:1] == even_write_index)) begin
        next_written = even_write_bank;
      end
      if (!ahead_pointer[0] && (ahead_pointer[OQ_BITS-1:1] == even_write_index)) begin
        ahead_written = even_write_bank;
      end
    end
    if (odd_write) begin
      if (drain_pointer[0] && (drain_pointer[OQ_BITS-1:1] == odd_write_index)) begin
        head_written = odd_write_bank;
      end
      if (next_pointer[0] && (next_pointer[OQ_BITS-1:1] == odd_write_index)) begin
        next_written = odd_write_bank;
      end
      if (ahead_pointer[0] && (ahead_pointer[OQ_BITS-1:1] == odd_write_index)) begin
        ahead_written = odd_write_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_advance) begin
      drain_head <= next_written;
      drain_next <= ahead_written;
    end else begin
      drain_head <= head_written;
      drain_next <= next_written;
    end
  end

  assign drain_bank = drain_head;

  // Move the pointers
  logic [OQ_BITS:0] occupancy_next;

  assign occupancy_next = occupancy + (OQ_BITS+1)'(push_count) - (OQ_BITS+1)'(ack_advance) - (flush_valid ? flush_count : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      drain_pointer <= '0;
      ack_pointer <= '0;
      occupancy <= '0;
      space <= '0;
    end else begin
      tail <= tail + OQ_BITS'(push_count) - (flush_valid ? flush_count[OQ_BITS-1:0] : '0);
      drain_pointer <= drain_pointer + OQ_BITS'(drain_advance);
      ack_pointer <= ack_pointer + OQ_BITS'(ack_advance);
      occupancy <= occupancy_next;
      // Flag two, three and four free slots. The row path decides a cycle
      // before its pushes arrive, so it takes off the pushes still on their way.
      space[0] <= occupancy_next <= (OQ_BITS+1)'(OQ_SLOTS - 2);
      space[1] <= occupancy_next <= (OQ_BITS+1)'(OQ_SLOTS - 3);
      space[2] <= occupancy_next <= (OQ_BITS+1)'(OQ_SLOTS - 4);
    end
  end

endmodule
