// Tile store commit engine reference model
package tsb_ref_model;

  import tsb_pkg::*;

  typedef logic [LINE_BITS-1:0] line_data_t;
  typedef logic [LINE_WORDS-1:0] word_mask_t;
  typedef logic [LINE_ADDR_BITS-1:0] line_addr_t;
  typedef logic [VA_BITS-1:0] address_t;
  typedef logic [PPN_BITS-1:0] page_t;
  typedef logic [TILE_BITS-1:0] tag_t;

  localparam int NEVER = 32'h3fff_ffff;

  // Pipeline edges from the specification, counted from the sampling edge
  localparam int ROW_TO_WRITE = 4;
  localparam int XLATE_TO_ENTRY = 3;
  localparam int FWD_LATENCY = 6;
  localparam int SNOOP_LATENCY = 4;

  // An internal effect of an event may lag its first possible edge by this many cycles
  localparam int SETTLE = 10;

  // Rows that may still sit in the input queue or the rotator when an event is sampled
  localparam int ROWS_IN_FLIGHT = 12;

  // Register numbers
  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_ERR_PARITY = 3;
  localparam int REG_ERR_FAULT = 4;
  localparam int REG_ERR_PROTOCOL = 5;
  localparam int REG_FLUSHES = 6;
  localparam int REG_RETRIES = 7;
  localparam logic [31:0] ID_VALUE = 32'h5453_4201;
  localparam logic [31:0] CTRL_RESET = 32'h3;

  function automatic logic [2:0] bank_of(line_addr_t line);
    return line[2:0] + line[5:3];
  endfunction

  // Tile t is at or before tag q by the modular age rule
  function automatic bit at_or_before(tag_t t, tag_t q);
    tag_t distance;
    distance = q - t;
    return distance < 16;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // One row part written into one line
  class row_part;
    int seq;
    int row_time;
    word_mask_t mask;
    line_data_t data;
    int split_event;
    bit merged;
  endclass

  // One bank entry as the model expects it
  class line_entry;
    int seq;
    int tile;
    int bank;
    line_addr_t va_line;
    line_addr_t pa_line;
    bit fault;
    bit poisoned;
    row_part parts[$];
    bit drained;
    int drain_time;
    int ack_time;
    bit flushed;
    int flush_time;
    int flush_ack_time;

    function new();
      drained = 0;
      drain_time = NEVER;
      ack_time = NEVER;
      flushed = 0;
      flush_time = NEVER;
      flush_ack_time = NEVER;
      poisoned = 0;
      fault = 0;
    endfunction

    function word_mask_t mask_from(int first);
      word_mask_t mask;
      mask = '0;
      for (int i = first; i < parts.size(); i++) begin
        mask = mask | parts[i].mask;
      end
      return mask;
    endfunction

    function word_mask_t mask_between(int first, int last);
      word_mask_t mask;
      mask = '0;
      for (int i = first; i < last; i++) begin
        mask = mask | parts[i].mask;
      end
      return mask;
    endfunction

    function line_data_t data_between(int first, int last);
      line_data_t data;
      data = '0;
      for (int i = first; i < last; i++) begin
        for (int w = 0; w < LINE_WORDS; w++) begin
          if (parts[i].mask[w]) begin
            data[32*w +: 32] = parts[i].data[32*w +: 32];
          end
        end
      end
      return data;
    endfunction

    function bit has_split_candidate();
      for (int i = 1; i < parts.size(); i++) begin
        if (parts[i].split_event >= 0) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // One tile store
  class tile_record;
    int serial;
    tag_t tag;
    address_t base;
    int stride;
    int rows;
    int words;
    int desc_time;
    int rows_seen;
    int last_row_time;
    bit committed;
    int commit_time;
    bit done_seen;
    int done_time;
    bit fault;
    bit flushed;
    int flush_time;
    int flush_ack_time;
    bit drained_seen;
    int drained_time;
    line_entry lines[$];
    page_t pages[$];

    function new();
      rows_seen = 0;
      last_row_time = NEVER;
      committed = 0;
      commit_time = NEVER;
      done_seen = 0;
      done_time = NEVER;
      fault = 0;
      flushed = 0;
      flush_time = NEVER;
      flush_ack_time = NEVER;
      drained_seen = 0;
      drained_time = NEVER;
    endfunction

    function bit uses_page(page_t page);
      foreach (pages[i]) begin
        if (pages[i] == page) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // A row held until its descriptor arrives
  typedef struct {
    tag_t tag;
    int index;
    line_data_t data;
    int time_sampled;
  } waiting_row_t;

  // A flush as seen at the ports
  typedef struct {
    int sampled;
    int acknowledged;
    bit effective;
  } flush_interval_t;

  // A forwarding query and its response
  typedef struct {
    line_addr_t line;
    bit older;
    tag_t tag;
    int sampled;
    int answered;
    logic [1:0] status;
    line_data_t data;
    word_mask_t mask;
    bit multi;
    bit poison;
  } forward_t;

  class tsb_model;

    // Checking state
    int error_count;
    int now;
    string last_error;

    // Tiles and entries
    tile_record tiles[$];
    tile_record tag_owner[TILES];
    tile_record committed_order[$];
    int next_serial;
    int next_seq;
    waiting_row_t waiting_rows[$];
    line_entry expected[$];
    line_entry unacknowledged[$];
    line_entry bank_entries[BANKS][$];
    line_entry by_line[line_addr_t][$];
    line_entry youngest[BANKS];
    int split_window[BANKS];
    row_part recent_parts[$];
    int recent_part_banks[$];
    int recent_part_rows[$];
    int row_count;
    int split_event_count;
    bit split_used[int];

    // Translation
    int first_response[page_t];
    page_t page_salt;
    page_t remapped[page_t];
    bit fault_page[page_t];
    int epoch;

    // Flushes
    flush_interval_t flushes[$];
    bit flush_outstanding;
    int flush_tiles_pending;

    // Configuration and counters
    logic [31:0] ctrl;
    int ctrl_changed;
    int drain_disabled_at;
    int protocol_errors;
    int flushes_effective;
    int flushes_total;
    int retries;
    int parity_errors;
    int fault_responses_certain;
    int fault_responses_all;

    // Memory image from the expected write stream
    line_data_t memory[line_addr_t];

    // Statistics for the runs
    int stat_hits;
    int stat_misses;
    int stat_retries;
    int stat_multi;
    int stat_unacked_hits;
    int stat_snoop_hits;
    int stat_snoops;
    int stat_writes;
    int stat_splits;
    int stat_merges;
    int stat_required_retries;
    int stat_blocked_retries;

    function new();
      error_count = 0;
      now = 0;
      page_salt = 36'h0_5a3c_9e17;
      epoch = 0;
      stat_hits = 0;
      stat_misses = 0;
      stat_retries = 0;
      stat_multi = 0;
      stat_unacked_hits = 0;
      stat_snoop_hits = 0;
      stat_snoops = 0;
      stat_writes = 0;
      stat_splits = 0;
      stat_merges = 0;
      stat_required_retries = 0;
      stat_blocked_retries = 0;
      split_event_count = 0;
      reset(0);
    endfunction

    function void fail(string message);
      error_count++;
      last_error = message;
      $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // Reset of the core domain, after it has acted
    function void reset(int time_reset);
      tiles.delete();
      committed_order.delete();
      for (int t = 0; t < TILES; t++) begin
        tag_owner[t] = null;
      end
      next_serial = 0;
      next_seq = 0;
      waiting_rows.delete();
      expected.delete();
      unacknowledged.delete();
      for (int b = 0; b < BANKS; b++) begin
        bank_entries[b].delete();
        youngest[b] = null;
        split_window[b] = -1;
      end
      by_line.delete();
      recent_parts.delete();
      recent_part_banks.delete();
      recent_part_rows.delete();
      row_count = 0;
      first_response.delete();
      flushes.delete();
      flush_outstanding = 0;
      ctrl = CTRL_RESET;
      ctrl_changed = time_reset;
      drain_disabled_at = NEVER;
      protocol_errors = 0;
      flushes_effective = 0;
      flushes_total = 0;
      retries = 0;
      parity_errors = 0;
      fault_responses_certain = 0;
      fault_responses_all = 0;
    endfunction

    // Page table of the DTLB
    function page_t translate(page_t vpn);
      if (remapped.exists(vpn)) begin
        return remapped[vpn];
      end
      return vpn ^ page_salt;
    endfunction

    function bit faults(page_t vpn);
      return fault_page.exists(vpn);
    endfunction

    // Move a page to a new frame, far from every frame in use
    function void remap(page_t vpn);
      epoch++;
      remapped[vpn] = vpn ^ page_salt ^ {4'(epoch), 32'h0};
    endfunction

    function void set_fault(page_t vpn, bit value);
      if (value) begin
        fault_page[vpn] = 1;
      end else if (fault_page.exists(vpn)) begin
        fault_page.delete(vpn);
      end
    endfunction

    function tile_record live_tile(tag_t tag);
      tile_record tile;
      tile = tag_owner[tag];
      if (tile == null) begin
        return null;
      end
      if (tile.flushed && tile.flush_ack_time != NEVER) begin
        return null;
      end
      if (tile.drained_seen) begin
        return null;
      end
      return tile;
    endfunction

    // Descriptor sampled at the LSU port
    function void descriptor(tag_t tag, address_t base, int stride, int rows, int words, int time_sampled);
      tile_record tile;
      if (live_tile(tag) != null || live_tiles() >= MAX_LIVE_TILES) begin
        protocol_errors++;
        return;
      end
      tile = new();
      tile.serial = next_serial++;
      tile.tag = tag;
      tile.base = base;
      tile.stride = stride;
      tile.rows = rows;
      tile.words = words;
      tile.desc_time = time_sampled;
      tiles.push_back(tile);
      tag_owner[tag] = tile;
      release_waiting_rows();
    endfunction

    function void release_waiting_rows();
      while (waiting_rows.size() > 0) begin
        waiting_row_t row;
        row = waiting_rows[0];
        if (live_tile(row.tag) == null) begin
          break;
        end
        void'(waiting_rows.pop_front());
        process_row(row);
      end
    endfunction

    // Row sampled at the matrix port
    function void row(tag_t tag, int index, line_data_t data, int time_sampled);
      waiting_row_t waiting;
      waiting.tag = tag;
      waiting.index = index;
      waiting.data = data;
      waiting.time_sampled = time_sampled;
      waiting_rows.push_back(waiting);
      release_waiting_rows();
    endfunction

    function void process_row(waiting_row_t row);
      tile_record tile;
      address_t va;
      int offset;
      line_addr_t first_line;
      word_mask_t masks[2];
      line_data_t datas[2];
      tile = live_tile(row.tag);
      if (row.index >= tile.rows) begin
        protocol_errors++;
        return;
      end

      // Rotate the row onto its one or two lines
      va = tile.base + address_t'(longint'(row.index) * longint'(tile.stride));
      offset = va[5:2];
      first_line = va[47:6];
      masks[0] = '0;
      masks[1] = '0;
      datas[0] = '0;
      datas[1] = '0;
      for (int w = 0; w < tile.words; w++) begin
        int position;
        position = offset + w;
        if (position < LINE_WORDS) begin
          masks[0][position] = 1;
          datas[0][32*position +: 32] = row.data[32*w +: 32];
        end else begin
          masks[1][position - LINE_WORDS] = 1;
          datas[1][32*(position - LINE_WORDS) +: 32] = row.data[32*w +: 32];
        end
      end

      // Merge or allocate each part
      for (int p = 0; p < 2; p++) begin
        if (masks[p] != 0) begin
          write_part(tile, first_line + line_addr_t'(p), masks[p], datas[p], row.time_sampled);
        end
      end
      tile.rows_seen++;
      tile.last_row_time = row.time_sampled;
      row_count++;
    endfunction

    function void write_part(tile_record tile, line_addr_t line, word_mask_t mask, line_data_t data, int time_sampled);
      row_part part;
      line_entry entry;
      int bank;
      page_t vpn;
      bank = bank_of(line);
      vpn = line[41:6];
      part = new();
      part.seq = next_seq++;
      part.row_time = time_sampled;
      part.mask = mask;
      part.data = data;
      part.split_event = -1;
      if (!tile.uses_page(vpn)) begin
        tile.pages.push_back(vpn);
      end

      // The first part to a bank after a flush or tlb_inval allocates
      entry = youngest[bank];
      if (entry != null && entry.va_line == line && entry.tile == tile.serial && !entry.flushed) begin
        part.merged = 1;
        if (split_window[bank] >= 0) begin
          part.split_event = split_window[bank];
        end
        entry.parts.push_back(part);
        stat_merges++;
      end else begin
        part.merged = 0;
        entry = new();
        entry.seq = part.seq;
        entry.tile = tile.serial;
        entry.bank = bank;
        entry.va_line = line;
        entry.pa_line = {translate(vpn), line[5:0]};
        entry.fault = faults(vpn);
        entry.parts.push_back(part);
        if (entry.fault) begin
          tile.fault = 1;
        end
        tile.lines.push_back(entry);
        expected.push_back(entry);
        bank_entries[bank].push_back(entry);
        by_line[entry.pa_line].push_back(entry);
        youngest[bank] = entry;
      end
      split_window[bank] = -1;
      entry.poisoned = ctrl[2];

      recent_parts.push_back(part);
      recent_part_banks.push_back(bank);
      recent_part_rows.push_back(row_count);
      while (recent_parts.size() > 2 * ROWS_IN_FLIGHT) begin
        void'(recent_parts.pop_front());
        void'(recent_part_banks.pop_front());
        void'(recent_part_rows.pop_front());
      end
    endfunction

    // A flush or tlb_inval clears the youngest-line copies at a time the ports do not show exactly
    function void open_split_window();
      split_event_count++;
      for (int b = 0; b < BANKS; b++) begin
        split_window[b] = split_event_count;
      end
      foreach (recent_parts[i]) begin
        if (recent_parts[i].merged && recent_parts[i].split_event < 0 && recent_part_rows[i] >= row_count - ROWS_IN_FLIGHT) begin
          recent_parts[i].split_event = split_event_count;
        end
      end
    endfunction

    function void tlb_inval(int time_sampled);
      open_split_window();
    endfunction

    function void tlb_response(page_t vpn, bit fault, bit certain, int time_sampled);
      if (!first_response.exists(vpn)) begin
        first_response[vpn] = time_sampled;
      end
      if (fault) begin
        fault_responses_all++;
        if (certain) begin
          fault_responses_certain++;
        end
      end
    endfunction

    function void commit(tag_t tag, int time_sampled);
      tile_record tile;
      tile = live_tile(tag);
      if (tile == null || tile.committed || tile.flushed || !tile.done_seen || tile.fault) begin
        protocol_errors++;
        return;
      end
      tile.committed = 1;
      tile.commit_time = time_sampled;
      committed_order.push_back(tile);
    endfunction

    function void flush(tag_t tag, int time_sampled);
      tile_record tile;
      flush_interval_t interval;
      bit found;
      tile = live_tile(tag);
      interval.sampled = time_sampled;
      interval.acknowledged = NEVER;
      interval.effective = 0;
      flushes_total++;
      if (flush_outstanding) begin
        fail("bench sent a second flush before the acknowledgement");
      end
      flush_outstanding = 1;
      if (tile != null && !tile.committed && !tile.flushed) begin
        interval.effective = 1;
        flushes_effective++;
        found = 0;
        foreach (tiles[i]) begin
          if (tiles[i] == tile) begin
            found = 1;
          end
          if (found && !tiles[i].flushed && !tiles[i].drained_seen) begin
            if (tiles[i].committed) begin
              fail($sformatf("flush of tag %0d reaches committed tile %0d", tag, tiles[i].tag));
            end
            flush_tile(tiles[i], time_sampled);
          end
        end

        // Drop rows of flushed tiles that still wait for a descriptor
        for (int i = waiting_rows.size() - 1; i >= 0; i--) begin
          tile_record owner;
          owner = tag_owner[waiting_rows[i].tag];
          if (owner != null && owner.flushed) begin
            waiting_rows.delete(i);
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          if (youngest[b] != null && youngest[b].flushed) begin
            youngest[b] = null;
          end
        end
        open_split_window();
      end
      flushes.push_back(interval);
    endfunction

    function void flush_tile(tile_record tile, int time_sampled);
      tile.flushed = 1;
      tile.flush_time = time_sampled;
      foreach (tile.lines[i]) begin
        tile.lines[i].flushed = 1;
        tile.lines[i].flush_time = time_sampled;
      end
      for (int i = expected.size() - 1; i >= 0; i--) begin
        if (expected[i].flushed) begin
          expected.delete(i);
        end
      end
    endfunction

    function void flush_ack(int time_sampled);
      if (!flush_outstanding) begin
        fail("lsu_flush_ack without a flush outstanding");
        return;
      end
      flush_outstanding = 0;
      flushes[flushes.size() - 1].acknowledged = time_sampled;
      foreach (tiles[i]) begin
        if (tiles[i].flushed && tiles[i].flush_ack_time == NEVER) begin
          tiles[i].flush_ack_time = time_sampled;
          foreach (tiles[i].lines[j]) begin
            tiles[i].lines[j].flush_ack_time = time_sampled;
          end
          if (tag_owner[tiles[i].tag] == tiles[i]) begin
            tag_owner[tiles[i].tag] = null;
          end
        end
      end
    endfunction

    // Earliest edge at which the entry can be written, from the row and from bank space
    function int earliest_write(line_entry entry);
      int earliest;
      int older;
      int free_times[$];
      earliest = entry.parts[0].row_time + ROW_TO_WRITE;
      older = 0;
      for (int i = 0; i < bank_entries[entry.bank].size(); i++) begin
        line_entry other;
        other = bank_entries[entry.bank][i];
        if (other == entry) begin
          break;
        end
        older++;
        if (other.flushed) begin
          free_times.push_back(other.flush_time + 1);
        end else if (other.ack_time != NEVER) begin
          free_times.push_back(other.ack_time + 1);
        end
      end
      if (older >= ENTRIES) begin
        int needed;
        needed = older - ENTRIES + 1;
        if (free_times.size() < needed) begin
          return NEVER;
        end
        free_times.sort();
        earliest = max2(earliest, free_times[needed - 1] + 1);
      end
      return earliest;
    endfunction

    // Done state of a tile as read at edge check: 2 done, 1 unknown, 0 not done
    function int done_state(tile_record tile, int check, output string reason);
      reason = "";
      if (tile.done_seen && tile.done_time <= check + 1) begin
        return 2;
      end
      if (tile.rows_seen < tile.rows) begin
        reason = $sformatf("tile %0d has %0d of %0d rows", tile.tag, tile.rows_seen, tile.rows);
        return 0;
      end
      if (tile.last_row_time + ROW_TO_WRITE + 1 > check) begin
        reason = $sformatf("last row of tile %0d sampled at %0d", tile.tag, tile.last_row_time);
        return 0;
      end
      foreach (tile.pages[i]) begin
        if (!first_response.exists(tile.pages[i]) || first_response[tile.pages[i]] + XLATE_TO_ENTRY > check) begin
          reason = $sformatf("page %h of tile %0d not translated", tile.pages[i], tile.tag);
          return 0;
        end
      end
      foreach (tile.lines[i]) begin
        int written;
        written = earliest_write(tile.lines[i]);
        if (written == NEVER || written + 1 > check) begin
          reason = $sformatf("line %h of tile %0d waits for bank %0d space", tile.lines[i].va_line, tile.tag, tile.lines[i].bank);
          return 0;
        end
      end
      return 1;
    endfunction

    // Done report sampled at the LSU port
    function void done_report(tag_t tag, bit fault, int time_sampled);
      tile_record tile;
      string reason;
      tile = tag_owner[tag];
      if (tile == null || tile.drained_seen || (tile.flushed && tile.flush_ack_time != NEVER)) begin
        fail($sformatf("done report for tag %0d, which is not live", tag));
        return;
      end
      if (tile.flushed) begin
        return;
      end
      if (tile.done_seen) begin
        fail($sformatf("second done report for tag %0d", tag));
        return;
      end
      if (done_state(tile, time_sampled - 1, reason) == 0) begin
        fail($sformatf("done report for tag %0d too early: %s", tag, reason));
      end
      if (fault != tile.fault) begin
        fail($sformatf("done report for tag %0d has fault %0d, expected %0d", tag, fault, tile.fault));
      end
      tile.done_seen = 1;
      tile.done_time = time_sampled;
    endfunction

    // Drained report sampled at the LSU port
    function void drained_report(tag_t tag, int time_sampled);
      tile_record tile;
      if (committed_order.size() == 0) begin
        fail($sformatf("drained report for tag %0d with no committed tile", tag));
        return;
      end
      tile = committed_order[0];
      if (tile.tag != tag) begin
        fail($sformatf("drained report for tag %0d, expected tag %0d first", tag, tile.tag));
        return;
      end
      foreach (tile.lines[i]) begin
        if (tile.lines[i].ack_time == NEVER || tile.lines[i].ack_time >= time_sampled) begin
          fail($sformatf("drained report for tag %0d before line %h was acknowledged", tag, tile.lines[i].pa_line));
          return;
        end
      end
      void'(committed_order.pop_front());
      tile.drained_seen = 1;
      tile.drained_time = time_sampled;
      if (tag_owner[tag] == tile) begin
        tag_owner[tag] = null;
      end
    endfunction

    // Split entry at part index, as the engine did when a youngest-line copy was cleared
    function void split_entry(line_entry entry, int first);
      line_entry piece;
      tile_record owner;
      piece = new();
      piece.seq = entry.parts[first].seq;
      piece.tile = entry.tile;
      piece.bank = entry.bank;
      piece.va_line = entry.va_line;
      piece.pa_line = entry.pa_line;
      piece.fault = entry.fault;
      piece.poisoned = entry.poisoned;
      while (entry.parts.size() > first) begin
        piece.parts.push_back(entry.parts[first]);
        entry.parts.delete(first);
      end
      piece.parts[0].merged = 0;
      split_used[piece.bank * 65536 + piece.parts[0].split_event] = 1;
      piece.parts[0].split_event = -1;
      expected.insert(seq_position(expected, piece.seq), piece);
      bank_entries[piece.bank].insert(seq_position(bank_entries[piece.bank], piece.seq), piece);
      by_line[piece.pa_line].insert(seq_position(by_line[piece.pa_line], piece.seq), piece);
      foreach (tiles[i]) begin
        if (tiles[i].serial == piece.tile) begin
          owner = tiles[i];
        end
      end
      if (owner != null) begin
        owner.lines.push_back(piece);
      end
      if (youngest[piece.bank] == entry) begin
        youngest[piece.bank] = piece;
      end
      stat_splits++;
    endfunction

    function int seq_position(line_entry list[$], int seq);
      for (int i = 0; i < list.size(); i++) begin
        if (list[i].seq > seq) begin
          return i;
        end
      end
      return list.size();
    endfunction

    function bit data_equal(line_data_t a, line_data_t b, word_mask_t mask);
      for (int w = 0; w < LINE_WORDS; w++) begin
        if (mask[w] && a[32*w +: 32] !== b[32*w +: 32]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Line write sampled at the L2 port
    function void l2_write(line_addr_t line, line_data_t data, word_mask_t mask, bit full, bit poison, int time_sampled);
      line_entry entry;
      tile_record owner;
      int prefix;
      bit poison_expected;
      if (expected.size() == 0) begin
        fail($sformatf("L2 write of line %h with no line expected", line));
        return;
      end
      entry = expected[0];
      foreach (tiles[i]) begin
        if (tiles[i].serial == entry.tile) begin
          owner = tiles[i];
        end
      end
      if (owner == null || !owner.committed || owner.commit_time >= time_sampled) begin
        fail($sformatf("L2 write of line %h before its tile was committed", line));
      end
      if (entry.fault) begin
        fail($sformatf("L2 write of faulted line %h", entry.pa_line));
      end
      if (drain_disabled_at != NEVER && time_sampled > drain_disabled_at + SETTLE) begin
        fail($sformatf("L2 write of line %h while draining is disabled", line));
      end
      if (line != entry.pa_line) begin
        fail($sformatf("L2 write of line %h, expected line %h (tile %0d)", line, entry.pa_line, owner.tag));
        void'(expected.pop_front());
        return;
      end

      // Find the prefix of parts that this write carries
      prefix = -1;
      for (int last = entry.parts.size(); last >= 1; last--) begin
        if (last < entry.parts.size()) begin
          int event_id;
          event_id = entry.parts[last].split_event;
          if (event_id < 0 || split_used.exists(entry.bank * 65536 + event_id)) begin
            continue;
          end
        end
        if (mask == entry.mask_between(0, last) && data_equal(data, entry.data_between(0, last), mask)) begin
          prefix = last;
          break;
        end
      end
      if (prefix < 0) begin
        word_mask_t want_mask;
        line_data_t want_data;
        want_mask = entry.mask_between(0, entry.parts.size());
        want_data = entry.data_between(0, entry.parts.size());
        if (mask != want_mask) begin
          fail($sformatf("L2 write of line %h has mask %h, expected %h", line, mask, want_mask));
        end else begin
          for (int w = 0; w < LINE_WORDS; w++) begin
            if (mask[w] && data[32*w +: 32] !== want_data[32*w +: 32]) begin
              fail($sformatf("L2 write of line %h word %0d is %h, expected %h", line, w, data[32*w +: 32], want_data[32*w +: 32]));
              break;
            end
          end
        end
        prefix = entry.parts.size();
      end else if (prefix < entry.parts.size()) begin
        split_entry(entry, prefix);
      end
      if (full != (mask == '1)) begin
        fail($sformatf("L2 write of line %h has full %0d with mask %h", line, full, mask));
      end
      poison_expected = entry.poisoned && ctrl[0];
      if (poison != poison_expected) begin
        fail($sformatf("L2 write of line %h has poison %0d, expected %0d", line, poison, poison_expected));
      end
      if (poison) begin
        parity_errors++;
      end

      // Apply the write to the memory image
      if (!memory.exists(line)) begin
        memory[line] = '0;
      end
      for (int w = 0; w < LINE_WORDS; w++) begin
        if (mask[w]) begin
          memory[line][32*w +: 32] = data[32*w +: 32];
        end
      end
      void'(expected.pop_front());
      entry.drained = 1;
      entry.drain_time = time_sampled;
      unacknowledged.push_back(entry);
      stat_writes++;
    endfunction

    function void l2_ack(int time_sampled);
      line_entry entry;
      if (unacknowledged.size() == 0) begin
        fail("bench acknowledged a write it never received");
        return;
      end
      entry = unacknowledged.pop_front();
      entry.ack_time = time_sampled;
    endfunction

    // L2 writes lost to a core reset are never acknowledged
    function void drop_unacknowledged();
      unacknowledged.delete();
    endfunction

    function tile_record tile_of(line_entry entry);
      foreach (tiles[i]) begin
        if (tiles[i].serial == entry.tile) begin
          return tiles[i];
        end
      end
      return null;
    endfunction

    // Entry holds a translated line at edge at: 2 certainly, 1 perhaps, 0 not
    function int presence(line_entry entry, int at);
      tile_record owner;
      int written;
      owner = tile_of(entry);
      if (entry.fault || owner == null) begin
        return 0;
      end
      if (entry.ack_time != NEVER && entry.ack_time + SETTLE <= at) begin
        return 0;
      end
      if (entry.flushed && entry.flush_ack_time <= at) begin
        return 0;
      end
      written = earliest_write(entry);
      if (written == NEVER || written > at) begin
        return 0;
      end
      if (!owner.done_seen || owner.done_time > at) begin
        return 1;
      end
      if (entry.ack_time != NEVER && entry.ack_time + 1 <= at) begin
        return 1;
      end
      if (entry.flushed && entry.flush_time + 1 <= at) begin
        return 1;
      end
      return 2;
    endfunction

    // Entry counts as older than the load at edge at: 2 certainly, 1 perhaps, 0 not
    function int older_state(line_entry entry, forward_t query, int at);
      tile_record owner;
      owner = tile_of(entry);
      if (query.older && at_or_before(owner.tag, query.tag)) begin
        return 2;
      end
      if (owner.committed && owner.commit_time + SETTLE <= at) begin
        return 2;
      end
      if (owner.committed && owner.commit_time + 1 <= at) begin
        return 1;
      end
      return 0;
    endfunction

    function int min2(int a, int b);
      return (a < b) ? a : b;
    endfunction

    // Forwarding response checked against the rules at its compare edge
    function void forward(forward_t query);
      int check;
      int compare;
      bit retry_possible;
      bit retry_required;
      string retry_reason;
      line_entry candidates[$];
      int eligible[$];
      check = query.answered - FWD_LATENCY;
      compare = check + 1;

      // Retry while a flush is in progress
      retry_possible = 0;
      retry_required = 0;
      retry_reason = "";
      foreach (flushes[i]) begin
        int ack;
        ack = flushes[i].acknowledged;
        if (check >= flushes[i].sampled && check <= ((ack == NEVER) ? NEVER : ack + 3)) begin
          retry_possible = 1;
        end
        if (flushes[i].effective && check >= flushes[i].sampled + 2 && (ack == NEVER || check <= ack - 3)) begin
          retry_required = 1;
          retry_reason = "flush in progress";
        end
      end

      // Retry while an older uncommitted tile is not done
      if (query.older) begin
        foreach (tiles[i]) begin
          tile_record tile;
          int state;
          string reason;
          tile = tiles[i];
          if (!at_or_before(tile.tag, query.tag) || tile.desc_time > check) begin
            continue;
          end
          if (tile.drained_seen && tile.drained_time <= check) begin
            continue;
          end
          if (tile.flushed && tile.flush_ack_time <= check) begin
            continue;
          end
          if (tile.committed && tile.commit_time < check) begin
            continue;
          end
          state = done_state(tile, check, reason);
          if (state < 2) begin
            retry_possible = 1;
          end
          if (state == 0 && tile.desc_time <= check && !(tile.flushed && tile.flush_time <= check + 1)) begin
            retry_required = 1;
            retry_reason = reason;
          end
        end
      end

      if (query.status == FWD_RETRY) begin
        stat_retries++;
        retries++;
        if (!retry_possible) begin
          fail($sformatf("query of line %h (older %0d tag %0d) sampled at %0d answered retry, which no rule allows", query.line, query.older, query.tag, query.sampled));
        end else if (retry_required) begin
          stat_required_retries++;
          if (retry_reason.len() > 20 && retry_reason.substr(0, 3) == "line") begin
            stat_blocked_retries++;
          end
        end
        return;
      end
      if (query.status != FWD_HIT && query.status != FWD_MISS) begin
        fail($sformatf("query of line %h answered status %0d", query.line, query.status));
        return;
      end
      if (retry_required) begin
        fail($sformatf("query of line %h (older %0d tag %0d) sampled at %0d answered %0d, expected retry: %s", query.line, query.older, query.tag, query.sampled, query.status, retry_reason));
        return;
      end

      // Eligible entries of the line at the compare edge
      if (by_line.exists(query.line)) begin
        for (int i = 0; i < by_line[query.line].size(); i++) begin
          line_entry entry;
          int present;
          int older;
          entry = by_line[query.line][i];
          present = presence(entry, compare);
          older = older_state(entry, query, compare);
          candidates.push_back(entry);
          eligible.push_back(min2(present, older));
        end
      end

      if (query.status == FWD_MISS) begin
        stat_misses++;
        foreach (candidates[i]) begin
          if (eligible[i] == 2) begin
            fail($sformatf("query of line %h sampled at %0d answered miss, but the entry of tile %0d matches", query.line, query.sampled, tile_of(candidates[i]).tag));
            return;
          end
        end
        return;
      end

      // A hit names the youngest eligible entry
      stat_hits++;
      if (query.multi) begin
        stat_multi++;
      end
      for (int i = candidates.size() - 1; i >= 0; i--) begin
        line_entry entry;
        entry = candidates[i];
        if (eligible[i] > 0) begin
          int first;
          first = 0;
          for (int start = 0; start < entry.parts.size(); start++) begin
            if (start > 0 && entry.parts[start].split_event < 0) begin
              continue;
            end
            if (query.mask == entry.mask_between(start, entry.parts.size()) && data_equal(query.data, entry.data_between(start, entry.parts.size()), query.mask)) begin
              bit older_certain;
              bit older_possible;
              older_certain = 0;
              older_possible = (start > 0);
              for (int j = 0; j < i; j++) begin
                if (eligible[j] == 2) begin
                  older_certain = 1;
                end
                if (eligible[j] > 0) begin
                  older_possible = 1;
                end
              end
              if (!entry.has_split_candidate()) begin
                if (query.multi && !older_possible) begin
                  fail($sformatf("query of line %h sampled at %0d has multi set with no older match", query.line, query.sampled));
                end
                if (!query.multi && older_certain) begin
                  fail($sformatf("query of line %h sampled at %0d has multi clear with an older match", query.line, query.sampled));
                end
              end
              if (query.poison != (entry.poisoned && ctrl[0])) begin
                fail($sformatf("query of line %h sampled at %0d has poison %0d, expected %0d", query.line, query.sampled, query.poison, entry.poisoned && ctrl[0]));
              end
              if (query.poison) begin
                parity_errors++;
              end
              if (entry.drained && entry.drain_time <= compare && (entry.ack_time == NEVER || entry.ack_time > query.answered)) begin
                stat_unacked_hits++;
              end
              return;
            end
          end
        end
        if (eligible[i] == 2) begin
          break;
        end
      end
      fail($sformatf("query of line %h (older %0d tag %0d) sampled at %0d hit with mask %h, which matches no eligible entry (%0d entries hold the line)", query.line, query.older, query.tag, query.sampled, query.mask, candidates.size()));
    endfunction

    // Snoop response checked against the entries at its compare edge
    function void snoop(line_addr_t line, bit hit, int sampled);
      int compare;
      bit hit_certain;
      bit hit_possible;
      compare = sampled + 1;
      hit_certain = 0;
      hit_possible = 0;
      if (by_line.exists(line)) begin
        for (int i = 0; i < by_line[line].size(); i++) begin
          int present;
          present = presence(by_line[line][i], compare);
          if (present == 2) begin
            hit_certain = 1;
          end
          if (present > 0) begin
            hit_possible = 1;
          end
        end
      end
      stat_snoops++;
      if (hit) begin
        stat_snoop_hits++;
      end
      if (hit && !hit_possible) begin
        fail($sformatf("snoop of line %h sampled at %0d hit, but no entry holds the line", line, sampled));
      end
      if (!hit && hit_certain) begin
        fail($sformatf("snoop of line %h sampled at %0d missed a buffered line", line, sampled));
      end
    endfunction

    // Drop entries and tiles that no check can reach any more
    function void prune(int time_now);
      int horizon;
      horizon = time_now - 4 * SETTLE - 64;
      for (int b = 0; b < BANKS; b++) begin
        while (bank_entries[b].size() > 0) begin
          line_entry entry;
          entry = bank_entries[b][0];
          if ((entry.ack_time != NEVER && entry.ack_time < horizon) || (entry.flushed && entry.flush_ack_time < horizon)) begin
            void'(bank_entries[b].pop_front());
          end else begin
            break;
          end
        end
      end
      foreach (by_line[line]) begin
        for (int i = by_line[line].size() - 1; i >= 0; i--) begin
          line_entry entry;
          entry = by_line[line][i];
          if ((entry.ack_time != NEVER && entry.ack_time < horizon) || (entry.flushed && entry.flush_ack_time < horizon)) begin
            by_line[line].delete(i);
          end
        end
      end
      while (tiles.size() > 0) begin
        tile_record tile;
        tile = tiles[0];
        if ((tile.drained_seen && tile.drained_time < horizon) || (tile.flushed && tile.flush_ack_time < horizon)) begin
          bit reachable;
          reachable = 0;
          foreach (tile.lines[i]) begin
            for (int j = 0; j < bank_entries[tile.lines[i].bank].size(); j++) begin
              if (bank_entries[tile.lines[i].bank][j] == tile.lines[i]) begin
                reachable = 1;
              end
            end
          end
          if (reachable) begin
            break;
          end
          void'(tiles.pop_front());
        end else begin
          break;
        end
      end
      while (flushes.size() > 1 && flushes[0].acknowledged < horizon) begin
        void'(flushes.pop_front());
      end
    endfunction

    // Lines buffered in the engine, as STATUS counts them, when nothing is in flight
    function int buffered_lines(output int unresolved);
      int count;
      count = 0;
      unresolved = 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < bank_entries[b].size(); i++) begin
          line_entry entry;
          entry = bank_entries[b][i];
          if (entry.ack_time == NEVER && !entry.flushed) begin
            count++;
            for (int p = 1; p < entry.parts.size(); p++) begin
              if (entry.parts[p].split_event >= 0) begin
                unresolved++;
              end
            end
          end
        end
      end
      return count;
    endfunction

    function int live_tiles();
      int count;
      count = 0;
      for (int t = 0; t < TILES; t++) begin
        if (live_tile(tag_t'(t)) != null) begin
          count++;
        end
      end
      return count;
    endfunction

    // Register read checked when no event is in flight
    function void check_register(int number, bit error, logic [31:0] value);
      int low;
      int high;
      int unresolved;
      int lines;
      int live;
      if (number > REG_RETRIES) begin
        if (!error) begin
          fail($sformatf("read of register %0d, which does not exist, gave no error", number));
        end
        return;
      end
      if (error) begin
        fail($sformatf("read of register %0d gave an error response", number));
        return;
      end
      case (number)
        REG_ID: low = ID_VALUE;
        REG_CTRL: low = ctrl;
        REG_ERR_PARITY: low = parity_errors;
        REG_ERR_PROTOCOL: low = protocol_errors;
        REG_RETRIES: low = retries;
        default: low = 0;
      endcase
      high = low;
      case (number)
        REG_ERR_FAULT: begin
          low = fault_responses_certain;
          high = fault_responses_all;
        end
        REG_FLUSHES: begin
          low = flushes_effective;
          high = flushes_total;
        end
        default: ;
      endcase
      if (number >= REG_ERR_PARITY) begin
        low = min2(low, 16'hffff);
        high = min2(high, 16'hffff);
      end
      if (number == REG_STATUS) begin
        lines = buffered_lines(unresolved);
        live = live_tiles();
        if (value[9:0] < lines || value[9:0] > lines + unresolved) begin
          fail($sformatf("STATUS shows %0d buffered lines, expected %0d", value[9:0], lines));
        end
        if (value[16] != 0) begin
          fail("STATUS shows a flush in progress with none outstanding");
        end
        if (value[21] != (live > 0) || value[20:17] != ((live > 0) ? live - 1 : 0)) begin
          fail($sformatf("STATUS shows live field %0d and any %0d, expected %0d live tiles", value[20:17], value[21], live));
        end
        if (value[15:10] != 0 || value[31:22] != 0) begin
          fail($sformatf("STATUS has unused bits set: %h", value));
        end
        return;
      end
      if (value < low || value > high) begin
        if (low == high) begin
          fail($sformatf("register %0d reads %h, expected %h", number, value, low));
        end else begin
          fail($sformatf("register %0d reads %0d, expected %0d to %0d", number, value, low, high));
        end
      end
    endfunction

    // Register write as it takes effect in the core domain
    function void write_register(int number, logic [31:0] value, int time_done);
      case (number)
        REG_CTRL: begin
          if (ctrl[1] && !value[1]) begin
            drain_disabled_at = time_done;
          end
          if (value[1]) begin
            drain_disabled_at = NEVER;
          end
          ctrl = {29'b0, value[2:0]};
          ctrl_changed = time_done;
        end
        REG_ERR_PARITY: parity_errors = 0;
        REG_ERR_FAULT: begin
          fault_responses_certain = 0;
          fault_responses_all = 0;
        end
        REG_ERR_PROTOCOL: protocol_errors = 0;
        REG_FLUSHES: begin
          flushes_effective = 0;
          flushes_total = 0;
        end
        REG_RETRIES: retries = 0;
        default: ;
      endcase
    endfunction

    // Work the model still expects from the engine
    function int lines_pending();
      return expected.size() + unacknowledged.size();
    endfunction

  endclass

endpackage
