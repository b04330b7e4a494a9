name,figure,value
pbuf_bank,bench_cancel_irq_offset_target_0,126
pbuf_bank,bench_cancel_irq_offset_target_1,126
pbuf_bank,bench_cancel_irq_offset_target_2,126
pbuf_bank,bench_cancel_irq_offset_target_3,126
pbuf_bank,bench_cancel_irq_offset_target_4,126
pbuf_bank,bench_cancel_offset_0_corrections,1
pbuf_bank,bench_cancel_offset_1_corrections,1
pbuf_bank,bench_cancel_offset_2_corrections,1
pbuf_bank,bench_cancel_offset_3_corrections,1
pbuf_bank,bench_cancel_offset_4_corrections,1
pbuf_bank,bench_cancel_offset_m10_corrections,0
pbuf_bank,bench_cancel_offset_m11_corrections,0
pbuf_bank,bench_cancel_offset_m12_corrections,0
pbuf_bank,bench_cancel_offset_m13_corrections,0
pbuf_bank,bench_cancel_offset_m14_corrections,0
pbuf_bank,bench_cancel_offset_m15_corrections,0
pbuf_bank,bench_cancel_offset_m16_corrections,0
pbuf_bank,bench_cancel_offset_m17_corrections,0
pbuf_bank,bench_cancel_offset_m18_corrections,0
pbuf_bank,bench_cancel_offset_m19_corrections,0
pbuf_bank,bench_cancel_offset_m1_corrections,1
pbuf_bank,bench_cancel_offset_m20_corrections,0
pbuf_bank,bench_cancel_offset_m21_corrections,0
pbuf_bank,bench_cancel_offset_m22_corrections,0
pbuf_bank,bench_cancel_offset_m23_corrections,1
pbuf_bank,bench_cancel_offset_m24_corrections,1
pbuf_bank,bench_cancel_offset_m25_corrections,1
pbuf_bank,bench_cancel_offset_m26_corrections,1
pbuf_bank,bench_cancel_offset_m27_corrections,1
pbuf_bank,bench_cancel_offset_m28_corrections,1
pbuf_bank,bench_cancel_offset_m29_corrections,1
pbuf_bank,bench_cancel_offset_m30_corrections,1
pbuf_bank,bench_cancel_offset_m3_corrections,0
pbuf_bank,bench_cancel_offset_m4_corrections,0
pbuf_bank,bench_cancel_offset_m5_corrections,0
pbuf_bank,bench_cancel_offset_m6_corrections,1
pbuf_bank,bench_cancel_offset_m7_corrections,0
pbuf_bank,bench_cancel_offset_m8_corrections,0
pbuf_bank,bench_cancel_offset_m9_corrections,0
pbuf_bank,bench_cells_checked,2215
pbuf_bank,bench_cycles,10259
pbuf_bank,bench_egress_bits_per_cycle,512
pbuf_bank,bench_idle_end_ns,8881.3
pbuf_bank,bench_idle_start_ns,1172.6
pbuf_bank,bench_ingress_bits_per_cycle,512
pbuf_bank,bench_ingress_in_ready_low_cycles,0
pbuf_bank,bench_load_end_ns,9631.3
pbuf_bank,bench_load_start_ns,1920.7
pbuf_bank,bench_ordering_offset_1_new_cell,1
pbuf_bank,bench_ordering_offset_2_new_cell,0
pbuf_bank,bench_ordering_offset_3_new_cell,0
pbuf_bank,bench_ordering_read_latency_cycles,12
pbuf_bank,bench_ordering_stall_trial_0_low_runs,1
pbuf_bank,bench_ordering_stall_trial_1_low_runs,1
pbuf_bank,bench_ordering_stall_trial_2_low_runs,1
pbuf_bank,bench_ordering_stall_trial_3_low_runs,1
pbuf_bank,bench_ordering_stall_trial_4_low_runs,1
pbuf_bank,bench_ordering_stall_trial_5_low_runs,1
pbuf_bank,bench_ordering_stall_trial_6_low_runs,1
pbuf_bank,bench_ordering_stall_trial_7_low_runs,1
pbuf_bank,bench_phases3_gap_0_read_latency,10
pbuf_bank,bench_phases3_gap_1_read_latency,9
pbuf_bank,bench_phases3_gap_2_read_latency,8
pbuf_bank,bench_phases3_gap_3_read_latency,7
pbuf_bank,bench_phases_cells,160
pbuf_bank,bench_phases_read_before_commit,10
pbuf_bank,bench_phases_read_next_cycle,45
pbuf_bank,bench_phases_read_same_cycle,49
pbuf_bank,bench_phases_start_phase_0,109
pbuf_bank,bench_phases_start_phase_1,15
pbuf_bank,bench_phases_start_phase_2,22
pbuf_bank,bench_phases_start_phase_3,14
pbuf_bank,bench_read_latency_cycles,10
pbuf_bank,bench_read_latency_loaded_cycles,10
pbuf_bank,bench_reuse_breaks,0
pbuf_bank,bench_rowreuse_margin_max,1
pbuf_bank,bench_rowreuse_margin_min,1
pbuf_bank,bench_rowreuse_reads_new_cell,0
pbuf_bank,bench_rowreuse_rewrites,96
pbuf_bank,bench_rowreuse_rewrites_held,71
pbuf_bank,bench_scrubhold_irq_offset,148
pbuf_bank,bench_scrubstart_row_0_irq_offset,26
pbuf_bank,bench_scrubstart_row_1_irq_offset,26
pbuf_bank,bench_scrubstart_row_2_irq_offset,26
pbuf_bank,bench_scrubstart_row_3_irq_offset,26
pbuf_bank,bench_wqfull_cycles,1805
pbuf_bank,bench_wqfull_in_ready_long_runs,18
pbuf_bank,bench_wqfull_in_ready_longest_run,8
pbuf_bank,bench_wqfull_in_ready_low_cycles,178
pbuf_bank,bench_wqfull_in_ready_low_runs,74
pbuf_bank,cell_area_um2,3407.61
pbuf_bank,core_area_um2,23292.6
pbuf_bank,die_area_um2,23966
pbuf_bank,excepted_endpoints,0
pbuf_bank,exceptions,3
pbuf_bank,hold_slack_ns,0.005926
pbuf_bank,period_ns,0.941
pbuf_bank,power_mw,40.643
pbuf_bank,setup_slack_ns,0.014903
pbuf_bank,synth_cells,18467
pbuf_bank,timed_endpoints,21873
pbuf_bank,wire_length_um,327988
pbuf_slice,bench_cancel_irq_offset_target_0,126
pbuf_slice,bench_cancel_irq_offset_target_1,126
pbuf_slice,bench_cancel_irq_offset_target_2,126
pbuf_slice,bench_cancel_irq_offset_target_3,126
pbuf_slice,bench_cancel_irq_offset_target_4,126
pbuf_slice,bench_cancel_offset_0_corrections,1
pbuf_slice,bench_cancel_offset_1_corrections,1
pbuf_slice,bench_cancel_offset_2_corrections,1
pbuf_slice,bench_cancel_offset_3_corrections,1
pbuf_slice,bench_cancel_offset_4_corrections,1
pbuf_slice,bench_cancel_offset_m10_corrections,0
pbuf_slice,bench_cancel_offset_m11_corrections,0
pbuf_slice,bench_cancel_offset_m12_corrections,0
pbuf_slice,bench_cancel_offset_m13_corrections,0
pbuf_slice,bench_cancel_offset_m14_corrections,0
pbuf_slice,bench_cancel_offset_m15_corrections,0
pbuf_slice,bench_cancel_offset_m16_corrections,0
pbuf_slice,bench_cancel_offset_m17_corrections,0
pbuf_slice,bench_cancel_offset_m18_corrections,0
pbuf_slice,bench_cancel_offset_m19_corrections,0
pbuf_slice,bench_cancel_offset_m1_corrections,1
pbuf_slice,bench_cancel_offset_m20_corrections,0
pbuf_slice,bench_cancel_offset_m21_corrections,0
pbuf_slice,bench_cancel_offset_m22_corrections,0
pbuf_slice,bench_cancel_offset_m23_corrections,1
pbuf_slice,bench_cancel_offset_m24_corrections,1
pbuf_slice,bench_cancel_offset_m25_corrections,1
pbuf_slice,bench_cancel_offset_m26_corrections,1
pbuf_slice,bench_cancel_offset_m27_corrections,1
pbuf_slice,bench_cancel_offset_m28_corrections,1
pbuf_slice,bench_cancel_offset_m29_corrections,1
pbuf_slice,bench_cancel_offset_m30_corrections,1
pbuf_slice,bench_cancel_offset_m3_corrections,0
pbuf_slice,bench_cancel_offset_m4_corrections,0
pbuf_slice,bench_cancel_offset_m5_corrections,0
pbuf_slice,bench_cancel_offset_m6_corrections,1
pbuf_slice,bench_cancel_offset_m7_corrections,0
pbuf_slice,bench_cancel_offset_m8_corrections,0
pbuf_slice,bench_cancel_offset_m9_corrections,0
pbuf_slice,bench_cells_checked,2215
pbuf_slice,bench_cycles,10259
pbuf_slice,bench_egress_bits_per_cycle,512
pbuf_slice,bench_idle_end_ns,8986.8
pbuf_slice,bench_idle_start_ns,1278.1
pbuf_slice,bench_ingress_bits_per_cycle,512
pbuf_slice,bench_ingress_in_ready_low_cycles,0
pbuf_slice,bench_lasterr_cells_after_held_last,5
pbuf_slice,bench_load_end_ns,9736.7
pbuf_slice,bench_load_start_ns,2026.2
pbuf_slice,bench_ordering_offset_1_new_cell,1
pbuf_slice,bench_ordering_offset_2_new_cell,0
pbuf_slice,bench_ordering_offset_3_new_cell,0
pbuf_slice,bench_ordering_read_latency_cycles,12
pbuf_slice,bench_ordering_stall_trial_0_low_runs,1
pbuf_slice,bench_ordering_stall_trial_1_low_runs,1
pbuf_slice,bench_ordering_stall_trial_2_low_runs,1
pbuf_slice,bench_ordering_stall_trial_3_low_runs,1
pbuf_slice,bench_ordering_stall_trial_4_low_runs,1
pbuf_slice,bench_ordering_stall_trial_5_low_runs,1
pbuf_slice,bench_ordering_stall_trial_6_low_runs,1
pbuf_slice,bench_ordering_stall_trial_7_low_runs,1
pbuf_slice,bench_phases3_gap_0_read_latency,10
pbuf_slice,bench_phases3_gap_1_read_latency,9
pbuf_slice,bench_phases3_gap_2_read_latency,8
pbuf_slice,bench_phases3_gap_3_read_latency,7
pbuf_slice,bench_phases_cells,160
pbuf_slice,bench_phases_read_before_commit,10
pbuf_slice,bench_phases_read_next_cycle,45
pbuf_slice,bench_phases_read_same_cycle,49
pbuf_slice,bench_phases_start_phase_0,109
pbuf_slice,bench_phases_start_phase_1,15
pbuf_slice,bench_phases_start_phase_2,22
pbuf_slice,bench_phases_start_phase_3,14
pbuf_slice,bench_pllready_power_on_samples,11278
pbuf_slice,bench_pllready_trial_0_samples,10985
pbuf_slice,bench_pllready_trial_1_samples,11007
pbuf_slice,bench_read_latency_cycles,10
pbuf_slice,bench_read_latency_loaded_cycles,10
pbuf_slice,bench_reuse_breaks,0
pbuf_slice,bench_rowreuse_margin_max,1
pbuf_slice,bench_rowreuse_margin_min,1
pbuf_slice,bench_rowreuse_reads_new_cell,0
pbuf_slice,bench_rowreuse_rewrites,96
pbuf_slice,bench_rowreuse_rewrites_held,71
pbuf_slice,bench_scrubhold_irq_offset,148
pbuf_slice,bench_scrubload_repair_cycles,35088
pbuf_slice,bench_scrublock256_drops,16
pbuf_slice,bench_scrublock256_repair_cycles,9133
pbuf_slice,bench_scrublock_repair_cycles_max,302
pbuf_slice,bench_scrubstall_repair_cycles_max,1299
pbuf_slice,bench_scrubstart_row_0_irq_offset,26
pbuf_slice,bench_scrubstart_row_1_irq_offset,26
pbuf_slice,bench_scrubstart_row_2_irq_offset,26
pbuf_slice,bench_scrubstart_row_3_irq_offset,26
pbuf_slice,bench_wqfull_cycles,1805
pbuf_slice,bench_wqfull_in_ready_long_runs,18
pbuf_slice,bench_wqfull_in_ready_longest_run,8
pbuf_slice,bench_wqfull_in_ready_low_cycles,178
pbuf_slice,bench_wqfull_in_ready_low_runs,74
pbuf_slice,cell_area_um2,9230.99
pbuf_slice,core_area_um2,142205
pbuf_slice,die_area_um2,142596
pbuf_slice,excepted_endpoints,1062
pbuf_slice,exceptions,9
pbuf_slice,hold_slack_ns,-0.015869
pbuf_slice,max_delays_ns,0.941
pbuf_slice,period_ns,6.4
pbuf_slice,power_mw,237.284
pbuf_slice,setup_slack_ns,-0.060949
pbuf_slice,synth_cells,42944
pbuf_slice,timed_endpoints,60134
pbuf_slice,wire_length_um,1.11015e+06
