name,figure,value
tsb_bank,bench_conflict_crossing_lines_per_kcycle,934
tsb_bank,bench_conflict_crossing_overdue_queries,26
tsb_bank,bench_conflict_phases,16
tsb_bank,bench_cycles,3217
tsb_bank,bench_drain_lost_cycles,0
tsb_bank,bench_flushed_descriptor_credits,6
tsb_bank,bench_flushed_descriptor_rows_before_descriptor,6
tsb_bank,bench_flushed_first_stage_credits,6
tsb_bank,bench_flushed_first_stage_rows_before_descriptor,6
tsb_bank,bench_forward_contended_cycles,9
tsb_bank,bench_forward_cycles,6
tsb_bank,bench_forward_drain_off_cycles,21
tsb_bank,bench_forward_full_bank_cycles,21
tsb_bank,bench_forward_slot_stall_cycles,21
tsb_bank,bench_forward_unacked_hits,54
tsb_bank,bench_forward_wait_cycles,2
tsb_bank,bench_lines_per_kcycle,1000
tsb_bank,bench_random_base_lines_per_kcycle,972
tsb_bank,bench_random_base_rows_per_kcycle,990
tsb_bank,bench_refill2k_ack12_contended_lines_per_kcycle,976
tsb_bank,bench_refill2k_ack12_contended_rows_per_kcycle,901
tsb_bank,bench_refill2k_ack12_lines_per_kcycle,1000
tsb_bank,bench_refill2k_ack12_rows_per_kcycle,1000
tsb_bank,bench_refill2k_ack13_contended_lines_per_kcycle,975
tsb_bank,bench_refill2k_ack13_contended_rows_per_kcycle,902
tsb_bank,bench_refill2k_ack13_lines_per_kcycle,1000
tsb_bank,bench_refill2k_ack13_rows_per_kcycle,1000
tsb_bank,bench_refill512_ack12_lines_per_kcycle,1000
tsb_bank,bench_refill512_ack12_rows_per_kcycle,1000
tsb_bank,bench_refill512_ack13_lines_per_kcycle,1000
tsb_bank,bench_refill512_ack13_rows_per_kcycle,1000
tsb_bank,bench_refill64_ack12_lines_per_kcycle,1000
tsb_bank,bench_refill64_ack12_rows_per_kcycle,1000
tsb_bank,bench_refill64_ack13_lines_per_kcycle,1000
tsb_bank,bench_refill64_ack13_rows_per_kcycle,1000
tsb_bank,bench_refill_short_ack0_lines_per_kcycle,1000
tsb_bank,bench_refill_short_ack0_rows_per_kcycle,1000
tsb_bank,bench_refill_short_ack12_lines_per_kcycle,858
tsb_bank,bench_refill_short_ack12_rows_per_kcycle,860
tsb_bank,bench_refill_tiles_ack12_lines_per_kcycle,1000
tsb_bank,bench_refill_tiles_ack12_rows_per_kcycle,1000
tsb_bank,bench_refill_tiles_ack13_lines_per_kcycle,1000
tsb_bank,bench_refill_tiles_ack13_rows_per_kcycle,1000
tsb_bank,bench_reset_first_row_cycles,7
tsb_bank,bench_reset_matrix_credits,6
tsb_bank,bench_rows_per_kcycle,1000
tsb_bank,bench_short_tiles_contended_lines_per_kcycle,938
tsb_bank,bench_short_tiles_lines_per_kcycle,1000
tsb_bank,bench_short_tiles_rows_per_kcycle,1000
tsb_bank,bench_stride2k_ack12_after_queries_lines_per_kcycle,1000
tsb_bank,bench_stride2k_ack12_after_queries_rows_per_kcycle,1000
tsb_bank,bench_stride2k_ack12_contended_lines_per_kcycle,940
tsb_bank,bench_stride2k_ack13_after_queries_lines_per_kcycle,1000
tsb_bank,bench_stride2k_ack13_after_queries_rows_per_kcycle,1000
tsb_bank,bench_stride2k_ack13_contended_lines_per_kcycle,940
tsb_bank,bench_stride2k_lines_per_kcycle,1000
tsb_bank,bench_stride2k_rows_per_kcycle,1000
tsb_bank,bench_stride4k_contended_lines_per_kcycle,469
tsb_bank,bench_stride4k_lines_per_kcycle,486
tsb_bank,bench_stride4k_rows_per_kcycle,485
tsb_bank,bench_stride512_lines_per_kcycle,1000
tsb_bank,bench_stride512_rows_per_kcycle,1000
tsb_bank,bench_stride_forward_contended_cycles,67
tsb_bank,bench_unaligned_drained_rows_per_kcycle,933
tsb_bank,bench_unaligned_lines_per_kcycle,1000
tsb_bank,bench_unaligned_rows_per_kcycle,941
tsb_bank,cell_area_um2,5531.97
tsb_bank,core_area_um2,11683.8
tsb_bank,die_area_um2,11683.8
tsb_bank,excepted_endpoints,0
tsb_bank,exceptions,4
tsb_bank,hold_slack_ns,0.000637
tsb_bank,period_ns,0.9375
tsb_bank,power_mw,18.9277
tsb_bank,setup_slack_ns,0.069943
tsb_bank,synth_cells,31570
tsb_bank,timed_endpoints,28030
tsb_bank,wire_length_um,329283
tsb_top,bench_conflict_crossing_lines_per_kcycle,934
tsb_top,bench_conflict_crossing_overdue_queries,26
tsb_top,bench_conflict_phases,16
tsb_top,bench_cycles,3217
tsb_top,bench_drain_lost_cycles,0
tsb_top,bench_flushed_descriptor_credits,6
tsb_top,bench_flushed_descriptor_rows_before_descriptor,6
tsb_top,bench_flushed_first_stage_credits,6
tsb_top,bench_flushed_first_stage_rows_before_descriptor,6
tsb_top,bench_forward_contended_cycles,9
tsb_top,bench_forward_cycles,6
tsb_top,bench_forward_drain_off_cycles,21
tsb_top,bench_forward_full_bank_cycles,21
tsb_top,bench_forward_slot_stall_cycles,21
tsb_top,bench_forward_unacked_hits,54
tsb_top,bench_forward_wait_cycles,2
tsb_top,bench_lines_per_kcycle,1000
tsb_top,bench_random_base_lines_per_kcycle,972
tsb_top,bench_random_base_rows_per_kcycle,990
tsb_top,bench_refill2k_ack12_contended_lines_per_kcycle,976
tsb_top,bench_refill2k_ack12_contended_rows_per_kcycle,901
tsb_top,bench_refill2k_ack12_lines_per_kcycle,1000
tsb_top,bench_refill2k_ack12_rows_per_kcycle,1000
tsb_top,bench_refill2k_ack13_contended_lines_per_kcycle,975
tsb_top,bench_refill2k_ack13_contended_rows_per_kcycle,902
tsb_top,bench_refill2k_ack13_lines_per_kcycle,1000
tsb_top,bench_refill2k_ack13_rows_per_kcycle,1000
tsb_top,bench_refill512_ack12_lines_per_kcycle,1000
tsb_top,bench_refill512_ack12_rows_per_kcycle,1000
tsb_top,bench_refill512_ack13_lines_per_kcycle,1000
tsb_top,bench_refill512_ack13_rows_per_kcycle,1000
tsb_top,bench_refill64_ack12_lines_per_kcycle,1000
tsb_top,bench_refill64_ack12_rows_per_kcycle,1000
tsb_top,bench_refill64_ack13_lines_per_kcycle,1000
tsb_top,bench_refill64_ack13_rows_per_kcycle,1000
tsb_top,bench_refill_short_ack0_lines_per_kcycle,1000
tsb_top,bench_refill_short_ack0_rows_per_kcycle,1000
tsb_top,bench_refill_short_ack12_lines_per_kcycle,858
tsb_top,bench_refill_short_ack12_rows_per_kcycle,860
tsb_top,bench_refill_tiles_ack12_lines_per_kcycle,1000
tsb_top,bench_refill_tiles_ack12_rows_per_kcycle,1000
tsb_top,bench_refill_tiles_ack13_lines_per_kcycle,1000
tsb_top,bench_refill_tiles_ack13_rows_per_kcycle,1000
tsb_top,bench_reset_first_row_cycles,7
tsb_top,bench_reset_matrix_credits,6
tsb_top,bench_rows_per_kcycle,1000
tsb_top,bench_short_tiles_contended_lines_per_kcycle,938
tsb_top,bench_short_tiles_lines_per_kcycle,1000
tsb_top,bench_short_tiles_rows_per_kcycle,1000
tsb_top,bench_stride2k_ack12_after_queries_lines_per_kcycle,1000
tsb_top,bench_stride2k_ack12_after_queries_rows_per_kcycle,1000
tsb_top,bench_stride2k_ack12_contended_lines_per_kcycle,940
tsb_top,bench_stride2k_ack13_after_queries_lines_per_kcycle,1000
tsb_top,bench_stride2k_ack13_after_queries_rows_per_kcycle,1000
tsb_top,bench_stride2k_ack13_contended_lines_per_kcycle,940
tsb_top,bench_stride2k_lines_per_kcycle,1000
tsb_top,bench_stride2k_rows_per_kcycle,1000
tsb_top,bench_stride4k_contended_lines_per_kcycle,469
tsb_top,bench_stride4k_lines_per_kcycle,486
tsb_top,bench_stride4k_rows_per_kcycle,485
tsb_top,bench_stride512_lines_per_kcycle,1000
tsb_top,bench_stride512_rows_per_kcycle,1000
tsb_top,bench_stride_forward_contended_cycles,67
tsb_top,bench_unaligned_drained_rows_per_kcycle,933
tsb_top,bench_unaligned_lines_per_kcycle,1000
tsb_top,bench_unaligned_rows_per_kcycle,941
tsb_top,cell_area_um2,14299.8
tsb_top,core_area_um2,57253.2
tsb_top,die_area_um2,164904
tsb_top,excepted_endpoints,446
tsb_top,exceptions,14
tsb_top,hold_slack_ns,0.00935
tsb_top,max_delays_ns,0.9375
tsb_top,period_ns,0.9375
tsb_top,power_mw,208.502
tsb_top,setup_slack_ns,0.013442
tsb_top,synth_cells,40576
tsb_top,timed_endpoints,62382
tsb_top,wire_length_um,2.27043e+06
