// Bank entry store and CAM
module tsb_bank_entries
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic write_alloc,
  input  logic write_merge,
  input  logic [ENTRY_BITS-1:0] tail,
  input  logic [ENTRY_BITS-1:0] youngest,
  input  logic [LINE_WORDS-1:0] write_mask,
  input  logic [TILE_BITS-1:0] write_tile,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic write_translated,
  input  logic write_fault,
  input  logic [PPN_BITS-1:0] write_ppn,
  input  logic [CAM_TAG_BITS-PPN_BITS-1:0] write_offset,

  input  logic xlate_valid,
  input  logic [SLOT_BITS-1:0] xlate_slot,
  input  logic [PPN_BITS-1:0] xlate_ppn,
  input  logic xlate_fault,

  input  logic commit_valid,
  input  logic [TILE_BITS-1:0] commit_tile,

  input  logic flush_valid,
  input  logic [TILE_BITS-1:0] flush_tile,
  output logic [ENTRIES-1:0] flush_hit,

  input  logic drain_valid,
  input  logic [ENTRY_BITS-1:0] drain_index,
  output logic [LINE_WORDS-1:0] drain_mask,
  output logic [CAM_TAG_BITS-1:0] drain_tag,

  input  logic free_valid,
  input  logic [ENTRY_BITS-1:0] oldest,

  input  logic [CAM_TAG_BITS-1:0] query_tag,
  input  logic query_older,
  input  logic [TILE_BITS-1:0] query_tile,
  output logic [ENTRIES-1:0] candidate,
  output logic [ENTRIES-1:0][LINE_WORDS-1:0] entry_mask,

  input  logic [CAM_TAG_BITS-1:0] snoop_tag,
  output logic snoop_match
);

  // Encode the states so that bit 1 marks those a compare sees and bit 2
  // those older than every query. The CAM then reads both from the flops.
  typedef enum logic [2:0] {
    WAITING = 3'b000,
    FAULTED = 3'b001,
    TRANSLATED = 3'b010,
    COMMITTED = 3'b110,
    DRAINED = 3'b111
  } entry_state_t;

  logic write_takes_xlate;
  logic new_translated;
  logic new_fault;
  logic [PPN_BITS-1:0] new_ppn;
  entry_state_t new_state;
  logic [ENTRIES-1:0] valid_bits;
  logic [ENTRIES-1:0] committed_bits;
  logic [ENTRIES-1:0] drained_bits;
  logic [ENTRIES-1:0] snoop_hits;
  logic [ENTRIES-1:0][CAM_TAG_BITS-1:0] tag_array;

  // Catch a broadcast for the slot of an entry being allocated
  assign write_takes_xlate = xlate_valid & ~write_translated & (write_slot == xlate_slot);
  assign new_translated = write_translated | write_takes_xlate;
  assign new_fault = write_translated ? write_fault : xlate_fault;
  assign new_ppn = write_translated ? write_ppn : xlate_ppn;

  // Pick the state of a new entry
  always_comb begin
    if (!new_translated) begin
      new_state = WAITING;
    end else if (new_fault) begin
      new_state = FAULTED;
    end else begin
      new_state = TRANSLATED;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic valid;
    entry_state_t state;
    logic [PPN_BITS-1:0] ppn;
    logic [CAM_TAG_BITS-PPN_BITS-1:0] offset;
    logic [TILE_BITS-1:0] tile;
    logic [SLOT_BITS-1:0] slot;
    logic [LINE_WORDS-1:0] mask;
    logic allocate;
    logic merge;
    logic translate;
    logic commit;
    logic drain;
    logic free;
    logic visible;
    logic [TILE_BITS-1:0] flush_distance;
    logic [TILE_BITS-1:0] query_distance;
    logic older;

    // Decode the events of this entry
    assign allocate = write_alloc & (tail == ENTRY_BITS'(e));
    assign merge = write_merge & (youngest == ENTRY_BITS'(e));
    assign translate = xlate_valid & valid & (state == WAITING) & (slot == xlate_slot);
    assign commit = commit_valid & valid & (state == TRANSLATED) & (tile == commit_tile);
    assign drain = drain_valid & (drain_index == ENTRY_BITS'(e));
    assign free = free_valid & (oldest == ENTRY_BITS'(e));

    // Flush uncommitted lines of the flushed tile and younger ones
    assign flush_distance = tile - flush_tile;
    assign flush_hit[e] = flush_valid & valid & ~state[2] & ~flush_distance[TILE_BITS-1];

    // Update valid and state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
        state <= WAITING;
      end else if (allocate) begin
        valid <= 1'b1;
        state <= new_state;
      end else begin
        if (flush_hit[e] || free) begin
          valid <= 1'b0;
        end
        if (translate) begin
          state <= xlate_fault ? FAULTED : TRANSLATED;
        end
        if (commit) begin
          state <= COMMITTED;
        end
        if (drain) begin
          state <= DRAINED;
        end
      end
    end

    // Load the attributes of a new line
    always_ff @(posedge clk) begin
      if (allocate) begin
        tile <= write_tile;
        slot <= write_slot;
        offset <= write_offset;
      end
    end

    // Take the page at allocation or from its slot
    always_ff @(posedge clk) begin
      if (allocate) begin
        ppn <= new_ppn;
      end else if (translate) begin
        ppn <= xlate_ppn;
      end
    end

    // Gather word enables of merged rows
    always_ff @(posedge clk) begin
      if (allocate) begin
        mask <= write_mask;
      end else if (merge) begin
        mask <= mask | write_mask;
      end
    end

    // Compare for forwarding
    assign visible = valid & state[1];
    assign query_distance = query_tile - tile;
    assign older = state[2] | (query_older & ~query_distance[TILE_BITS-1]);
    assign candidate[e] = visible & older & ({ppn, offset} == query_tag);

    // Compare for snoops
    assign snoop_hits[e] = visible & ({ppn, offset} == snoop_tag);

    // Collect per-entry fields
    assign entry_mask[e] = mask;
    assign tag_array[e] = {ppn, offset};
    assign valid_bits[e] = valid;
    assign committed_bits[e] = (state == COMMITTED);
    assign drained_bits[e] = (state == DRAINED);
  end

  assign snoop_match = |snoop_hits;

  // Read the attributes of the line being drained
  assign drain_mask = entry_mask[drain_index];
  assign drain_tag = tag_array[drain_index];

  // Check the order of the buffer once a reset has lasted three cycles. Four-state runs
  // see unknown control bits before it, and runs from a random start state any values.
  // From a random start state the top's synchronizer can also pass a reset of one or two
  // cycles before its own, while the requests that the top registers are not yet quiet.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 2) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end
  end

  drain_reads_committed: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1 || $isunknown({drain_valid, valid_bits, committed_bits, drain_index}))
    drain_valid |-> valid_bits[drain_index] && committed_bits[drain_index]);

  free_takes_drained: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1 || $isunknown({free_valid, valid_bits, drained_bits, oldest}))
    free_valid |-> valid_bits[oldest] && drained_bits[oldest]);

  allocate_takes_free_entry: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1 || $isunknown({write_alloc, valid_bits, tail}))
    write_alloc |-> !valid_bits[tail]);

  merge_takes_live_entry: assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1 || $isunknown({write_merge, valid_bits, youngest}))
    write_merge |-> valid_bits[youngest]);

endmodule
