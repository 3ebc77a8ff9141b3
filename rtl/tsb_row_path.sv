// Row path
module tsb_row_path
  import tsb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic mx_row_valid,
  input  logic [TILE_BITS-1:0] mx_row_tag,
  input  logic [3:0] mx_row_index,
  input  logic [LINE_BITS-1:0] mx_row_data,
  output logic mx_credit,
  input  logic mx_ready,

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

  output logic tlb_req_valid,
  input  logic tlb_req_ready,
  output logic [SLOT_BITS-1:0] tlb_req_slot,
  output logic [PPN_BITS-1:0] tlb_req_vpn,
  input  logic tlb_resp_valid,
  input  logic [SLOT_BITS-1:0] tlb_resp_slot,
  input  logic [PPN_BITS-1:0] tlb_resp_ppn,
  input  logic tlb_resp_fault,
  input  logic tlb_inval,

  output logic [BANKS-1:0] bank_wr_valid,
  output logic [BANKS-1:0] bank_wr_alloc,
  output logic [BANKS-1:0][LINE_WORDS-1:0] bank_wr_mask,
  output logic [BANKS-1:0][BANK_BITS-1:0] bank_wr_offset,
  output logic [LINE_BITS-1:0] wr_data,
  output logic [TILE_BITS-1:0] wr_tile,
  output logic [SLOT_BITS-1:0] wr_slot,
  output logic wr_translated,
  output logic wr_fault,
  output logic [PPN_BITS-1:0] wr_ppn,
  output logic xlate_valid,
  output logic [SLOT_BITS-1:0] xlate_slot,
  output logic [PPN_BITS-1:0] xlate_ppn,
  output logic xlate_fault,
  output logic commit_valid,
  output logic [TILE_BITS-1:0] commit_tile,
  output logic flush_valid,
  output logic [TILE_BITS-1:0] flush_tile,
  input  logic [BANKS-1:0] bank_flush_done,
  input  logic [BANKS-1:0][ENTRY_BITS:0] bank_flush_count,

  input  logic [BANKS-1:0] hold_wr_banks,
  input  logic [BANKS-1:0] drain_wanted,
  input  logic drain_backlog,
  input  logic drain_lead,
  output logic [BANKS-1:0] sched_wr_banks,
  output logic [BANKS-1:0] first_stage_banks,
  output logic [1:0] oq_push,
  output logic [BANK_BITS-1:0] oq_push_bank0,
  output logic [BANK_BITS-1:0] oq_push_bank1,
  input  logic [2:0] oq_space,
  input  logic [BANKS-1:0] bank_freed,
  input  logic ack_valid,
  output logic commit_lines_valid,
  output logic [5:0] commit_lines,
  output logic flush_oq_valid,
  output logic [OQ_BITS:0] flush_oq_count,
  output logic flush_busy,
  output logic [TILES-1:0] tile_blocked,
  output logic [TILE_BITS-1:0] live_count,
  output logic ev_fault,
  output logic [1:0] ev_protocol,
  output logic ev_flush
);

  // Queue head
  logic head_valid;
  logic [TILE_BITS-1:0] head_tag;
  logic [3:0] head_index;
  logic [LINE_BITS-1:0] head_data;
  logic head_pop;
  logic [1:0] rows_released;
  logic row_error;

  // Descriptor of the head row
  logic head_found;
  logic [3:0] head_entry;
  logic [VA_BITS-1:2] head_base;
  logic [31:2] head_stride;
  logic [3:0] head_rows;
  logic [3:0] head_words;

  // Page lookup
  logic [PPN_BITS-1:0] lookup_vpn;
  logic [TILE_BITS-1:0] lookup_tile;
  logic lookup_take;
  logic lookup_stall;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic lookup_translated;
  logic lookup_fault;
  logic [PPN_BITS-1:0] lookup_ppn;

  // Row bookkeeping
  logic book_valid;
  logic [3:0] book_entry;
  logic [TILE_BITS-1:0] book_tag;
  logic [1:0] book_lines;
  logic book_wait;
  logic [SLOT_BITS-1:0] book_slot;
  logic book_fault;
  logic book_row_done;
  logic wait_clear_valid;
  logic [SLOT_BITS-1:0] wait_clear_slot;
  logic wait_clear_fault;

  // Flush sequence
  logic flush_rows;
  logic flush_start;
  logic [TILE_BITS-1:0] flush_tag;
  logic flush_tag_live;
  logic copies_clear;

  tsb_row_input u_row_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mx_row_valid(mx_row_valid),
    .mx_row_tag(mx_row_tag),
    .mx_row_index(mx_row_index),
    .mx_row_data(mx_row_data),
    .mx_ready(mx_ready),
    .mx_credit(mx_credit),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_index(head_index),
    .head_data(head_data),
    .head_pop(head_pop),
    .rows_released(rows_released),
    .flush_rows(flush_rows),
    .flush_tag(flush_tag)
  );

  tsb_descriptor_table u_descriptor_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lsu_desc_valid(lsu_desc_valid),
    .lsu_desc_tag(lsu_desc_tag),
    .lsu_desc_base(lsu_desc_base),
    .lsu_desc_stride(lsu_desc_stride),
    .lsu_desc_rows(lsu_desc_rows),
    .lsu_desc_words(lsu_desc_words),
    .lsu_commit_valid(lsu_commit_valid),
    .lsu_commit_tag(lsu_commit_tag),
    .lsu_done_valid(lsu_done_valid),
    .lsu_done_tag(lsu_done_tag),
    .lsu_done_fault(lsu_done_fault),
    .lsu_drained_valid(lsu_drained_valid),
    .lsu_drained_tag(lsu_drained_tag),
    .head_tag(head_tag),
    .head_found(head_found),
    .head_entry(head_entry),
    .head_base(head_base),
    .head_stride(head_stride),
    .head_rows(head_rows),
    .head_words(head_words),
    .book_valid(book_valid),
    .book_entry(book_entry),
    .book_tag(book_tag),
    .book_lines(book_lines),
    .book_wait(book_wait),
    .book_slot(book_slot),
    .book_fault(book_fault),
    .book_row_done(book_row_done),
    .row_error(row_error),
    .wait_clear_valid(wait_clear_valid),
    .wait_clear_slot(wait_clear_slot),
    .wait_clear_fault(wait_clear_fault),
    .flush_start(flush_start),
    .flush_tag(flush_tag),
    .flush_tag_live(flush_tag_live),
    .ack_valid(ack_valid),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .commit_lines_valid(commit_lines_valid),
    .commit_lines(commit_lines),
    .tile_blocked(tile_blocked),
    .live_count(live_count),
    .ev_protocol(ev_protocol)
  );

  tsb_row_rotator u_row_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_index(head_index),
    .head_data(head_data),
    .head_pop(head_pop),
    .row_error(row_error),
    .rows_released(rows_released),
    .head_found(head_found),
    .head_entry(head_entry),
    .head_base(head_base),
    .head_stride(head_stride),
    .head_rows(head_rows),
    .head_words(head_words),
    .lookup_vpn(lookup_vpn),
    .lookup_tile(lookup_tile),
    .lookup_take(lookup_take),
    .lookup_stall(lookup_stall),
    .lookup_slot(lookup_slot),
    .lookup_translated(lookup_translated),
    .lookup_fault(lookup_fault),
    .lookup_ppn(lookup_ppn),
    .tlb_inval(tlb_inval),
    .flush_busy(flush_busy),
    .flush_start(flush_start),
    .flush_tag(flush_tag),
    .copies_clear(copies_clear),
    .commit_valid(commit_valid),
    .commit_tile(commit_tile),
    .oq_space(oq_space),
    .oq_push(oq_push),
    .oq_push_bank0(oq_push_bank0),
    .oq_push_bank1(oq_push_bank1),
    .bank_freed(bank_freed),
    .bank_flush_done(bank_flush_done),
    .bank_flush_count(bank_flush_count),
    .hold_wr_banks(hold_wr_banks),
    .drain_wanted(drain_wanted),
    .drain_backlog(drain_backlog),
    .drain_lead(drain_lead),
    .sched_wr_banks(sched_wr_banks),
    .first_stage_banks(first_stage_banks),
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
    .book_valid(book_valid),
    .book_entry(book_entry),
    .book_tag(book_tag),
    .book_lines(book_lines),
    .book_wait(book_wait),
    .book_slot(book_slot),
    .book_fault(book_fault),
    .book_row_done(book_row_done)
  );

  tsb_translation_sequencer u_translation_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_ready(tlb_req_ready),
    .tlb_req_slot(tlb_req_slot),
    .tlb_req_vpn(tlb_req_vpn),
    .tlb_resp_valid(tlb_resp_valid),
    .tlb_resp_slot(tlb_resp_slot),
    .tlb_resp_ppn(tlb_resp_ppn),
    .tlb_resp_fault(tlb_resp_fault),
    .tlb_inval(tlb_inval),
    .lookup_vpn(lookup_vpn),
    .lookup_tile(lookup_tile),
    .lookup_take(lookup_take),
    .lookup_stall(lookup_stall),
    .lookup_slot(lookup_slot),
    .lookup_translated(lookup_translated),
    .lookup_fault(lookup_fault),
    .lookup_ppn(lookup_ppn),
    .flush_start(flush_start),
    .flush_tag(flush_tag),
    .xlate_valid(xlate_valid),
    .xlate_slot(xlate_slot),
    .xlate_ppn(xlate_ppn),
    .xlate_fault(xlate_fault),
    .wait_clear_valid(wait_clear_valid),
    .wait_clear_slot(wait_clear_slot),
    .wait_clear_fault(wait_clear_fault),
    .ev_fault(ev_fault)
  );

  tsb_flush_control u_flush_control (
    .clk(clk),
    .rst_n(rst_n),
    .lsu_flush_valid(lsu_flush_valid),
    .lsu_flush_tag(lsu_flush_tag),
    .lsu_flush_ack(lsu_flush_ack),
    .flush_tag_live(flush_tag_live),
    .bank_flush_done(bank_flush_done),
    .bank_flush_count(bank_flush_count),
    .flush_busy(flush_busy),
    .flush_rows(flush_rows),
    .flush_start(flush_start),
    .flush_tag(flush_tag),
    .flush_valid(flush_valid),
    .flush_tile(flush_tile),
    .copies_clear(copies_clear),
    .flush_oq_valid(flush_oq_valid),
    .flush_oq_count(flush_oq_count),
    .ev_flush(ev_flush)
  );

endmodule
