// Testbench agents and environment
package tsb_tb_pkg;

  import tsb_pkg::*;
  import tsb_ref_model::*;

  // Cycles after rst_n falls before outputs are judged
  localparam int RESET_GRACE = 6;

  // Cycles allowed at the end of a run for the last forwarding responses
  localparam int FWD_STARVATION = 5000;

  // Refusals of a query at the head of the query queue, and the latency of any query
  localparam int FWD_REFUSAL_LIMIT = 15;
  localparam int FWD_LATENCY_LIMIT = 69;

  // A drain is certainly wanted this many edges after its commit, credit or CTRL write
  localparam int DRAIN_COMMIT_MARGIN = 16;
  localparam int DRAIN_CREDIT_MARGIN = 8;
  localparam int DRAIN_SETTLE_MARGIN = 64;

  // Committed lines waiting above which the drain loses no slot to a write. The engine's own threshold
  // is 32, and the margin covers the drains in flight and the commits that the bench sees late.
  localparam int BACKLOG_CHECK_LINES = 40;

  // Random numbers that depend only on the run's seed
  class tsb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1234_5678;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_data_t line_data();
      line_data_t data;
      for (int w = 0; w < LINE_WORDS; w++) begin
        data[32*w +: 32] = next();
      end
      return data;
    endfunction
  endclass

  // Core-domain inputs of the engine
  typedef struct packed {
    logic mx_row_valid;
    logic [TILE_BITS-1:0] mx_row_tag;
    logic [3:0] mx_row_index;
    logic [LINE_BITS-1:0] mx_row_data;
    logic mx_ready;
    logic lsu_desc_valid;
    logic [TILE_BITS-1:0] lsu_desc_tag;
    logic [VA_BITS-1:0] lsu_desc_base;
    logic [31:0] lsu_desc_stride;
    logic [3:0] lsu_desc_rows;
    logic [3:0] lsu_desc_words;
    logic lsu_commit_valid;
    logic [TILE_BITS-1:0] lsu_commit_tag;
    logic lsu_flush_valid;
    logic [TILE_BITS-1:0] lsu_flush_tag;
    logic lsu_query_valid;
    logic [LINE_ADDR_BITS-1:0] lsu_query_line;
    logic lsu_query_older;
    logic [TILE_BITS-1:0] lsu_query_tag;
    logic tlb_req_ready;
    logic tlb_resp_valid;
    logic [SLOT_BITS-1:0] tlb_resp_slot;
    logic [PPN_BITS-1:0] tlb_resp_ppn;
    logic tlb_resp_fault;
    logic tlb_inval;
    logic l2_credit;
    logic l2_ack;
    logic l2_snoop_valid;
    logic [LINE_ADDR_BITS-1:0] l2_snoop_line;
  } core_in_t;

  // Core-domain outputs of the engine
  typedef struct packed {
    logic mx_credit;
    logic lsu_ready;
    logic lsu_flush_ack;
    logic lsu_done_valid;
    logic [TILE_BITS-1:0] lsu_done_tag;
    logic lsu_done_fault;
    logic lsu_drained_valid;
    logic [TILE_BITS-1:0] lsu_drained_tag;
    logic lsu_query_ready;
    logic lsu_fwd_valid;
    logic [1:0] lsu_fwd_status;
    logic [LINE_BITS-1:0] lsu_fwd_data;
    logic [LINE_WORDS-1:0] lsu_fwd_mask;
    logic lsu_fwd_multi;
    logic lsu_fwd_poison;
    logic tlb_req_valid;
    logic [SLOT_BITS-1:0] tlb_req_slot;
    logic [PPN_BITS-1:0] tlb_req_vpn;
    logic l2_ready;
    logic l2_wr_valid;
    logic [LINE_ADDR_BITS-1:0] l2_wr_line;
    logic [LINE_BITS-1:0] l2_wr_data;
    logic [LINE_WORDS-1:0] l2_wr_mask;
    logic l2_wr_full;
    logic l2_wr_poison;
    logic l2_snoop_resp_valid;
    logic l2_snoop_resp_hit;
  } core_out_t;

  // One packet on the register ring
  typedef struct packed {
    logic valid;
    logic write;
    logic resp;
    logic error;
    logic [5:0] id;
    logic [3:0] addr;
    logic [31:0] data;
  } ring_packet_t;

  // Readies of the engine as they stand between two edges
  typedef struct packed {
    logic lsu_ready;
    logic lsu_query_ready;
    logic l2_ready;
  } ready_view_t;

  typedef class tsb_env;

  // A tile store as the core sees it
  class bench_tile;
    tag_t tag;
    address_t base;
    int stride;
    int rows;
    int words;
    bit allocated;
    bit desc_driven;
    bit desc_sent;
    int allocate_time;
    int desc_time;
    int rows_sent;
    int row_limit;
    int extra_rows;
    int extra_rows_sent;
    bit done_seen;
    int done_time;
    bit fault;
    bit committed;
    bit commit_hold;
    bit flushed;
    bit drained;

    function new(address_t base_address, int row_stride, int row_count, int word_count);
      base = base_address;
      stride = row_stride;
      rows = row_count;
      words = word_count;
      allocated = 0;
      desc_driven = 0;
      desc_sent = 0;
      allocate_time = NEVER;
      desc_time = NEVER;
      rows_sent = 0;
      row_limit = 16;
      extra_rows = 0;
      extra_rows_sent = 0;
      done_seen = 0;
      done_time = NEVER;
      fault = 0;
      committed = 0;
      commit_hold = 0;
      flushed = 0;
      drained = 0;
    endfunction

    function address_t row_address(int index);
      return base + address_t'(longint'(index) * longint'(stride));
    endfunction
  endclass

  // Edges at which a row may write its banks: from its credit until the next row leaves the queue
  typedef struct {
    int banks;
    int first;
    int last;
    bit open;
  } write_window_t;

  // Query waiting for its response
  typedef struct {
    forward_t query;
    int bank;
  } query_record_t;

  // Matrix unit: rows on credits
  class matrix_agent;
    tsb_env env;
    int credits;
    int credits_since_reset;
    int gap_percent;
    bit rows_before_descriptor;
    int credit_delay;
    int credits_arriving[$];
    int row_edge;
    int credit_edge;
    int ready_delay;
    int ready_at;
    bit ready;
    int rows_accepted;
    bit driving;
    bench_tile driven_tile;
    int driven_index;
    line_data_t driven_data;
    int uncredited_banks[$];
    int uncredited_parts[$];
    int uncredited_times[$];

    function new(tsb_env owner);
      env = owner;
      gap_percent = 0;
      rows_before_descriptor = 0;
      credit_delay = 0;
      ready_delay = 0;
      reset();
    endfunction

    function void reset();
      credits = 0;
      credits_since_reset = 0;
      ready = 0;
      ready_at = NEVER;
      driving = 0;
      rows_accepted = 0;
      credits_arriving.delete();
      row_edge = NEVER;
      credit_edge = NEVER;
      uncredited_banks.delete();
      uncredited_parts.delete();
      uncredited_times.delete();
    endfunction

    function void sample(core_out_t out);
      if (driving) begin
        env.model.row(driven_tile.tag, driven_index, driven_data, env.cycle);
        rows_accepted++;
        row_edge = env.cycle;
        env.rows_total++;
        remember_banks(driven_tile, driven_index);
      end
      driving = 0;
      if (out.mx_credit) begin
        if (!ready) begin
          env.fail("mx_credit returned while mx_ready is low");
        end
        credit_edge = env.cycle;
        if (credit_delay > 0) begin
          credits_arriving.push_back(env.cycle + credit_delay);
        end else begin
          credits++;
        end
        credits_since_reset++;
        if (credits + credits_arriving.size() > MX_CREDITS) begin
          env.fail($sformatf("matrix credits reached %0d, above the queue's %0d", credits + credits_arriving.size(), MX_CREDITS));
        end
        if (credits_since_reset <= 2 * MX_CREDITS) begin
          env.credit_unplaced();
        end
        if (credits_since_reset > MX_CREDITS && uncredited_banks.size() > 0) begin
          env.row_left_queue(uncredited_banks.pop_front(), uncredited_parts.pop_front(), uncredited_times.pop_front());
        end
      end
    endfunction

    // Banks of a row's parts, kept to place its bank write in time
    function void remember_banks(bench_tile tile, int index);
      address_t va;
      int offset;
      int banks;
      va = tile.row_address(index);
      offset = va[5:2];
      banks = 1 << bank_of(va[47:6]);
      if (offset + tile.words > LINE_WORDS) begin
        banks = banks | (1 << bank_of(va[47:6] + 1));
      end
      uncredited_banks.push_back(banks);
      uncredited_times.push_back(env.cycle);
      uncredited_parts.push_back((offset + tile.words > LINE_WORDS && va[11:6] == 6'h3f) ? 2 : 1);
      env.remember_line(va[47:6]);
      if (offset + tile.words > LINE_WORDS) begin
        env.remember_line(va[47:6] + 1);
      end
    endfunction

    function void drive(ref core_in_t next);
      bench_tile tile;
      bit gap;
      next.mx_ready = ready;
      next.mx_row_valid = 0;
      if (ready_at != NEVER && env.cycle >= ready_at) begin
        if (!ready) begin
          env.mx_ready_rise = env.cycle;
        end
        ready = 1;
        next.mx_ready = 1;
      end

      // A slower matrix unit passes each credit through registers of its own before it sends a row on it
      while (credits_arriving.size() > 0 && credits_arriving[0] <= env.cycle) begin
        void'(credits_arriving.pop_front());
        credits++;
      end
      gap = env.rng.chance(gap_percent);
      if (credits == 0 || !env.core_running() || gap) begin
        return;
      end

      // Next row in program order
      tile = null;
      foreach (env.lsu.tiles[i]) begin
        if (!env.lsu.tiles[i].flushed && env.lsu.tiles[i].allocated) begin
          if (!env.lsu.tiles[i].desc_driven && !rows_before_descriptor) begin
            break;
          end
          if (env.lsu.tiles[i].rows_sent < env.lsu.tiles[i].rows || env.lsu.tiles[i].extra_rows_sent < env.lsu.tiles[i].extra_rows) begin
            tile = env.lsu.tiles[i];
            break;
          end
        end
      end
      if (tile == null || tile.rows_sent >= tile.row_limit) begin
        return;
      end
      if (tile.rows_sent < tile.rows) begin
        driven_index = tile.rows_sent;
        tile.rows_sent++;
      end else begin
        // The first extra row takes the last index, and the rest count up from the row count
        driven_index = (tile.extra_rows_sent == 0) ? 15 : tile.rows + (tile.extra_rows_sent - 1) % (16 - tile.rows);
        tile.extra_rows_sent++;
        env.protocol_injected++;
      end
      driving = 1;
      driven_tile = tile;
      driven_data = env.rng.line_data();
      credits--;
      next.mx_row_valid = 1;
      next.mx_row_tag = tile.tag;
      next.mx_row_index = 4'(driven_index);
      next.mx_row_data = driven_data;
    endfunction
  endclass

  // Core side: descriptors, commits, flushes, queries and their reports
  class lsu_agent;
    tsb_env env;
    bench_tile backlog[$];
    bench_tile tiles[$];
    tag_t next_tag;
    bit tag_live[TILES];
    int max_live;
    int desc_delay;
    int commit_delay;
    int query_percent;
    int query_older_percent;
    int weight_recent;
    int weight_head;
    int weight_unacked;
    int flush_percent;
    bit auto_flush_faults;
    bit flush_pending;
    bit flush_outstanding;
    bit flush_driven;
    bit flush_rollback;
    tag_t flush_tag;
    int flush_drive_at;
    int flush_request;
    int flushes_sent;
    int flushes_effective;
    bit commit_request_valid;
    int inject_bad_commit;
    int inject_duplicate;
    int inject_commit_tag;
    int idle_commit_tags[$];
    bit inject_excess;
    bit driven_desc;
    bench_tile driven_desc_tile;
    bit driven_commit;
    bench_tile driven_commit_tile;
    tag_t driven_commit_tag;
    bit query_valid;
    forward_t query;
    int query_bank;
    bench_tile desc_query_tile;
    line_addr_t desc_query_line;
    forward_t last_response;
    query_record_t pending[$];
    tag_t last_drained_tag;
    bit any_drained;
    line_addr_t query_targets[$];
    int query_target_tag;
    bit query_target_older;
    bench_tile timed_tile;
    int timed_edge;
    int contended_max;
    int uncontended_max;
    int uncontended_count;
    int contended_count;
    int wait_max;
    int last_answer_time;
    int responses;

    function new(tsb_env owner);
      env = owner;
      max_live = MAX_LIVE_TILES;
      desc_delay = 0;
      commit_delay = 0;
      query_percent = 0;
      query_older_percent = 70;
      weight_recent = 50;
      weight_head = 20;
      weight_unacked = 15;
      flush_percent = 0;
      auto_flush_faults = 1;
      inject_bad_commit = 0;
      inject_duplicate = 0;
      inject_commit_tag = -1;
      inject_excess = 0;
      flushes_sent = 0;
      flushes_effective = 0;
      contended_max = 0;
      uncontended_max = 0;
      uncontended_count = 0;
      contended_count = 0;
      wait_max = 0;
      query_target_tag = -1;
      query_target_older = 1;
      desc_query_tile = null;
      responses = 0;
      reset();
    endfunction

    function void reset();
      tiles.delete();
      next_tag = 0;
      for (int t = 0; t < TILES; t++) begin
        tag_live[t] = 0;
      end
      flush_pending = 0;
      flush_outstanding = 0;
      flush_driven = 0;
      flush_request = -1;
      commit_request_valid = 0;
      driven_desc = 0;
      driven_commit = 0;
      query_valid = 0;
      pending.delete();
      any_drained = 0;
      last_answer_time = 0;
      query_targets.delete();
      timed_tile = null;
    endfunction

    function int live_count();
      int count;
      count = 0;
      for (int t = 0; t < TILES; t++) begin
        count += tag_live[t];
      end
      return count;
    endfunction

    function bench_tile find(tag_t tag);
      foreach (tiles[i]) begin
        if (tiles[i].tag == tag && !tiles[i].drained) begin
          return tiles[i];
        end
      end
      return null;
    endfunction

    function void sample(core_out_t out, core_in_t driven);
      bench_tile tile;

      // Transfers that this agent drove for this edge
      if (driven_desc) begin
        if (driven_desc_tile == null) begin
          env.model.descriptor(driven.lsu_desc_tag, driven.lsu_desc_base, int'(driven.lsu_desc_stride), 1, 1, env.cycle);
        end else begin
          driven_desc_tile.desc_sent = 1;
          driven_desc_tile.desc_time = env.cycle;
          env.model.descriptor(driven_desc_tile.tag, driven_desc_tile.base, driven_desc_tile.stride, driven_desc_tile.rows, driven_desc_tile.words, env.cycle);
        end
      end
      if (driven_commit) begin
        env.model.commit(driven_commit_tag, env.cycle);
        if (driven_commit_tile != null) begin
          driven_commit_tile.committed = 1;
        end
      end
      if (flush_driven) begin
        env.model.flush(flush_tag, env.cycle);
        env.flush_sampled(env.cycle);
        flushes_sent++;
      end
      if (query_valid && out.lsu_query_ready) begin
        query_record_t record;
        record.query = query;
        record.query.sampled = env.cycle;
        record.bank = query_bank;
        pending.push_back(record);
        query_valid = 0;
      end
      driven_desc = 0;
      driven_commit = 0;
      flush_driven = 0;

      // Reports from the engine
      if (out.lsu_done_valid) begin
        env.model.done_report(out.lsu_done_tag, out.lsu_done_fault, env.cycle);
        tile = find(out.lsu_done_tag);
        if (tile != null && !tile.flushed) begin
          tile.done_seen = 1;
          tile.done_time = env.cycle;
          tile.fault = out.lsu_done_fault;
        end
      end
      if (out.lsu_drained_valid) begin
        env.model.drained_report(out.lsu_drained_tag, env.cycle);
        tile = find(out.lsu_drained_tag);
        if (tile != null) begin
          tile.drained = 1;
          tag_live[tile.tag] = 0;
          last_drained_tag = tile.tag;
          any_drained = 1;
          env.tiles_drained++;
          env.drained_rows += tile.rows;
        end
        for (int i = tiles.size() - 1; i >= 0; i--) begin
          if (tiles[i].drained) begin
            tiles.delete(i);
          end
        end
      end
      if (out.lsu_flush_ack) begin
        env.model.flush_ack(env.cycle);
        if (!flush_outstanding) begin
          env.fail("lsu_flush_ack with no flush sent");
        end
        flush_outstanding = 0;
        for (int i = tiles.size() - 1; i >= 0; i--) begin
          if (tiles[i].flushed) begin
            tag_live[tiles[i].tag] = 0;
            tiles.delete(i);
          end
        end
        if (flush_rollback) begin
          next_tag = flush_tag;
        end
      end
      if (out.lsu_fwd_valid) begin
        answer(out);
      end
    endfunction

    // Forwarding response against the oldest query
    function void answer(core_out_t out);
      query_record_t record;
      int latency;
      int head;
      int refusals;
      bit contended;
      if (pending.size() == 0) begin
        env.fail("lsu_fwd_valid with no query outstanding");
        return;
      end
      record = pending.pop_front();
      record.query.answered = env.cycle;
      record.query.status = out.lsu_fwd_status;
      record.query.data = out.lsu_fwd_data;
      record.query.mask = out.lsu_fwd_mask;
      record.query.multi = out.lsu_fwd_multi;
      record.query.poison = out.lsu_fwd_poison;
      latency = env.cycle - record.query.sampled;
      if (latency < FWD_LATENCY) begin
        env.fail($sformatf("query sampled at %0d answered after %0d cycles, below the pipeline's %0d", record.query.sampled, latency, FWD_LATENCY));
      end
      if (out.lsu_fwd_status == FWD_HIT && ($isunknown(out.lsu_fwd_mask) || $isunknown(out.lsu_fwd_multi) || $isunknown(out.lsu_fwd_poison))) begin
        env.fail("forwarding hit with unknown mask or flags");
      end
      // Credits returned after mx_ready rises do not place row writes in time
      contended = env.port_busy(record.bank, record.query.sampled + 3) || last_answer_time > record.query.sampled + FWD_LATENCY - 1 ||
                  record.query.sampled < env.mx_ready_rise + 100;

      // A query leaves the head 5 edges before its response, and reaches it when accepted or when the one ahead left
      head = max2(record.query.sampled, last_answer_time - (FWD_LATENCY - 1));
      refusals = env.cycle - head - FWD_LATENCY;
      if (refusals > wait_max) begin
        wait_max = refusals;
      end
      if (refusals >= FWD_REFUSAL_LIMIT) begin
        env.overdue_answers.push_back(env.cycle);
      end
      if (refusals > FWD_REFUSAL_LIMIT) begin
        env.fail($sformatf("query of line %h (bank %0d) sampled at %0d reached the head at %0d and waited %0d cycles for its read slot, above the limit of %0d",
                 record.query.line, record.bank, record.query.sampled, head, refusals, FWD_REFUSAL_LIMIT));
      end
      last_answer_time = env.cycle;
      if (contended) begin
        contended_count++;
        if (latency > contended_max) begin
          contended_max = latency;
        end
      end else begin
        uncontended_count++;
        if (latency > uncontended_max) begin
          uncontended_max = latency;
        end
        if (latency > FWD_LATENCY) begin
          env.fail($sformatf("query of line %h (bank %0d) sampled at %0d met no contention but took %0d cycles; %s",
                   record.query.line, record.bank, record.query.sampled, latency, env.port_history(record.bank, record.query.sampled)));
        end
      end
      responses++;
      last_response = record.query;
      env.model.forward(record.query);
    endfunction

    // Flush tag and every younger tile, from the next cycle on
    function void start_flush(bench_tile target);
      bit found;
      found = 0;
      foreach (tiles[i]) begin
        if (tiles[i] == target) begin
          found = 1;
        end
        if (found && !tiles[i].committed) begin
          tiles[i].flushed = 1;
        end
      end
      flush_tag = target.tag;
      flush_rollback = 1;
      flush_pending = 1;
      flush_outstanding = 1;
      flush_drive_at = env.cycle + 1;
    endfunction

    function bit draw_flush();
      bit flush;
      flush = env.rng.chance(flush_percent);
      return flush;
    endfunction

    function bench_tile oldest_uncommitted();
      foreach (tiles[i]) begin
        if (!tiles[i].committed && !tiles[i].flushed) begin
          return tiles[i];
        end
      end
      return null;
    endfunction

    function void drive(ref core_in_t next, input ready_view_t ready);
      bench_tile tile;
      bit new_query;
      next.lsu_desc_valid = 0;
      next.lsu_commit_valid = 0;
      next.lsu_flush_valid = 0;
      if (!env.core_running()) begin
        next.lsu_query_valid = 0;
        query_valid = 0;
        return;
      end

      // Flush decided in the previous cycle
      if (flush_pending && env.cycle >= flush_drive_at && ready.lsu_ready) begin
        next.lsu_flush_valid = 1;
        next.lsu_flush_tag = flush_tag;
        flush_driven = 1;
        flush_pending = 0;
      end

      // Decide a flush
      if (!flush_outstanding && ready.lsu_ready) begin
        tile = oldest_uncommitted();
        if (auto_flush_faults && tile != null && tile.done_seen && tile.fault) begin
          start_flush(tile);
        end else if (flush_request >= 0) begin
          tile = find(tag_t'(flush_request));
          if (tile != null && !tile.committed && !tile.flushed) begin
            start_flush(tile);
          end else begin
            flush_tag = tag_t'(flush_request);
            flush_rollback = 0;
            flush_pending = 1;
            flush_outstanding = 1;
            flush_drive_at = env.cycle + 1;
          end
          flush_request = -1;
        end else if (flush_percent > 0 && draw_flush()) begin
          bench_tile choices[$];
          int pick;
          foreach (tiles[i]) begin
            if (!tiles[i].committed && !tiles[i].flushed && tiles[i].allocated) begin
              choices.push_back(tiles[i]);
            end
          end
          if (choices.size() > 0) begin
            pick = env.rng.range(0, choices.size() - 1);
            start_flush(choices[pick]);
          end
        end
      end

      // Commit the oldest tile once it is done
      tile = oldest_uncommitted();
      if (ready.lsu_ready && tile != null && tile.done_seen && !tile.fault && !tile.commit_hold && tile.desc_sent && env.cycle >= tile.done_time + commit_delay) begin
        next.lsu_commit_valid = 1;
        next.lsu_commit_tag = tile.tag;
        driven_commit = 1;
        driven_commit_tile = tile;
        driven_commit_tag = tile.tag;
      end else if (ready.lsu_ready && inject_commit_tag >= 0) begin
        next.lsu_commit_valid = 1;
        next.lsu_commit_tag = tag_t'(inject_commit_tag);
        driven_commit = 1;
        driven_commit_tile = null;
        driven_commit_tag = tag_t'(inject_commit_tag);
        inject_commit_tag = -1;
        env.protocol_injected++;
      end else if (ready.lsu_ready && inject_bad_commit > 0) begin
        next.lsu_commit_valid = 1;
        next.lsu_commit_tag = next_tag + tag_t'(16);
        driven_commit = 1;
        driven_commit_tile = null;
        driven_commit_tag = next_tag + tag_t'(16);
        inject_bad_commit--;
        env.protocol_injected++;
      end

      // Put chosen tags on the commit port while its valid is low, where the engine must ignore them
      if (!driven_commit && idle_commit_tags.size() > 0) begin
        next.lsu_commit_tag = tag_t'(idle_commit_tags[env.cycle % idle_commit_tags.size()]);
      end

      // Allocate a tile whose descriptor is sampled at a chosen edge, even during a flush. Such a tile is
      // younger than the flushed tags, so the acknowledgement no longer rolls the tag back.
      if (timed_tile != null && env.cycle + 1 >= timed_edge) begin
        if (ready.lsu_ready && !tag_live[next_tag] && live_count() < max_live) begin
          allocate(timed_tile);
          if (flush_outstanding) begin
            flush_rollback = 0;
          end
        end else begin
          env.fail($sformatf("bench: no tag free for the descriptor due at edge %0d", timed_edge));
        end
        timed_tile = null;
      end

      // Allocate the next tile and send its descriptor
      if (!flush_outstanding && backlog.size() > 0 && live_count() < max_live && !tag_live[next_tag] && ready.lsu_ready) begin
        tile = backlog.pop_front();
        allocate(tile);
      end
      foreach (tiles[i]) begin
        if (tiles[i].allocated && !tiles[i].desc_sent && !tiles[i].flushed && env.cycle >= tiles[i].allocate_time + desc_delay && ready.lsu_ready) begin
          next.lsu_desc_valid = 1;
          next.lsu_desc_tag = tiles[i].tag;
          next.lsu_desc_base = tiles[i].base;
          next.lsu_desc_stride = 32'(tiles[i].stride);
          next.lsu_desc_rows = 4'(tiles[i].rows - 1);
          next.lsu_desc_words = 4'(tiles[i].words - 1);
          driven_desc = 1;
          driven_desc_tile = tiles[i];
          tiles[i].desc_driven = 1;
          break;
        end
      end
      if (!driven_desc && ready.lsu_ready && inject_duplicate > 0 && tiles.size() > 0) begin
        next.lsu_desc_valid = 1;
        next.lsu_desc_tag = tiles[tiles.size() - 1].tag;
        next.lsu_desc_base = 48'h7700_0000;
        next.lsu_desc_stride = 32'd64;
        next.lsu_desc_rows = 0;
        next.lsu_desc_words = 0;
        driven_desc = 1;
        driven_desc_tile = null;
        inject_duplicate--;
        env.protocol_injected++;
      end

      // Query from a load that follows the tile whose descriptor goes out in this cycle
      if (driven_desc && driven_desc_tile != null && driven_desc_tile == desc_query_tile && !query_valid && ready.lsu_query_ready) begin
        query.line = desc_query_line;
        query.older = 1;
        query.tag = driven_desc_tile.tag;
        query_bank = bank_of(query.line);
        query_valid = 1;
        desc_query_tile = null;
      end

      // Descriptor for a free tag while 16 tiles are live
      if (!driven_desc && ready.lsu_ready && inject_excess && live_count() >= MAX_LIVE_TILES) begin
        next.lsu_desc_valid = 1;
        next.lsu_desc_tag = next_tag;
        next.lsu_desc_base = 48'h7780_0040;
        next.lsu_desc_stride = 32'd64;
        next.lsu_desc_rows = 0;
        next.lsu_desc_words = 4'd15;
        driven_desc = 1;
        driven_desc_tile = null;
        inject_excess = 0;
        env.protocol_injected++;
      end

      // Queries hold until the engine takes them
      new_query = env.rng.chance(query_percent);
      if (!query_valid && ready.lsu_query_ready && new_query) begin
        make_query();
      end
      next.lsu_query_valid = query_valid && ready.lsu_query_ready;
      next.lsu_query_line = query.line;
      next.lsu_query_older = query.older;
      next.lsu_query_tag = query.tag;
    endfunction

    // Give a tile the next tag
    function void allocate(bench_tile tile);
      tile.tag = next_tag;
      tile.allocated = 1;
      tile.allocate_time = env.cycle;
      tag_live[next_tag] = 1;
      next_tag++;
      tiles.push_back(tile);
    endfunction

    function void make_query();
      int choice;
      int pick;
      bit older;
      bit youngest;
      logic [31:0] high;
      logic [31:0] low;
      bench_tile described[$];
      query.older = 0;
      query.tag = 0;
      foreach (tiles[i]) begin
        if (tiles[i].desc_sent && tiles[i].desc_time + 2 < env.cycle && !tiles[i].flushed) begin
          described.push_back(tiles[i]);
        end
      end

      // Tag of the youngest tile store older than the load
      if (query_target_tag >= 0) begin
        query.older = query_target_older;
        query.tag = tag_t'(query_target_tag);
      end else begin
        older = env.rng.chance(query_older_percent);
        youngest = env.rng.chance(50);
        pick = env.rng.range(0, (described.size() > 0) ? described.size() - 1 : 0);
        if (!older) begin
          query.older = 0;
        end else if (described.size() > 0) begin
          query.older = 1;
          if (youngest) begin
            query.tag = described[described.size() - 1].tag;
          end else begin
            query.tag = described[pick].tag;
          end
        end else if (any_drained) begin
          query.older = 1;
          query.tag = last_drained_tag;
        end
      end

      // Line: a chosen target, a buffered line, a line being drained, or a cold line
      choice = env.rng.range(0, 99);
      pick = env.rng.next() & 32'hffff;
      high = env.rng.next();
      low = env.rng.next();
      if (query_targets.size() > 0) begin
        query.line = query_targets[pick % query_targets.size()];
      end else if (choice < weight_recent && env.recent_lines.size() > 0) begin
        query.line = env.recent_lines[pick % env.recent_lines.size()];
      end else if (choice < weight_recent + weight_head && env.model.expected.size() > 0) begin
        query.line = env.model.expected[0].pa_line;
      end else if (choice < weight_recent + weight_head + weight_unacked && env.model.unacknowledged.size() > 0) begin
        query.line = env.model.unacknowledged[pick % env.model.unacknowledged.size()].pa_line;
      end else begin
        query.line = {6'h2a, high[29:0], low[5:0]};
      end
      query_bank = bank_of(query.line);
      query_valid = 1;
    endfunction
  endclass

  // Outstanding translation request
  typedef struct {
    int slot;
    page_t vpn;
    int taken;
    int due;
    int flush_seen;
    int answered;
  } tlb_request_t;

  // DTLB: translate-and-check requests answered out of order
  class dtlb_agent;
    tsb_env env;
    int ready_percent;
    int latency_min;
    int latency_max;
    tlb_request_t outstanding[$];
    bit responding;
    tlb_request_t response;
    bit inval_request;
    bit inval_driven;
    bit inval_with_response;
    int requests;
    int responses;
    int invals;
    bit ready_driven;
    int max_outstanding;
    int page_latency[page_t];
    int page_slot[page_t];
    tlb_request_t last_answer[page_t];

    function new(tsb_env owner);
      env = owner;
      ready_percent = 100;
      latency_min = 2;
      latency_max = 5;
      requests = 0;
      responses = 0;
      invals = 0;
      max_outstanding = 0;
      reset();
    endfunction

    function void reset();
      outstanding.delete();
      responding = 0;
      inval_request = 0;
      inval_driven = 0;
      inval_with_response = 0;
      ready_driven = 0;
    endfunction

    function void sample(core_out_t out);
      if (responding) begin
        bit certain;
        certain = (response.flush_seen == 0) && !env.flush_near(response.taken);
        env.model.tlb_response(response.vpn, env.model.faults(response.vpn), certain, env.cycle);
        response.answered = env.cycle;
        last_answer[response.vpn] = response;
        responses++;
      end
      responding = 0;
      if (inval_driven) begin
        env.model.tlb_inval(env.cycle);
        foreach (outstanding[i]) begin
          outstanding[i].flush_seen = 1;
        end
        env.inval_times.push_back(env.cycle);
        invals++;
      end
      inval_driven = 0;
      if (out.tlb_req_valid && ready_driven) begin
        tlb_request_t request;
        if ($isunknown(out.tlb_req_slot) || $isunknown(out.tlb_req_vpn)) begin
          env.fail("DTLB request with unknown slot or page");
        end
        request.slot = out.tlb_req_slot;
        request.vpn = out.tlb_req_vpn;
        request.taken = env.cycle;
        request.due = env.rng.range(latency_min, latency_max);
        if (page_latency.exists(request.vpn)) begin
          request.due = page_latency[request.vpn];
        end
        request.due += env.cycle;
        request.flush_seen = 0;
        foreach (outstanding[i]) begin
          if (outstanding[i].slot == request.slot) begin
            env.fail($sformatf("DTLB request on slot %0d, whose request from cycle %0d is still outstanding", request.slot, outstanding[i].taken));
          end
          if (outstanding[i].vpn == request.vpn && outstanding[i].flush_seen == 0 && !env.flush_near(outstanding[i].taken) && !env.inval_near(outstanding[i].taken)) begin
            env.fail($sformatf("second DTLB request for page %h while slot %0d is pending", request.vpn, outstanding[i].slot));
          end
        end
        if (!env.page_sent.exists(request.vpn)) begin
          env.fail($sformatf("DTLB request for page %h, which no row uses", request.vpn));
        end
        outstanding.push_back(request);
        page_slot[request.vpn] = request.slot;
        requests++;
        if (outstanding.size() > max_outstanding) begin
          max_outstanding = outstanding.size();
        end
      end
    endfunction

    // A flush cancels the slots its tiles requested
    function void flush_sampled();
      foreach (outstanding[i]) begin
        outstanding[i].flush_seen = 1;
      end
    endfunction

    function void drive(ref core_in_t next);
      int pick;
      bit take;
      next.tlb_resp_valid = 0;
      next.tlb_inval = 0;
      next.tlb_req_ready = 0;
      ready_driven = 0;
      if (!env.core_running()) begin
        return;
      end
      ready_driven = env.rng.chance(ready_percent);
      next.tlb_req_ready = ready_driven;

      // Answer one due request, in any order
      pick = -1;
      foreach (outstanding[i]) begin
        take = env.rng.chance(40);
        if (outstanding[i].due <= env.cycle && (pick < 0 || take)) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        response = outstanding[pick];
        outstanding.delete(pick);
        responding = 1;
        next.tlb_resp_valid = 1;
        next.tlb_resp_slot = 3'(response.slot);
        next.tlb_resp_ppn = env.model.translate(response.vpn);
        next.tlb_resp_fault = env.model.faults(response.vpn);
      end
      if (inval_request && (!inval_with_response || responding)) begin
        next.tlb_inval = 1;
        inval_driven = 1;
        inval_request = 0;
        inval_with_response = 0;
      end
    endfunction
  endclass

  // L2: credits, acknowledgements, snoops and the memory image
  class l2_agent;
    tsb_env env;
    int credit_count;
    int credit_latency;
    int ack_min;
    int ack_max;
    int snoop_percent;
    bit credit_hold;
    bit ack_hold;
    bit ready_seen;
    int granted;
    int writes;
    int credit_due[$];
    int ack_due[$];
    int last_ack_due;
    bit credit_driven;
    bit ack_driven;
    bit snoop_driven;
    line_addr_t snoop_line;
    line_addr_t snoop_lines[$];
    int snoop_times[$];
    line_data_t memory[line_addr_t];
    int writes_total;
    int snoop_responses;
    int max_outstanding;
    line_addr_t snoop_targets[$];

    function new(tsb_env owner);
      env = owner;
      credit_count = 32;
      credit_latency = 3;
      ack_min = 8;
      ack_max = 20;
      snoop_percent = 0;
      credit_hold = 0;
      ack_hold = 0;
      writes_total = 0;
      snoop_responses = 0;
      max_outstanding = 0;
      ready_seen = 0;
      lost();
    endfunction

    // l2_ready fell: credits and acknowledgements of the old session are gone
    function void lost();
      granted = 0;
      if (env != null) begin
        env.grant_edges.delete();
      end
      writes = 0;
      credit_due.delete();
      ack_due.delete();
      last_ack_due = 0;
      credit_driven = 0;
      ack_driven = 0;
      snoop_driven = 0;
      snoop_lines.delete();
      snoop_times.delete();
    endfunction

    function void sample(core_out_t out);
      int delay;
      if (credit_driven) begin
        granted++;
        env.grant_edges.push_back(env.cycle);
      end
      if (ack_driven) begin
        env.model.l2_ack(env.cycle);
      end
      if (snoop_driven) begin
        snoop_lines.push_back(snoop_line);
        snoop_times.push_back(env.cycle);
      end
      credit_driven = 0;
      ack_driven = 0;
      snoop_driven = 0;

      // Snoop responses at their fixed latency
      if (out.l2_snoop_resp_valid) begin
        if (snoop_times.size() == 0 || snoop_times[0] != env.cycle - SNOOP_LATENCY) begin
          env.fail("snoop response with no snoop 4 cycles before");
        end else begin
          if ($isunknown(out.l2_snoop_resp_hit)) begin
            env.fail("snoop response with unknown hit");
          end
          env.model.snoop(snoop_lines[0], out.l2_snoop_resp_hit, snoop_times[0]);
          void'(snoop_lines.pop_front());
          void'(snoop_times.pop_front());
          snoop_responses++;
        end
      end
      if (snoop_times.size() > 0 && snoop_times[0] <= env.cycle - SNOOP_LATENCY) begin
        if (!env.core_reset) begin
          env.fail($sformatf("no response to the snoop sampled at %0d", snoop_times[0]));
        end
        void'(snoop_lines.pop_front());
        void'(snoop_times.pop_front());
      end

      // Line writes, each on a credit
      if (out.l2_wr_valid) begin
        if ($isunknown(out.l2_wr_line) || $isunknown(out.l2_wr_mask) || $isunknown(out.l2_wr_full) || $isunknown(out.l2_wr_poison)) begin
          env.fail("L2 write with unknown line, mask or flags");
        end
        if (!ready_seen) begin
          env.fail("L2 write while l2_ready is low");
        end
        writes++;
        if (writes > granted) begin
          env.fail($sformatf("L2 write beyond the %0d credits granted", granted));
        end
        if (granted - writes + 1 > max_outstanding) begin
          max_outstanding = granted - writes + 1;
        end
        env.model.l2_write(out.l2_wr_line, out.l2_wr_data, out.l2_wr_mask, out.l2_wr_full, out.l2_wr_poison, env.cycle);
        if (!memory.exists(out.l2_wr_line)) begin
          memory[out.l2_wr_line] = '0;
        end
        for (int w = 0; w < LINE_WORDS; w++) begin
          if (out.l2_wr_mask[w]) begin
            memory[out.l2_wr_line][32*w +: 32] = out.l2_wr_data[32*w +: 32];
          end
        end
        env.drain_seen(bank_of(out.l2_wr_line));
        writes_total++;
        env.lines_total++;
        credit_due.push_back(env.cycle + credit_latency);
        delay = env.rng.range(ack_min, ack_max);
        last_ack_due = max2(last_ack_due + 1, env.cycle + delay);
        ack_due.push_back(last_ack_due);
      end

      // A fall of l2_ready ends the session
      if (out.l2_ready !== 1'b1 && ready_seen) begin
        lost();
        env.model.drop_unacknowledged();
        ready_seen = 0;
      end
    endfunction

    function void drive(ref core_in_t next, input ready_view_t ready);
      bit snoop;
      next.l2_credit = 0;
      next.l2_ack = 0;
      next.l2_snoop_valid = 0;
      if (ready.l2_ready !== 1'b1) begin
        return;
      end

      // Grant every credit again once l2_ready rises
      if (!ready_seen) begin
        lost();
        for (int c = 0; c < credit_count; c++) begin
          credit_due.push_back(env.cycle);
        end
        ready_seen = 1;
      end
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= env.cycle) begin
        void'(credit_due.pop_front());
        next.l2_credit = 1;
        credit_driven = 1;
      end
      if (!ack_hold && ack_due.size() > 0 && ack_due[0] <= env.cycle) begin
        void'(ack_due.pop_front());
        next.l2_ack = 1;
        ack_driven = 1;
      end
      snoop = env.rng.chance(snoop_percent);
      if (snoop) begin
        int choice;
        int pick;
        logic [31:0] high;
        logic [31:0] low;
        choice = env.rng.range(0, 99);
        pick = env.rng.next() & 32'hffff;
        high = env.rng.next();
        low = env.rng.next();
        if (snoop_targets.size() > 0) begin
          snoop_line = snoop_targets[pick % snoop_targets.size()];
        end else if (choice < 55 && env.recent_lines.size() > 0) begin
          snoop_line = env.recent_lines[pick % env.recent_lines.size()];
        end else if (choice < 80 && env.model.unacknowledged.size() > 0) begin
          snoop_line = env.model.unacknowledged[pick % env.model.unacknowledged.size()].pa_line;
        end else begin
          snoop_line = {6'h2b, high[29:0], low[5:0]};
        end
        next.l2_snoop_valid = 1;
        next.l2_snoop_line = snoop_line;
        snoop_driven = 1;
      end
    endfunction

    function bit idle();
      return ack_due.size() == 0 && snoop_times.size() == 0;
    endfunction
  endclass

  // Register ring master on ring_clk, one packet at a time
  class ring_master;
    tsb_env env;
    logic [5:0] node;
    ring_packet_t requests[$];
    ring_packet_t reset_requests[$];
    bit busy;
    ring_packet_t sent;
    int sent_cycle;
    int cycle;
    bit in_reset;
    int reset_cycles;
    bit driving;
    bit done;
    ring_packet_t result;
    int result_core_cycle;
    int accesses;
    int errors_seen;
    int timeout;

    function new(tsb_env owner, logic [5:0] node_number);
      env = owner;
      node = node_number;
      cycle = 0;
      busy = 0;
      in_reset = 1;
      reset_cycles = 0;
      driving = 0;
      done = 0;
      accesses = 0;
      errors_seen = 0;
      timeout = 120;
    endfunction

    function void sample(ring_packet_t out);
      cycle++;
      if (in_reset) begin
        reset_cycles++;
        if (reset_cycles > RESET_GRACE && env.started && out.valid !== 1'b0) begin
          env.fail("ring output active during the ring reset");
        end
        return;
      end
      if ($isunknown(out.valid)) begin
        if (env.started) begin
          env.fail("ring_out_valid unknown");
        end
        return;
      end
      if (!out.valid) begin
        if (busy && cycle - sent_cycle > timeout) begin
          env.fail($sformatf("no ring response to the packet sent at ring cycle %0d", sent_cycle));
          busy = 0;
        end
        return;
      end
      if (!busy) begin
        env.fail($sformatf("ring packet out with none in flight (id %0d addr %0d)", out.id, out.addr));
        return;
      end
      if (sent.resp || sent.id != node) begin
        if (out != sent || cycle - sent_cycle != 1) begin
          env.fail($sformatf("ring packet for node %0d came back changed or late (after %0d cycles)", sent.id, cycle - sent_cycle));
        end
      end else begin
        if (!out.resp || out.id != node || out.addr != sent.addr) begin
          env.fail($sformatf("ring response for register %0d has resp %0d id %0d addr %0d", sent.addr, out.resp, out.id, out.addr));
        end
        if (!out.error && !sent.write && $isunknown(out.data)) begin
          env.fail("ring read data unknown");
        end
      end
      result = out;
      result_core_cycle = env.cycle;
      busy = 0;
      done = 1;
      accesses++;
      if (out.error) begin
        errors_seen++;
      end
    endfunction

    function ring_packet_t drive();
      ring_packet_t packet;
      packet = '0;
      driving = 0;

      // Send packets that a ring reset must drop, without waiting for a response
      if (in_reset && reset_requests.size() > 0) begin
        packet = reset_requests.pop_front();
        packet.valid = 1;
        return packet;
      end
      if (!in_reset && !busy && requests.size() > 0) begin
        packet = requests.pop_front();
        packet.valid = 1;
        sent = packet;
        sent_cycle = cycle + 1;
        busy = 1;
        done = 0;
        driving = 1;
      end
      return packet;
    endfunction

    function void enter_reset();
      in_reset = 1;
      reset_cycles = 0;
      busy = 0;
      requests.delete();
    endfunction

    function void leave_reset();
      in_reset = 0;
    endfunction
  endclass

  // Environment shared by the agents and the tests
  class tsb_env;
    tsb_model model;
    tsb_random rng;
    tsb_random ring_rng;
    matrix_agent matrix;
    lsu_agent lsu;
    dtlb_agent dtlb;
    l2_agent l2;
    ring_master ring;
    int cycle;
    bit started;
    bit core_reset;
    int reset_started;
    int release_cycle;
    bit awaiting_ready;
    bit garbage_in_reset;
    bit prestart;
    core_in_t driven;
    int error_count;
    int error_limit;
    int rows_total;
    int lines_total;
    int tiles_drained;
    int drained_rows;
    int protocol_injected;
    int flush_times[$];
    int inval_times[$];
    bit page_sent[page_t];
    line_addr_t recent_lines[$];
    write_window_t write_windows[$];
    int drain_edges[BANKS][$];
    int reset_count;
    bit trace;
    int ring_errors_after_reset;
    int mx_ready_rise;
    int ready_after_min;
    int ready_after_max;
    int grant_edges[$];
    int overdue_answers[$];
    int gap_first;
    int gap_length;
    int gap_firsts[$];
    int gap_lengths[$];
    bit gap_backlog;
    bit gap_backlogs[$];
    int backlog_gaps;
    int drain_gap_max;
    int drain_gaps_judged;

    function new(longint unsigned seed, logic [5:0] node);
      model = new();
      rng = new(seed);
      ring_rng = new(seed + 64'd1000);
      matrix = new(this);
      lsu = new(this);
      dtlb = new(this);
      l2 = new(this);
      ring = new(this, node);
      cycle = 0;
      started = 0;
      core_reset = 1;
      reset_started = 0;
      release_cycle = NEVER;
      awaiting_ready = 0;
      garbage_in_reset = 0;
      prestart = 0;
      driven = '0;
      error_count = 0;
      error_limit = 20;
      rows_total = 0;
      lines_total = 0;
      tiles_drained = 0;
      drained_rows = 0;
      protocol_injected = 0;
      reset_count = 0;
      trace = $test$plusargs("trace");
      ring_errors_after_reset = 0;
      mx_ready_rise = 0;
      ready_after_min = 3;
      ready_after_max = 5;
      gap_length = 0;
      drain_gap_max = 0;
      drain_gaps_judged = 0;
      backlog_gaps = 0;
    endfunction

    function void fail(string message);
      error_count++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function int errors();
      return error_count + model.error_count;
    endfunction

    function bit core_running();
      return !core_reset && !awaiting_ready;
    endfunction

    function void remember_line(line_addr_t va_line);
      recent_lines.push_back({model.translate(va_line[41:6]), va_line[5:0]});
      if (recent_lines.size() > 48) begin
        void'(recent_lines.pop_front());
      end
      page_sent[va_line[41:6]] = 1;
    endfunction

    function void flush_sampled(int time_sampled);
      flush_times.push_back(time_sampled);
      dtlb.flush_sampled();
    endfunction

    function bit flush_near(int time_taken);
      foreach (flush_times[i]) begin
        if (flush_times[i] >= time_taken - SETTLE) begin
          return 1;
        end
      end
      return lsu.flush_outstanding;
    endfunction

    function bit inval_near(int time_taken);
      foreach (inval_times[i]) begin
        if (inval_times[i] >= time_taken - SETTLE) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Bank write of a row that left the queue; a row can stall in the rotator until the next one leaves
    // A credit can lag its row while owed credits queue up, so the window opens at the row's sample edge
    function void row_left_queue(int banks, int parts, int sampled);
      write_window_t window;
      close_write_window();
      window.banks = banks;
      window.first = sampled + ROW_TO_WRITE - 1;
      window.last = cycle + 4 + ((parts > 1) ? 1 : 0);
      window.open = 1;
      write_windows.push_back(window);
    endfunction

    function void close_write_window();
      if (write_windows.size() > 0 && write_windows[write_windows.size() - 1].open) begin
        write_windows[write_windows.size() - 1].open = 0;
        write_windows[write_windows.size() - 1].last = max2(write_windows[write_windows.size() - 1].last, cycle + 3);
      end
    endfunction

    // Credits near mx_ready's rise may be initial or for rows, so every bank counts as written
    function void credit_unplaced();
      write_window_t window;
      close_write_window();
      window.banks = (1 << BANKS) - 1;
      window.first = cycle;
      window.last = cycle + 6;
      window.open = 1;
      write_windows.push_back(window);
    endfunction

    // Drain read of a written line, at its macro edge give or take one
    function void drain_seen(int bank);
      drain_edges[bank].push_back(cycle - 3);
    endfunction

    function string port_history(int bank, int sampled);
      string text;
      text = "row writes possible in";
      foreach (write_windows[i]) begin
        if (write_windows[i].banks[bank] && write_windows[i].last >= sampled - 4 && write_windows[i].first <= sampled + 16) begin
          text = {text, $sformatf(" %0d-%0d%s", write_windows[i].first, write_windows[i].last, write_windows[i].open ? "+" : "")};
        end
      end
      text = {text, ", drains at"};
      for (int i = 0; i < drain_edges[bank].size(); i++) begin
        if (drain_edges[bank][i] >= sampled - 4 && drain_edges[bank][i] <= sampled + 16) begin
          text = {text, $sformatf(" %0d", drain_edges[bank][i])};
        end
      end
      return text;
    endfunction

    function bit port_busy(int bank, int edge_read);
      foreach (write_windows[i]) begin
        if (write_windows[i].banks[bank] && write_windows[i].first <= edge_read + 1 &&
            (write_windows[i].open || write_windows[i].last >= edge_read - 1)) begin
          return 1;
        end
      end
      for (int i = 0; i < drain_edges[bank].size(); i++) begin
        if (drain_edges[bank][i] >= edge_read - 1 && drain_edges[bank][i] <= edge_read + 1) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A committed line, a credit and drain_enable are certain at this edge, so a drain is wanted
    function bit drain_due();
      line_entry entry;
      tile_record owner;
      int credits;
      if (!started || core_reset || awaiting_ready || !l2.ready_seen || cycle < release_cycle + DRAIN_SETTLE_MARGIN) begin
        return 0;
      end
      if (!model.ctrl[1] || cycle < model.ctrl_changed + DRAIN_SETTLE_MARGIN) begin
        return 0;
      end

      // Skip flushes and invalidations, around which the model's line order is open
      if (lsu.flush_outstanding || lsu.flush_pending) begin
        return 0;
      end
      foreach (flush_times[i]) begin
        if (flush_times[i] >= cycle - DRAIN_SETTLE_MARGIN) begin
          return 0;
        end
      end
      foreach (inval_times[i]) begin
        if (inval_times[i] >= cycle - DRAIN_SETTLE_MARGIN) begin
          return 0;
        end
      end

      // Count only credits granted early enough to cover a drain that writes at this edge
      credits = l2.granted - l2.writes;
      foreach (grant_edges[i]) begin
        if (grant_edges[i] > cycle - DRAIN_CREDIT_MARGIN) begin
          credits--;
        end
      end
      if (credits < 1 || model.expected.size() == 0) begin
        return 0;
      end

      // Find the tile of the next line in program order
      entry = model.expected[0];
      if (entry.fault || entry.flushed) begin
        return 0;
      end
      owner = null;
      foreach (model.tiles[i]) begin
        if (model.tiles[i].serial == entry.tile) begin
          owner = model.tiles[i];
        end
      end
      return owner != null && owner.committed && owner.commit_time <= cycle - DRAIN_COMMIT_MARGIN;
    endfunction

    // Run of edges without an L2 write while a drain is due
    function void drain_slot_edge(core_out_t out);
      if (out.l2_wr_valid) begin
        if (gap_length > 0) begin
          gap_firsts.push_back(gap_first);
          gap_lengths.push_back(gap_length);
          gap_backlogs.push_back(gap_backlog);
        end
        gap_length = 0;
      end else if (drain_due()) begin
        if (gap_length == 0) begin
          gap_first = cycle;
          gap_backlog = committed_waiting() >= BACKLOG_CHECK_LINES;
        end
        gap_length++;
      end else begin
        gap_length = 0;
      end
      judge_drain_gaps(0);
    endfunction

    // Count the lines of committed tiles still waiting for their L2 write
    function int committed_waiting();
      bit committed[int];
      int count;
      foreach (model.tiles[i]) begin
        committed[model.tiles[i].serial] = model.tiles[i].committed && model.tiles[i].commit_time <= cycle - DRAIN_COMMIT_MARGIN;
      end
      count = 0;
      foreach (model.expected[i]) begin
        if (committed.exists(model.expected[i].tile) && committed[model.expected[i].tile] && !model.expected[i].flushed) begin
          count++;
        end
      end
      return count;
    endfunction

    // A drain loses at most one slot in a row to writes and one more to each overdue query. With a backlog
    // of committed lines it loses none to writes. An overdue query answers at about the edge at which the
    // drain it displaced would have written, so the gap is judged once answers up to 3 edges past its end
    // are in.
    function void judge_drain_gaps(bit all);
      int first;
      int last;
      int overdue;
      bit backlog;
      while (gap_firsts.size() > 0 && (all || gap_firsts[0] + gap_lengths[0] + 3 < cycle)) begin
        first = gap_firsts.pop_front();
        last = first + gap_lengths.pop_front() - 1;
        backlog = gap_backlogs.pop_front();
        overdue = 0;
        foreach (overdue_answers[i]) begin
          if (overdue_answers[i] >= first - 3 && overdue_answers[i] <= last + 3) begin
            overdue++;
          end
        end
        drain_gaps_judged++;
        if (last - first + 1 > drain_gap_max) begin
          drain_gap_max = last - first + 1;
        end
        if (backlog) begin
          backlog_gaps++;
        end
        if (last - first + 1 > 1 + overdue) begin
          fail($sformatf("no L2 write in edges %0d to %0d while a committed line (bank %0d) and a credit waited, %0d cycles in a row with %0d overdue queries",
                         first, last, model.expected.size() > 0 ? model.expected[0].bank : -1, last - first + 1, overdue));
        end else if (backlog && last - first + 1 > overdue) begin
          fail($sformatf("no L2 write in edges %0d to %0d with %0d or more committed lines waiting, %0d cycles in a row with %0d overdue queries",
                         first, last, BACKLOG_CHECK_LINES, last - first + 1, overdue));
        end
      end
      while (overdue_answers.size() > 0 && overdue_answers[0] < cycle - 256) begin
        void'(overdue_answers.pop_front());
      end
      while (grant_edges.size() > 0 && grant_edges[0] <= cycle - DRAIN_CREDIT_MARGIN) begin
        void'(grant_edges.pop_front());
      end
    endfunction

    // Core edge: sample every output and check it
    function void core_edge(core_out_t out);
      cycle++;
      model.now = cycle;
      if (prestart) begin
        return;
      end
      if (core_reset) begin
        gap_length = 0;
        if (cycle - reset_started >= RESET_GRACE) begin
          check_idle(out);
          started = 1;
        end else if (started) begin
          l2.sample(out);
        end
        return;
      end
      if (awaiting_ready) begin
        check_idle(out);
        if (cycle - release_cycle > 8) begin
          fail("readies still low 8 edges after rst_n rose");
          awaiting_ready = 0;
        end
        return;
      end
      if (!started) begin
        return;
      end
      check_known(out);
      if (trace) begin
        trace_edge(out);
      end
      if (!out.lsu_ready || !out.l2_ready) begin
        fail("lsu_ready or l2_ready fell outside reset");
      end
      drain_slot_edge(out);
      l2.sample(out);
      dtlb.sample(out);
      matrix.sample(out);
      lsu.sample(out, driven);
      if (cycle % 256 == 0) begin
        model.prune(cycle);
        prune_edges();
      end
    endfunction

    // One line per transfer at this edge
    function void trace_edge(core_out_t out);
      string text;
      text = "";
      if (driven.mx_row_valid) text = {text, $sformatf(" row %0d.%0d", driven.mx_row_tag, driven.mx_row_index)};
      if (driven.lsu_desc_valid) text = {text, $sformatf(" desc %0d:%h/%0d", driven.lsu_desc_tag, driven.lsu_desc_base, $signed(driven.lsu_desc_stride))};
      if (driven.lsu_commit_valid) text = {text, $sformatf(" commit %0d", driven.lsu_commit_tag)};
      if (driven.lsu_flush_valid) text = {text, $sformatf(" flush %0d", driven.lsu_flush_tag)};
      if (driven.tlb_req_ready && out.tlb_req_valid) text = {text, $sformatf(" tlbreq %0d:%h", out.tlb_req_slot, out.tlb_req_vpn)};
      if (driven.tlb_resp_valid) text = {text, $sformatf(" tlbresp %0d", driven.tlb_resp_slot)};
      if (driven.tlb_inval) text = {text, " inval"};
      if (out.mx_credit) text = {text, " credit"};
      if (out.lsu_done_valid) text = {text, $sformatf(" done %0d/%0d", out.lsu_done_tag, out.lsu_done_fault)};
      if (out.lsu_drained_valid) text = {text, $sformatf(" drained %0d", out.lsu_drained_tag)};
      if (out.lsu_flush_ack) text = {text, " flushack"};
      if (out.l2_wr_valid) text = {text, $sformatf(" write %h", out.l2_wr_line)};
      if (out.lsu_fwd_valid) text = {text, $sformatf(" fwd %0d", out.lsu_fwd_status)};
      if (text.len() > 0) begin
        $display("trace %0d:%s", cycle, text);
      end
    endfunction

    function void prune_edges();
      int horizon;
      horizon = cycle - 64;
      if (lsu.pending.size() > 0 && lsu.pending[0].query.sampled - 8 < horizon) begin
        horizon = lsu.pending[0].query.sampled - 8;
      end
      while (write_windows.size() > 1 && write_windows[0].last < horizon) begin
        void'(write_windows.pop_front());
      end
      for (int b = 0; b < BANKS; b++) begin
        while (drain_edges[b].size() > 0 && drain_edges[b][0] < horizon) begin
          void'(drain_edges[b].pop_front());
        end
      end
      while (flush_times.size() > 0 && flush_times[0] < cycle - 1000) begin
        void'(flush_times.pop_front());
      end
      while (inval_times.size() > 0 && inval_times[0] < cycle - 1000) begin
        void'(inval_times.pop_front());
      end
    endfunction

    function void check_known(core_out_t out);
      if ($isunknown({out.mx_credit, out.lsu_ready, out.lsu_flush_ack, out.lsu_done_valid, out.lsu_drained_valid,
                      out.lsu_query_ready, out.lsu_fwd_valid, out.tlb_req_valid, out.l2_ready, out.l2_wr_valid,
                      out.l2_snoop_resp_valid})) begin
        fail("a control output is unknown");
      end
      if (out.lsu_done_valid && $isunknown({out.lsu_done_tag, out.lsu_done_fault})) begin
        fail("done report with unknown tag");
      end
      if (out.lsu_drained_valid && $isunknown(out.lsu_drained_tag)) begin
        fail("drained report with unknown tag");
      end
      if (out.lsu_fwd_valid && $isunknown(out.lsu_fwd_status)) begin
        fail("forwarding response with unknown status");
      end
    endfunction

    function void check_idle(core_out_t out);
      if ({out.mx_credit, out.lsu_ready, out.lsu_flush_ack, out.lsu_done_valid, out.lsu_drained_valid,
           out.lsu_query_ready, out.lsu_fwd_valid, out.tlb_req_valid, out.l2_ready, out.l2_wr_valid,
           out.l2_snoop_resp_valid} !== '0) begin
        fail($sformatf("output active or unknown during the core reset (%b)", {out.mx_credit, out.lsu_ready, out.lsu_flush_ack,
             out.lsu_done_valid, out.lsu_drained_valid, out.lsu_query_ready, out.lsu_fwd_valid, out.tlb_req_valid,
             out.l2_ready, out.l2_wr_valid, out.l2_snoop_resp_valid}));
      end
    endfunction

    // Core negedge: choose the inputs for the next edge
    function core_in_t core_drive(ready_view_t ready);
      core_in_t next;
      next = driven;

      // The readies rise together at the end of the core reset
      if (awaiting_ready && (ready.lsu_ready === 1'b1 || ready.l2_ready === 1'b1 || ready.lsu_query_ready === 1'b1)) begin
        if (ready !== 3'b111) begin
          fail("lsu_ready, l2_ready and lsu_query_ready did not rise together");
        end
        if (cycle + 1 - release_cycle < ready_after_min || cycle + 1 - release_cycle > ready_after_max) begin
          fail($sformatf("core reset ended %0d edges after rst_n rose", cycle + 1 - release_cycle));
        end
        awaiting_ready = 0;
      end
      if (prestart || core_reset || awaiting_ready) begin
        next = '0;
        if (prestart || (core_reset && garbage_in_reset && cycle - reset_started >= RESET_GRACE)) begin
          next = random_inputs();
        end

        // Before any reset the peers send only what needs no earlier response
        if (prestart) begin
          next.l2_ack = 0;
          next.tlb_resp_valid = 0;
          next.mx_row_valid = 0;
        end
        next.mx_ready = 0;
        matrix.driving = 0;
        driven = next;
        return next;
      end
      lsu.drive(next, ready);
      matrix.drive(next);
      dtlb.drive(next);
      l2.drive(next, ready);
      driven = next;
      return next;
    endfunction

    function core_in_t random_inputs();
      logic [$bits(core_in_t)-1:0] raw;
      for (int i = 0; i < $bits(core_in_t); i++) begin
        logic [31:0] value;
        value = rng.next();
        raw[i] = value[0];
      end
      return core_in_t'(raw);
    endfunction

    function void begin_core_reset();
      prestart = 0;
      core_reset = 1;
      reset_started = cycle;
      reset_count++;
      matrix.reset();
      lsu.reset();
      dtlb.reset();
    endfunction

    function void end_core_reset(int mx_ready_delay);
      // Model state is cleared once outputs can no longer carry old work
      model.reset(cycle);
      write_windows.delete();
      for (int b = 0; b < BANKS; b++) begin
        drain_edges[b].delete();
      end
      recent_lines.delete();
      core_reset = 0;
      awaiting_ready = 1;
      release_cycle = cycle;
      matrix.ready_at = cycle + 4 + mx_ready_delay;
    endfunction

    // State of the agents, printed when a run stops early
    function void describe();
      $display("state at cycle %0d: matrix credits %0d, DTLB outstanding %0d, L2 credits granted %0d used %0d, acks due %0d, flush outstanding %0d",
               cycle, matrix.credits, dtlb.outstanding.size(), l2.granted, l2.writes, l2.ack_due.size(), lsu.flush_outstanding);
      foreach (dtlb.outstanding[i]) begin
        $display("  DTLB slot %0d page %h taken at %0d, due %0d", dtlb.outstanding[i].slot, dtlb.outstanding[i].vpn,
                 dtlb.outstanding[i].taken, dtlb.outstanding[i].due);
      end
      foreach (lsu.tiles[i]) begin
        $display("  tile %0d: base %h stride %0d rows %0d words %0d, %0d rows sent, descriptor %0d, done %0d fault %0d, committed %0d, flushed %0d",
                 lsu.tiles[i].tag, lsu.tiles[i].base, lsu.tiles[i].stride, lsu.tiles[i].rows, lsu.tiles[i].words, lsu.tiles[i].rows_sent,
                 lsu.tiles[i].desc_sent, lsu.tiles[i].done_seen, lsu.tiles[i].fault, lsu.tiles[i].committed, lsu.tiles[i].flushed);
      end
      if (model.expected.size() > 0) begin
        $display("  next L2 write expected: line %h of bank %0d, %0d lines expected in all", model.expected[0].pa_line,
                 model.expected[0].bank, model.expected.size());
      end
    endfunction

    // Everything sent has drained or been flushed
    function bit quiet();
      foreach (lsu.tiles[i]) begin
        if (!lsu.tiles[i].drained && !lsu.tiles[i].flushed) begin
          return 0;
        end
      end
      return lsu.backlog.size() == 0 && !lsu.flush_outstanding && !lsu.flush_pending && dtlb.outstanding.size() == 0 &&
             l2.ack_due.size() == 0 && model.lines_pending() == 0;
    endfunction
  endclass

endpackage
