// Tile store commit engine top
module tsb_top
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic mx_row_valid,
  input  logic [TILE_BITS-1:0] mx_row_tag,
  input  logic [3:0] mx_row_index,
  input  logic [LINE_BITS-1:0] mx_row_data,
  output logic mx_credit,
  input  logic mx_ready,

  output logic lsu_ready,
  input  logic lsu_desc_valid,
  input  logic [TILE_BITS-1:0] lsu_desc_tag,
  input  logic [VA_BITS-1:0] lsu_desc_base,
  input  logic [31:0] lsu_desc_stride,
  input  logic [3:0] lsu_desc_rows,
  input  logic [3:0] lsu_desc_words,
  input  logic lsu_commit_valid,
  input  logic [TILE_BITS-1:0] lsu_commit_tag,
  input  logic lsu_flush_valid,
  input  logic [TILE_BITS-1:0] lsu_flush_tag,
  output logic lsu_flush_ack,
  output logic lsu_done_valid,
  output logic [TILE_BITS-1:0] lsu_done_tag,
  output logic lsu_done_fault,
  output logic lsu_drained_valid,
  output logic [TILE_BITS-1:0] lsu_drained_tag,
  input  logic lsu_query_valid,
  output logic lsu_query_ready,
  input  logic [LINE_ADDR_BITS-1:0] lsu_query_line,
  input  logic lsu_query_older,
  input  logic [TILE_BITS-1:0] lsu_query_tag,
  output logic lsu_fwd_valid,
  output logic [1:0] lsu_fwd_status,
  output logic [LINE_BITS-1:0] lsu_fwd_data,
  output logic [LINE_WORDS-1:0] lsu_fwd_mask,
  output logic lsu_fwd_multi,
  output logic lsu_fwd_poison,

  output logic tlb_req_valid,
  input  logic tlb_req_ready,
  output logic [SLOT_BITS-1:0] tlb_req_slot,
  output logic [PPN_BITS-1:0] tlb_req_vpn,
  input  logic tlb_resp_valid,
  input  logic [SLOT_BITS-1:0] tlb_resp_slot,
  input  logic [PPN_BITS-1:0] tlb_resp_ppn,
  input  logic tlb_resp_fault,
  input  logic tlb_inval,

  output logic l2_ready,
  output logic l2_wr_valid,
  output logic [LINE_ADDR_BITS-1:0] l2_wr_line,
  output logic [LINE_BITS-1:0] l2_wr_data,
  output logic [LINE_WORDS-1:0] l2_wr_mask,
  output logic l2_wr_full,
  output logic l2_wr_poison,
  input  logic l2_credit,
  input  logic l2_ack,
  input  logic l2_snoop_valid,
  input  logic [LINE_ADDR_BITS-1:0] l2_snoop_line,
  output logic l2_snoop_resp_valid,
  output logic l2_snoop_resp_hit,

  input  logic ring_in_valid,
  input  logic ring_in_write,
  input  logic ring_in_resp,
  input  logic ring_in_error,
  input  logic [5:0] ring_in_id,
  input  logic [3:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic [5:0] ring_in_node,
  output logic ring_out_valid,
  output logic ring_out_write,
  output logic ring_out_resp,
  output logic ring_out_error,
  output logic [5:0] ring_out_id,
  output logic [3:0] ring_out_addr,
  output logic [31:0] ring_out_data
);

  // Synchronize the resets
  logic core_rst_n;
  logic ring_side_rst_n;

  tsb_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_rst_n)
  );

  tsb_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(ring_side_rst_n)
  );

  // Raise the ready outputs on the first cycle out of reset
  logic ports_ready;

  always_ff @(posedge clk) begin
    ports_ready <= core_rst_n;
  end

  assign lsu_ready = ports_ready;
  assign l2_ready = ports_ready;

  // Row path to banks
  logic [BANKS-1:0] bank_wr_valid;
  logic [BANKS-1:0] bank_wr_alloc;
  logic [BANKS-1:0][LINE_WORDS-1:0] bank_wr_mask;
  logic [BANKS-1:0][BANK_BITS-1:0] bank_wr_offset;
  logic [LINE_BITS-1:0] wr_data;
  logic [TILE_BITS-1:0] wr_tile;
  logic [SLOT_BITS-1:0] wr_slot;
  logic wr_translated;
  logic wr_fault;
  logic [PPN_BITS-1:0] wr_ppn;
  logic xlate_valid;
  logic [SLOT_BITS-1:0] xlate_slot;
  logic [PPN_BITS-1:0] xlate_ppn;
  logic xlate_fault;
  logic commit_valid;
  logic [TILE_BITS-1:0] commit_tile;
  logic flush_valid;
  logic [TILE_BITS-1:0] flush_tile;
  logic [BANKS-1:0] bank_flush_done;
  logic [BANKS-1:0][ENTRY_BITS:0] bank_flush_count;

  // Row path to return path
  logic [BANKS-1:0] sched_wr_banks;
  logic [BANKS-1:0] hold_wr_banks;
  logic [BANKS-1:0] drain_wanted;
  logic drain_backlog;
  logic drain_lead;
  logic [BANKS-1:0] first_stage_banks;
  logic [1:0] oq_push;
  logic [BANK_BITS-1:0] oq_push_bank0;
  logic [BANK_BITS-1:0] oq_push_bank1;
  logic [2:0] oq_space;
  logic [BANKS-1:0] bank_freed;
  logic ack_valid;
  logic commit_lines_valid;
  logic [5:0] commit_lines;
  logic flush_oq_valid;
  logic [OQ_BITS:0] flush_oq_count;
  logic flush_busy;
  logic [TILES-1:0] tile_blocked;
  logic [TILE_BITS-1:0] live_count;
  logic ev_fault;
  logic [1:0] ev_protocol;
  logic ev_flush;

  tsb_row_path u_row_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mx_row_valid(mx_row_valid),
    .mx_row_tag(mx_row_tag),
    .mx_row_index(mx_row_index),
    .mx_row_data(mx_row_data),
    .mx_credit(mx_credit),
    .mx_ready(mx_ready),
    .lsu_desc_valid(lsu_desc_valid),
    .lsu_desc_tag(lsu_desc_tag),
    .lsu_desc_base(lsu_desc_base),
    .lsu_desc_stride(lsu_desc_stride),
    .lsu_desc_rows(lsu_desc_rows),
    .lsu_desc_words(lsu_desc_words),
    .lsu_commit_valid(lsu_commit_valid),
    .lsu_commit_tag(lsu_commit_tag),
    .lsu_flush_valid(lsu_flush_valid),
    .lsu_flush_tag(lsu_flush_tag),
    .lsu_flush_ack(lsu_flush_ack),
    .lsu_done_valid(lsu_done_valid),
    .lsu_done_tag(lsu_done_tag),
    .lsu_done_fault(lsu_done_fault),
    .lsu_drained_valid(lsu_drained_valid),
    .lsu_drained_tag(lsu_drained_tag),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_ready(tlb_req_ready),
    .tlb_req_slot(tlb_req_slot),
    .tlb_req_vpn(tlb_req_vpn),
    .tlb_resp_valid(tlb_resp_valid),
    .tlb_resp_slot(tlb_resp_slot),
    .tlb_resp_ppn(tlb_resp_ppn),
    .tlb_resp_fault(tlb_resp_fault),
    .tlb_inval(tlb_inval),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_alloc(bank_wr_alloc),
    .bank_wr_mask(bank_wr_mask),
    .bank_wr_offset(bank_wr_offset),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .bank_flush_done(bank_flush_done),
    .bank_flush_count(bank_flush_count),
    .hold_wr_banks(hold_wr_banks),
    .drain_wanted(drain_wanted),
    .drain_backlog(drain_backlog),
    .drain_lead(drain_lead),
    .sched_wr_banks(sched_wr_banks),
    .first_stage_banks(first_stage_banks),
    .oq_push(oq_push),
    .oq_push_bank0(oq_push_bank0),
    .oq_push_bank1(oq_push_bank1),
    .oq_space(oq_space),
    .bank_freed(bank_freed),
    .ack_valid(ack_valid),
    .commit_lines_valid(commit_lines_valid),
    .commit_lines(commit_lines),
    .flush_oq_valid(flush_oq_valid),
    .flush_oq_count(flush_oq_count),
    .flush_busy(flush_busy),
    .tile_blocked(tile_blocked),
    .live_count(live_count),
    .ev_fault(ev_fault),
    .ev_protocol(ev_protocol),
    .ev_flush(ev_flush)
  );

  // Order queue and bank port scheduler
  logic [BANK_BITS-1:0] drain_bank;
  logic [BANK_BITS-1:0] ack_bank;
  logic drain_advance;
  logic ack_advance;
  logic [OQ_BITS:0] buffered_lines;
  logic query_request;
  logic [BANK_BITS-1:0] query_bank;
  logic [BANKS-1:0] query_grant;
  logic query_head_valid;
  logic query_overdue;
  logic [BANKS-1:0] drain_valid;
  logic [BANKS-1:0] free_valid;
  logic cfg_parity_check;
  logic cfg_drain_enable;
  logic cfg_parity_inject;

  tsb_order_queue u_order_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(oq_push),
    .push_bank0(oq_push_bank0),
    .push_bank1(oq_push_bank1),
    .flush_valid(flush_oq_valid),
    .flush_count(flush_oq_count),
    .drain_advance(drain_advance),
    .ack_advance(ack_advance),
    .drain_bank(drain_bank),
    .ack_bank(ack_bank),
    .occupancy(buffered_lines),
    .space(oq_space)
  );

  tsb_bank_scheduler u_bank_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .sched_wr_banks(sched_wr_banks),
    .first_stage_banks(first_stage_banks),
    .commit_lines_valid(commit_lines_valid),
    .commit_lines(commit_lines),
    .drain_enable(cfg_drain_enable),
    .l2_credit(l2_credit),
    .l2_ack(l2_ack),
    .drain_bank(drain_bank),
    .ack_bank(ack_bank),
    .drain_advance(drain_advance),
    .ack_advance(ack_advance),
    .query_request(query_request),
    .query_bank(query_bank),
    .query_head_valid(query_head_valid),
    .query_overdue(query_overdue),
    .query_grant(query_grant),
    .hold_wr_banks(hold_wr_banks),
    .drain_wanted(drain_wanted),
    .drain_backlog(drain_backlog),
    .drain_lead(drain_lead),
    .drain_valid(drain_valid),
    .free_valid(free_valid),
    .ack_valid(ack_valid),
    .bank_freed(bank_freed)
  );

  // Bank read registers. The return pipelines know what each one holds, so
  // the banks' own valid flags are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0] bank_rd_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0][LINE_BITS-1:0] bank_rd_data;
  logic [BANKS-1:0][LINE_WORDS-1:0] bank_rd_mask;
  logic [BANKS-1:0][CAM_TAG_BITS-1:0] bank_rd_tag;
  logic [BANKS-1:0] bank_rd_hit;
  logic [BANKS-1:0] bank_rd_multi;
  logic [BANKS-1:0] bank_rd_poison;
  logic [BANKS-1:0] bank_snoop_hit;
  logic [BANKS-1:0] bank_parity_error;

  // Drain return
  tsb_drain_return u_drain_return (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .drain_valid(drain_valid),
    .rd_data(bank_rd_data),
    .rd_mask(bank_rd_mask),
    .rd_tag(bank_rd_tag),
    .rd_poison(bank_rd_poison),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_line(l2_wr_line),
    .l2_wr_data(l2_wr_data),
    .l2_wr_mask(l2_wr_mask),
    .l2_wr_full(l2_wr_full),
    .l2_wr_poison(l2_wr_poison)
  );

  // Forwarding return
  logic [BANKS-1:0] fwd_valid;
  logic [CAM_TAG_BITS-1:0] fwd_tag;
  logic fwd_older;
  logic [TILE_BITS-1:0] fwd_tile;
  logic retry_event;

  tsb_forward_return u_forward_return (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lsu_query_valid(lsu_query_valid),
    .lsu_query_ready(lsu_query_ready),
    .lsu_query_line(lsu_query_line),
    .lsu_query_older(lsu_query_older),
    .lsu_query_tag(lsu_query_tag),
    .tile_blocked(tile_blocked),
    .flush_busy(flush_busy),
    .query_request(query_request),
    .query_bank(query_bank),
    .query_head_valid(query_head_valid),
    .query_overdue(query_overdue),
    .query_grant(query_grant),
    .fwd_valid(fwd_valid),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .rd_data(bank_rd_data),
    .rd_mask(bank_rd_mask),
    .rd_hit(bank_rd_hit),
    .rd_multi(bank_rd_multi),
    .rd_poison(bank_rd_poison),
    .lsu_fwd_valid(lsu_fwd_valid),
    .lsu_fwd_status(lsu_fwd_status),
    .lsu_fwd_data(lsu_fwd_data),
    .lsu_fwd_mask(lsu_fwd_mask),
    .lsu_fwd_multi(lsu_fwd_multi),
    .lsu_fwd_poison(lsu_fwd_poison),
    .retry_event(retry_event)
  );

  // Snoop
  logic [BANKS-1:0] snoop_valid;
  logic [CAM_TAG_BITS-1:0] snoop_tag;

  tsb_snoop u_snoop (
    .clk(clk),
    .rst_n(core_rst_n),
    .l2_snoop_valid(l2_snoop_valid),
    .l2_snoop_line(l2_snoop_line),
    .snoop_valid(snoop_valid),
    .snoop_tag(snoop_tag),
    .snoop_hit(bank_snoop_hit),
    .l2_snoop_resp_valid(l2_snoop_resp_valid),
    .l2_snoop_resp_hit(l2_snoop_resp_hit)
  );

  // Register ring
  logic ring_request;
  logic ring_request_write;
  logic [3:0] ring_request_addr;
  logic [2:0] ring_request_data;
  logic ring_acknowledge;
  logic [31:0] ring_response_data;
  logic ring_response_error;

  tsb_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_side_rst_n),
    .core_rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_resp(ring_in_resp),
    .ring_in_error(ring_in_error),
    .ring_in_id(ring_in_id),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_node(ring_in_node),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_resp(ring_out_resp),
    .ring_out_error(ring_out_error),
    .ring_out_id(ring_out_id),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_addr(ring_request_addr),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_data(ring_response_data),
    .response_error(ring_response_error)
  );

  tsb_ring_registers u_ring_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_addr(ring_request_addr),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_data(ring_response_data),
    .response_error(ring_response_error),
    .bank_parity_error(bank_parity_error),
    .ev_fault(ev_fault),
    .ev_protocol(ev_protocol),
    .ev_flush(ev_flush),
    .ev_retry(retry_event),
    .buffered_lines(buffered_lines),
    .flush_busy(flush_busy),
    .live_count(live_count),
    .cfg_parity_check(cfg_parity_check),
    .cfg_drain_enable(cfg_drain_enable),
    .cfg_parity_inject(cfg_parity_inject)
  );

  // Bank partitions
  tsb_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .wr_valid(bank_wr_valid[0]),
    .wr_alloc(bank_wr_alloc[0]),
    .wr_mask(bank_wr_mask[0]),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .wr_offset(bank_wr_offset[0]),
    .drain_valid(drain_valid[0]),
    .free_valid(free_valid[0]),
    .fwd_valid(fwd_valid[0]),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .snoop_valid(snoop_valid[0]),
    .snoop_tag(snoop_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .cfg_parity_check(cfg_parity_check),
    .cfg_parity_inject(cfg_parity_inject),
    .rd_valid(bank_rd_valid[0]),
    .rd_data(bank_rd_data[0]),
    .rd_mask(bank_rd_mask[0]),
    .rd_tag(bank_rd_tag[0]),
    .rd_hit(bank_rd_hit[0]),
    .rd_multi(bank_rd_multi[0]),
    .rd_poison(bank_rd_poison[0]),
    .snoop_hit(bank_snoop_hit[0]),
    .flush_done(bank_flush_done[0]),
    .flush_count(bank_flush_count[0]),
    .parity_error(bank_parity_error[0])
  );

  tsb_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .wr_valid(bank_wr_valid[1]),
    .wr_alloc(bank_wr_alloc[1]),
    .wr_mask(bank_wr_mask[1]),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .wr_offset(bank_wr_offset[1]),
    .drain_valid(drain_valid[1]),
    .free_valid(free_valid[1]),
    .fwd_valid(fwd_valid[1]),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .snoop_valid(snoop_valid[1]),
    .snoop_tag(snoop_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .cfg_parity_check(cfg_parity_check),
    .cfg_parity_inject(cfg_parity_inject),
    .rd_valid(bank_rd_valid[1]),
    .rd_data(bank_rd_data[1]),
    .rd_mask(bank_rd_mask[1]),
    .rd_tag(bank_rd_tag[1]),
    .rd_hit(bank_rd_hit[1]),
    .rd_multi(bank_rd_multi[1]),
    .rd_poison(bank_rd_poison[1]),
    .snoop_hit(bank_snoop_hit[1]),
    .flush_done(bank_flush_done[1]),
    .flush_count(bank_flush_count[1]),
    .parity_error(bank_parity_error[1])
  );

  tsb_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .wr_valid(bank_wr_valid[2]),
    .wr_alloc(bank_wr_alloc[2]),
    .wr_mask(bank_wr_mask[2]),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .wr_offset(bank_wr_offset[2]),
    .drain_valid(drain_valid[2]),
    .free_valid(free_valid[2]),
    .fwd_valid(fwd_valid[2]),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .snoop_valid(snoop_valid[2]),
    .snoop_tag(snoop_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .cfg_parity_check(cfg_parity_check),
    .cfg_parity_inject(cfg_parity_inject),
    .rd_valid(bank_rd_valid[2]),
    .rd_data(bank_rd_data[2]),
    .rd_mask(bank_rd_mask[2]),
    .rd_tag(bank_rd_tag[2]),
    .rd_hit(bank_rd_hit[2]),
    .rd_multi(bank_rd_multi[2]),
    .rd_poison(bank_rd_poison[2]),
    .snoop_hit(bank_snoop_hit[2]),
    .flush_done(bank_flush_done[2]),
    .flush_count(bank_flush_count[2]),
    .parity_error(bank_parity_error[2])
  );

  tsb_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .wr_valid(bank_wr_valid[3]),
    .wr_alloc(bank_wr_alloc[3]),
    .wr_mask(bank_wr_mask[3]),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .wr_offset(bank_wr_offset[3]),
    .drain_valid(drain_valid[3]),
    .free_valid(free_valid[3]),
    .fwd_valid(fwd_valid[3]),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .snoop_valid(snoop_valid[3]),
    .snoop_tag(snoop_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .cfg_parity_check(cfg_parity_check),
    .cfg_parity_inject(cfg_parity_inject),
    .rd_valid(bank_rd_valid[3]),
    .rd_data(bank_rd_data[3]),
    .rd_mask(bank_rd_mask[3]),
    .rd_tag(bank_rd_tag[3]),
    .rd_hit(bank_rd_hit[3]),
    .rd_multi(bank_rd_multi[3]),
    .rd_poison(bank_rd_poison[3]),
    .snoop_hit(bank_snoop_hit[3]),
    .flush_done(bank_flush_done[3]),
    .flush_count(bank_flush_count[3]),
    .parity_error(bank_parity_error[3])
  );

  tsb_bank u_bank4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .wr_valid(bank_wr_valid[4]),
    .wr_alloc(bank_wr_alloc[4]),
    .wr_mask(bank_wr_mask[4]),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .wr_offset(bank_wr_offset[4]),
    .drain_valid(drain_valid[4]),
    .free_valid(free_valid[4]),
    .fwd_valid(fwd_valid[4]),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .snoop_valid(snoop_valid[4]),
    .snoop_tag(snoop_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .cfg_parity_check(cfg_parity_check),
    .cfg_parity_inject(cfg_parity_inject),
    .rd_valid(bank_rd_valid[4]),
    .rd_data(bank_rd_data[4]),
    .rd_mask(bank_rd_mask[4]),
    .rd_tag(bank_rd_tag[4]),
    .rd_hit(bank_rd_hit[4]),
    .rd_multi(bank_rd_multi[4]),
    .rd_poison(bank_rd_poison[4]),
    .snoop_hit(bank_snoop_hit[4]),
    .flush_done(bank_flush_done[4]),
    .flush_count(bank_flush_count[4]),
    .parity_error(bank_parity_error[4])
  );

  tsb_bank u_bank5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .wr_valid(bank_wr_valid[5]),
    .wr_alloc(bank_wr_alloc[5]),
    .wr_mask(bank_wr_mask[5]),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .wr_offset(bank_wr_offset[5]),
    .drain_valid(drain_valid[5]),
    .free_valid(free_valid[5]),
    .fwd_valid(fwd_valid[5]),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .snoop_valid(snoop_valid[5]),
    .snoop_tag(snoop_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .cfg_parity_check(cfg_parity_check),
    .cfg_parity_inject(cfg_parity_inject),
    .rd_valid(bank_rd_valid[5]),
    .rd_data(bank_rd_data[5]),
    .rd_mask(bank_rd_mask[5]),
    .rd_tag(bank_rd_tag[5]),
    .rd_hit(bank_rd_hit[5]),
    .rd_multi(bank_rd_multi[5]),
    .rd_poison(bank_rd_poison[5]),
    .snoop_hit(bank_snoop_hit[5]),
    .flush_done(bank_flush_done[5]),
    .flush_count(bank_flush_count[5]),
    .parity_error(bank_parity_error[5])
  );

  tsb_bank u_bank6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .wr_valid(bank_wr_valid[6]),
    .wr_alloc(bank_wr_alloc[6]),
    .wr_mask(bank_wr_mask[6]),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .wr_offset(bank_wr_offset[6]),
    .drain_valid(drain_valid[6]),
    .free_valid(free_valid[6]),
    .fwd_valid(fwd_valid[6]),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .snoop_valid(snoop_valid[6]),
    .snoop_tag(snoop_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .cfg_parity_check(cfg_parity_check),
    .cfg_parity_inject(cfg_parity_inject),
    .rd_valid(bank_rd_valid[6]),
    .rd_data(bank_rd_data[6]),
    .rd_mask(bank_rd_mask[6]),
    .rd_tag(bank_rd_tag[6]),
    .rd_hit(bank_rd_hit[6]),
    .rd_multi(bank_rd_multi[6]),
    .rd_poison(bank_rd_poison[6]),
    .snoop_hit(bank_snoop_hit[6]),
    .flush_done(bank_flush_done[6]),
    .flush_count(bank_flush_count[6]),
    .parity_error(bank_parity_error[6])
  );

  tsb_bank u_bank7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .wr_valid(bank_wr_valid[7]),
    .wr_alloc(bank_wr_alloc[7]),
    .wr_mask(bank_wr_mask[7]),
    .wr_data(wr_data),
    .wr_tile(wr_tile),
    .wr_slot(wr_slot),
    .wr_translated(wr_translated),
    .wr_fault(wr_fault),
    .wr_ppn(wr_ppn),
    .wr_offset(bank_wr_offset[7]),
    .drain_valid(drain_valid[7]),
    .free_valid(free_valid[7]),
    .fwd_valid(fwd_valid[7]),
    .fwd_tag(fwd_tag),
    .fwd_older(fwd_older),
    .fwd_tile(fwd_tile),
    .snoop_valid(snoop_valid[7]),
    .snoop_tag(snoop_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .cfg_parity_check(cfg_parity_check),
    .cfg_parity_inject(cfg_parity_inject),
    .rd_valid(bank_rd_valid[7]),
    .rd_data(bank_rd_data[7]),
    .rd_mask(bank_rd_mask[7]),
    .rd_tag(bank_rd_tag[7]),
    .rd_hit(bank_rd_hit[7]),
    .rd_multi(bank_rd_multi[7]),
    .rd_poison(bank_rd_poison[7]),
    .snoop_hit(bank_snoop_hit[7]),
    .flush_done(bank_flush_done[7]),
    .flush_count(bank_flush_count[7]),
    .parity_error(bank_parity_error[7])
  );

  // Tie off the top's own chains, which are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-BANKS*BANK_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[SCAN_CHAINS-1:BANKS*BANK_CHAINS];
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

endmodule
