name,figure,value
tsb_bank,bench_conflict_phases,16
tsb_bank,bench_cycles,3217
tsb_bank,bench_drain_lost_cycles,0
tsb_bank,bench_forward_contended_cycles,9
tsb_bank,bench_forward_cycles,6
tsb_bank,bench_forward_unacked_hits,54
tsb_bank,bench_forward_wait_cycles,2
tsb_bank,bench_lines_per_kcycle,1000
tsb_bank,bench_random_base_lines_per_kcycle,967
tsb_bank,bench_random_base_rows_per_kcycle,1000
tsb_bank,bench_rows_per_kcycle,1000
tsb_bank,bench_stride2k_contended_lines_per_kcycle,939
tsb_bank,bench_stride2k_lines_per_kcycle,1000
tsb_bank,bench_stride2k_rows_per_kcycle,1000
tsb_bank,bench_stride4k_contended_lines_per_kcycle,468
tsb_bank,bench_stride4k_lines_per_kcycle,490
tsb_bank,bench_stride4k_rows_per_kcycle,488
tsb_bank,bench_stride512_lines_per_kcycle,1000
tsb_bank,bench_stride512_rows_per_kcycle,1000
tsb_bank,bench_stride_forward_contended_cycles,67
tsb_bank,bench_unaligned_drained_rows_per_kcycle,946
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
tsb_top,bench_conflict_phases,16
tsb_top,bench_cycles,3217
tsb_top,bench_drain_lost_cycles,0
tsb_top,bench_forward_contended_cycles,9
tsb_top,bench_forward_cycles,6
tsb_top,bench_forward_unacked_hits,54
tsb_top,bench_forward_wait_cycles,2
tsb_top,bench_lines_per_kcycle,1000
tsb_top,bench_random_base_lines_per_kcycle,967
tsb_top,bench_random_base_rows_per_kcycle,1000
tsb_top,bench_rows_per_kcycle,1000
tsb_top,bench_stride2k_contended_lines_per_kcycle,939
tsb_top,bench_stride2k_lines_per_kcycle,1000
tsb_top,bench_stride2k_rows_per_kcycle,1000
tsb_top,bench_stride4k_contended_lines_per_kcycle,468
tsb_top,bench_stride4k_lines_per_kcycle,490
tsb_top,bench_stride4k_rows_per_kcycle,488
tsb_top,bench_stride512_lines_per_kcycle,1000
tsb_top,bench_stride512_rows_per_kcycle,1000
tsb_top,bench_stride_forward_contended_cycles,67
tsb_top,bench_unaligned_drained_rows_per_kcycle,946
tsb_top,bench_unaligned_lines_per_kcycle,1000
tsb_top,bench_unaligned_rows_per_kcycle,941
tsb_top,cell_area_um2,13349.5
tsb_top,core_area_um2,57253.2
tsb_top,die_area_um2,164904
tsb_top,excepted_endpoints,446
tsb_top,exceptions,14
tsb_top,hold_slack_ns,0.009497
tsb_top,max_delays_ns,0.9375
tsb_top,period_ns,0.9375
tsb_top,power_mw,206.541
tsb_top,setup_slack_ns,0.014354
tsb_top,synth_cells,40484
tsb_top,timed_endpoints,62234
tsb_top,wire_length_um,2.21204e+06
