name,figure,value
l2s_bank,bench_cycles,82975
l2s_bank,bench_fill_bytes_per_cycle,56.06
l2s_bank,bench_line_read_fill_bytes_per_cycle,25.61
l2s_bank,bench_line_read_writeback_bytes_per_cycle,25.61
l2s_bank,bench_lookups_per_kcycle,1000
l2s_bank,bench_mixed_hold_lookups_per_kcycle,750
l2s_bank,bench_mixed_lookups_per_kcycle,750
l2s_bank,bench_mixed_lookups_per_kcycle_k16,802.9
l2s_bank,bench_mixed_lookups_per_kcycle_k4,680.8
l2s_bank,bench_mixed_lookups_per_kcycle_k8,764.7
l2s_bank,bench_one_bank_fill_bytes_per_cycle,25.02
l2s_bank,bench_one_bank_sector0_fill_bytes_per_cycle,24.08
l2s_bank,bench_one_bank_sector0_writeback_bytes_per_cycle,23.91
l2s_bank,bench_one_bank_writeback_bytes_per_cycle,24.83
l2s_bank,bench_read_bytes_per_cycle,64
l2s_bank,bench_retry_first_beat_latency,13
l2s_bank,bench_retry_status_latency,11
l2s_bank,bench_sector0_fill_bytes_per_cycle,46.35
l2s_bank,bench_sector0_writeback_bytes_per_cycle,46.15
l2s_bank,bench_status_latency,69
l2s_bank,bench_write_bytes_per_cycle,64
l2s_bank,bench_writeback_bytes_per_cycle,56.03
l2s_bank,cell_area_um2,5240.82
l2s_bank,core_area_um2,39963.2
l2s_bank,die_area_um2,40407
l2s_bank,excepted_endpoints,8
l2s_bank,exceptions,3
l2s_bank,hold_slack_ns,0.010851
l2s_bank,period_ns,0.8333
l2s_bank,power_mw,80.0423
l2s_bank,setup_slack_ns,0.018046
l2s_bank,synth_cells,26296
l2s_bank,timed_endpoints,28088
l2s_bank,wire_length_um,583149
l2s_ctrl,bench_cycles,82975
l2s_ctrl,bench_fill_bytes_per_cycle,56.06
l2s_ctrl,bench_line_read_fill_bytes_per_cycle,25.61
l2s_ctrl,bench_line_read_writeback_bytes_per_cycle,25.61
l2s_ctrl,bench_lookups_per_kcycle,1000
l2s_ctrl,bench_mixed_hold_lookups_per_kcycle,750
l2s_ctrl,bench_mixed_lookups_per_kcycle,750
l2s_ctrl,bench_mixed_lookups_per_kcycle_k16,802.9
l2s_ctrl,bench_mixed_lookups_per_kcycle_k4,680.8
l2s_ctrl,bench_mixed_lookups_per_kcycle_k8,764.7
l2s_ctrl,bench_one_bank_fill_bytes_per_cycle,25.02
l2s_ctrl,bench_one_bank_sector0_fill_bytes_per_cycle,24.08
l2s_ctrl,bench_one_bank_sector0_writeback_bytes_per_cycle,23.91
l2s_ctrl,bench_one_bank_writeback_bytes_per_cycle,24.83
l2s_ctrl,bench_read_bytes_per_cycle,64
l2s_ctrl,bench_retry_first_beat_latency,13
l2s_ctrl,bench_retry_status_latency,11
l2s_ctrl,bench_sector0_fill_bytes_per_cycle,46.35
l2s_ctrl,bench_sector0_writeback_bytes_per_cycle,46.15
l2s_ctrl,bench_status_latency,69
l2s_ctrl,bench_write_bytes_per_cycle,64
l2s_ctrl,bench_writeback_bytes_per_cycle,56.03
l2s_ctrl,cell_area_um2,12545
l2s_ctrl,core_area_um2,26732.1
l2s_ctrl,die_area_um2,27118.8
l2s_ctrl,excepted_endpoints,32
l2s_ctrl,exceptions,3
l2s_ctrl,hold_slack_ns,0.010891
l2s_ctrl,period_ns,0.8333
l2s_ctrl,power_mw,94.5234
l2s_ctrl,setup_slack_ns,0.007187
l2s_ctrl,synth_cells,59039
l2s_ctrl,timed_endpoints,85528
l2s_ctrl,wire_length_um,750992
l2s_slice,bench_cycles,82975
l2s_slice,bench_fill_bytes_per_cycle,56.06
l2s_slice,bench_line_read_fill_bytes_per_cycle,25.61
l2s_slice,bench_line_read_writeback_bytes_per_cycle,25.61
l2s_slice,bench_lookups_per_kcycle,1000
l2s_slice,bench_mixed_hold_lookups_per_kcycle,750
l2s_slice,bench_mixed_lookups_per_kcycle,750
l2s_slice,bench_mixed_lookups_per_kcycle_k16,802.9
l2s_slice,bench_mixed_lookups_per_kcycle_k4,680.8
l2s_slice,bench_mixed_lookups_per_kcycle_k8,764.7
l2s_slice,bench_one_bank_fill_bytes_per_cycle,25.02
l2s_slice,bench_one_bank_sector0_fill_bytes_per_cycle,24.08
l2s_slice,bench_one_bank_sector0_writeback_bytes_per_cycle,23.91
l2s_slice,bench_one_bank_writeback_bytes_per_cycle,24.83
l2s_slice,bench_read_bytes_per_cycle,64
l2s_slice,bench_retry_first_beat_latency,13
l2s_slice,bench_retry_status_latency,11
l2s_slice,bench_sector0_fill_bytes_per_cycle,46.35
l2s_slice,bench_sector0_writeback_bytes_per_cycle,46.15
l2s_slice,bench_status_latency,69
l2s_slice,bench_write_bytes_per_cycle,64
l2s_slice,bench_writeback_bytes_per_cycle,56.03
l2s_slice,cell_area_um2,10557.3
l2s_slice,core_area_um2,333893
l2s_slice,die_area_um2,335218
l2s_slice,excepted_endpoints,281
l2s_slice,exceptions,7
l2s_slice,hold_slack_ns,0.012816
l2s_slice,max_delays_ns,0.8333
l2s_slice,multicycles,7
l2s_slice,period_ns,0.8333
l2s_slice,power_mw,444.426
l2s_slice,setup_slack_ns,0.00024
l2s_slice,synth_cells,27291
l2s_slice,timed_endpoints,86597
l2s_slice,wire_length_um,2.59325e+06
