// Translation sequencer
module tsb_translation_sequencer
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  output logic tlb_req_valid,
  input  logic tlb_req_ready,
  output logic [SLOT_BITS-1:0] tlb_req_slot,
  output logic [PPN_BITS-1:0] tlb_req_vpn,
  input  logic tlb_resp_valid,
  input  logic [SLOT_BITS-1:0] tlb_resp_slot,
  input  logic [PPN_BITS-1:0] tlb_resp_ppn,
  input  logic tlb_resp_fault,
  input  logic tlb_inval,

  input  logic [PPN_BITS-1:0] lookup_vpn,
  input  logic [TILE_BITS-1:0] lookup_tile,
  input  logic lookup_take,
  output logic lookup_stall,
  output logic [SLOT_BITS-1:0] lookup_slot,
  output logic lookup_translated,
  output logic lookup_fault,
  output logic [PPN_BITS-1:0] lookup_ppn,

  input  logic flush_start,
  input  logic [TILE_BITS-1:0] flush_tag,

  output logic xlate_valid,
  output logic [SLOT_BITS-1:0] xlate_slot,
  output logic [PPN_BITS-1:0] xlate_ppn,
  output logic xlate_fault,
  output logic wait_clear_valid,
  output logic [SLOT_BITS-1:0] wait_clear_slot,
  output logic wait_clear_fault,
  output logic ev_fault
);

  // Slot state
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] translated;
  logic [SLOTS-1:0] stale;
  logic [SLOTS-1:0] cancelled;
  logic [SLOTS-1:0] fault;
  logic [SLOTS-1:0] older [SLOTS];
  logic [PPN_BITS-1:0] vpn [SLOTS];
  logic [PPN_BITS-1:0] ppn [SLOTS];
  logic [TILE_BITS-1:0] requester [SLOTS];

  // Sample the response
  logic response_valid;
  logic [SLOT_BITS-1:0] response_slot;
  logic [PPN_BITS-1:0] response_ppn;
  logic response_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= tlb_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_slot <= tlb_resp_slot;
    response_ppn <= tlb_resp_ppn;
    response_fault <= tlb_resp_fault;
  end

  logic [SLOTS-1:0] response_decode;
  logic [SLOTS-1:0] response_broadcast;

  assign response_decode = response_valid ? (SLOTS'(1) << response_slot) : '0;
  assign response_broadcast = response_decode & pending & ~cancelled;

  // Choose a slot for a new page: a free one, else the oldest translation
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] victim;
  logic [SLOT_BITS-1:0] victim_slot;

  assign free = ~pending & ~translated;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i] = translated[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (~translated[j] | older[i][j]);
        end
      end
    end
    if (free != '0) begin
      victim = free & ~(free - 1'b1);
    end else begin
      victim = oldest;
    end
    victim_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      victim_slot = victim_slot | (SLOT_BITS'(i) & {SLOT_BITS{victim[i]}});
    end
  end

  // Look up the page of the first-stage row
  logic [SLOTS-1:0] hit;
  logic lookup_hit;
  logic [SLOTS-1:0] hit_translated;
  logic [SLOTS-1:0] hit_captured;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      hit[i] = ((pending[i] & ~stale[i] & ~cancelled[i]) | translated[i]) & (vpn[i] == lookup_vpn);
    end
  end

  // A pending slot whose response is broadcast at the next edge hands its
  // page to the row as it moves, so the row does not rely on its bank
  // catching the broadcast in the edge that allocates the entry.
  assign hit_translated = hit & translated;
  assign hit_captured = hit & response_broadcast;
  assign lookup_hit = |hit;

  always_comb begin
    lookup_slot = '0;
    lookup_fault = 1'b0;
    lookup_ppn = '0;
    for (int i = 0; i < SLOTS; i++) begin
      lookup_slot = lookup_slot | (SLOT_BITS'(i) & {SLOT_BITS{hit[i]}});
      lookup_fault = lookup_fault | (fault[i] & hit_translated[i]);
      lookup_ppn = lookup_ppn | (ppn[i] & {PPN_BITS{hit_translated[i]}});
    end
    if (|hit_captured) begin
      lookup_fault = response_fault;
      lookup_ppn = response_ppn;
    end
    if (!lookup_hit) begin
      lookup_slot = victim_slot;
    end
  end

  assign lookup_translated = |(hit_translated | hit_captured);

  // Stall while every slot is pending, even for a row whose page is among
  // them, so that the stall does not wait for the page compare.
  assign lookup_stall = ~(|free) & ~(|translated);

  // Update the slots
  logic [SLOTS-1:0] allocate;
  logic [SLOTS-1:0] cancel;

  assign allocate = (lookup_take & ~lookup_hit) ? victim : '0;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [TILE_BITS-1:0] age;
      age = requester[i] - flush_tag;
      cancel[i] = flush_start & pending[i] & ~age[TILE_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      translated <= '0;
      stale <= '0;
      cancelled <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (allocate[i]) begin
          pending[i] <= 1'b1;
          translated[i] <= 1'b0;
          stale[i] <= 1'b0;
          cancelled[i] <= 1'b0;
        end else begin
          // A translation that lands in the cycle of an invalidation is
          // already out of date, so the slot is freed.
          if (response_decode[i] && pending[i]) begin
            pending[i] <= 1'b0;
            translated[i] <= ~stale[i] & ~cancelled[i] & ~tlb_inval;
          end else if (tlb_inval) begin
            translated[i] <= 1'b0;
          end
          if (tlb_inval && pending[i]) begin
            stale[i] <= 1'b1;
          end
          if (cancel[i]) begin
            cancelled[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (response_broadcast[i]) begin
        fault[i] <= response_fault;
      end
      if (allocate[i]) begin
        requester[i] <= lookup_tile;
      end
    end
  end

  // Order the fills for replacement
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (response_broadcast[i]) begin
          older[i][j] <= 1'b0;
        end else if (response_broadcast[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic vpn_clk;
    logic ppn_clk;

    tsb_clock_gate u_vpn_gate (
      .clk(clk),
      .enable(allocate[i] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(vpn_clk)
    );

    tsb_clock_gate u_ppn_gate (
      .clk(clk),
      .enable(response_broadcast[i] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(ppn_clk)
    );

    logic [PPN_BITS-1:0] page;
    logic [PPN_BITS-1:0] frame;

    always_ff @(posedge vpn_clk) begin
      page <= lookup_vpn;
    end

    always_ff @(posedge ppn_clk) begin
      frame <= response_ppn;
    end

    assign vpn[i] = page;
    assign ppn[i] = frame;
  end

  // Queue the DTLB requests by slot
  localparam int QUEUE_BITS = SLOT_BITS;

  logic [SLOT_BITS-1:0] request_queue [SLOTS];
  logic [QUEUE_BITS-1:0] request_read;
  logic [QUEUE_BITS-1:0] request_write;
  logic [QUEUE_BITS:0] request_count;
  logic request_push;
  logic request_load;

  assign request_push = lookup_take & ~lookup_hit;
  assign request_load = (request_count != '0) & (~tlb_req_valid | tlb_req_ready);

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_queue[request_write] <= victim_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read <= '0;
      request_write <= '0;
      request_count <= '0;
      tlb_req_valid <= 1'b0;
    end else begin
      request_read <= request_read + QUEUE_BITS'(request_load);
      request_write <= request_write + QUEUE_BITS'(request_push);
      request_count <= request_count + (QUEUE_BITS+1)'(request_push) - (QUEUE_BITS+1)'(request_load);
      if (request_load) begin
        tlb_req_valid <= 1'b1;
      end else if (tlb_req_ready) begin
        tlb_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      tlb_req_slot <= request_queue[request_read];
      tlb_req_vpn <= vpn[request_queue[request_read]];
    end
  end

  // Broadcast the response to the banks and the rows in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlate_valid <= 1'b0;
      wait_clear_valid <= 1'b0;
      ev_fault <= 1'b0;
    end else begin
      xlate_valid <= |response_broadcast;
      wait_clear_valid <= xlate_valid;
      ev_fault <= response_valid & response_fault;
    end
  end

  always_ff @(posedge clk) begin
    xlate_slot <= response_slot;
    xlate_ppn <= response_ppn;
    xlate_fault <= response_fault;
    wait_clear_slot <= xlate_slot;
    wait_clear_fault <= xlate_fault;
  end

endmodule
