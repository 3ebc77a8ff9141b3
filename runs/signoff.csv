name,figure,value
tsb_bank,bench_conflict_phases,16
tsb_bank,bench_cycles,3216
tsb_bank,bench_forward_contended_cycles,9
tsb_bank,bench_forward_cycles,6
tsb_bank,bench_forward_unacked_hits,54
tsb_bank,bench_lines_per_kcycle,1000
tsb_bank,bench_random_base_lines_per_kcycle,980
tsb_bank,bench_random_base_rows_per_kcycle,1000
tsb_bank,bench_rows_per_kcycle,1000
tsb_bank,bench_stride2k_lines_per_kcycle,1000
tsb_bank,bench_stride2k_rows_per_kcycle,1000
tsb_bank,bench_stride4k_lines_per_kcycle,498
tsb_bank,bench_stride4k_rows_per_kcycle,501
tsb_bank,bench_stride512_lines_per_kcycle,1000
tsb_bank,bench_stride512_rows_per_kcycle,1000
tsb_bank,bench_stride_forward_contended_cycles,1805
tsb_bank,bench_unaligned_drained_rows_per_kcycle,906
tsb_bank,bench_unaligned_lines_per_kcycle,971
tsb_bank,bench_unaligned_rows_per_kcycle,985
tsb_bank,cell_area_um2,5513.91
tsb_bank,core_area_um2,10850.3
tsb_bank,die_area_um2,10850.3
tsb_bank,excepted_endpoints,0
tsb_bank,exceptions,4
tsb_bank,hold_slack_ns,0.009443
tsb_bank,period_ns,0.9375
tsb_bank,power_mw,18.8322
tsb_bank,setup_slack_ns,0.066311
tsb_bank,synth_cells,31570
tsb_bank,timed_endpoints,28030
tsb_bank,wire_length_um,299985
tsb_top,bench_conflict_phases,16
tsb_top,bench_cycles,3216
tsb_top,bench_forward_contended_cycles,9
tsb_top,bench_forward_cycles,6
tsb_top,bench_forward_unacked_hits,54
tsb_top,bench_lines_per_kcycle,1000
tsb_top,bench_random_base_lines_per_kcycle,980
tsb_top,bench_random_base_rows_per_kcycle,1000
tsb_top,bench_rows_per_kcycle,1000
tsb_top,bench_stride2k_lines_per_kcycle,1000
tsb_top,bench_stride2k_rows_per_kcycle,1000
tsb_top,bench_stride4k_lines_per_kcycle,498
tsb_top,bench_stride4k_rows_per_kcycle,501
tsb_top,bench_stride512_lines_per_kcycle,1000
tsb_top,bench_stride512_rows_per_kcycle,1000
tsb_top,bench_stride_forward_contended_cycles,1805
tsb_top,bench_unaligned_drained_rows_per_kcycle,906
tsb_top,bench_unaligned_lines_per_kcycle,971
tsb_top,bench_unaligned_rows_per_kcycle,985
tsb_top,cell_area_um2,12034.8
tsb_top,core_area_um2,55670.2
tsb_top,die_area_um2,156215
tsb_top,excepted_endpoints,446
tsb_top,exceptions,14
tsb_top,hold_slack_ns,0.007316
tsb_top,max_delays_ns,0.9375
tsb_top,period_ns,0.9375
tsb_top,power_mw,201.242
tsb_top,setup_slack_ns,0.008541
tsb_top,synth_cells,38602
tsb_top,timed_endpoints,59612
tsb_top,wire_length_um,2.16492e+06
