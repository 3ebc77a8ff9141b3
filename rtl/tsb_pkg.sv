// Tile store commit engine parameters
package tsb_pkg;

  // Buffer size
  localparam int ENTRIES = 64;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;

  // Line and address widths
  localparam int LINE_WORDS = 16;
  localparam int LINE_BITS = 512;
  localparam int PARITY_BITS = 16;
  localparam int STORE_BITS = LINE_BITS + PARITY_BITS;
  localparam int VA_BITS = 48;
  localparam int PA_BITS = 48;
  localparam int LINE_ADDR_BITS = 42;
  localparam int PPN_BITS = 36;
  localparam int CAM_TAG_BITS = 39;

  // Tiles, page slots and credits
  localparam int TILE_BITS = 5;
  localparam int TILES = 32;
  localparam int MAX_LIVE_TILES = 16;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int MX_CREDITS = 6;

  // Order queue
  localparam int OQ_SLOTS = BANKS * ENTRIES;
  localparam int OQ_BITS = $clog2(OQ_SLOTS);

  // Scan chains
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TOP_CORE_CHAINS + TOP_RING_CHAINS;

  // Forwarding status codes
  localparam logic [1:0] FWD_MISS = 2'd0;
  localparam logic [1:0] FWD_HIT = 2'd1;
  localparam logic [1:0] FWD_RETRY = 2'd2;

endpackage
