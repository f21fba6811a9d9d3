name,figure,value
shimoda_ade,bench_acc_hold_held_accesses,28
shimoda_ade,bench_acc_hold_ready_low_after_request_cycles,518
shimoda_ade,bench_ack_reset_reads_answered,17
shimoda_ade,bench_b2b_deferrals,70
shimoda_ade,bench_b2b_snapshot_rate_pct,100
shimoda_ade,bench_b2b_updates,206
shimoda_ade,bench_coef_b2b_read_ready_low_cycles,18
shimoda_ade,bench_coef_b2b_read_wait_cycles,259
shimoda_ade,bench_coef_b2b_write_ready_low_cycles,17
shimoda_ade,bench_coef_b2b_write_wait_cycles,259
shimoda_ade,bench_commit_latency_cycles,21
shimoda_ade,bench_conditions_updates,33
shimoda_ade,bench_cycles,7693
shimoda_ade,bench_idle_acc_read_cycles,551
shimoda_ade,bench_interval2_latency_cycles,21
shimoda_ade,bench_race_outcomes_new,29
shimoda_ade,bench_race_outcomes_old,25
shimoda_ade,bench_random_deferrals,32
shimoda_ade,bench_random_updates,130
shimoda_ade,bench_reset_to_ready_low_edges,3
shimoda_ade,bench_snapshot_rate_pct,100
shimoda_ade,bench_span_outcomes_new,20
shimoda_ade,bench_span_outcomes_old,12
shimoda_ade,bench_span_splits,8
shimoda_ade,bench_sweep_cycles,260
shimoda_ade,bench_traffic_end_ns,100145
shimoda_ade,bench_traffic_start_ns,21621
shimoda_ade,bench_updates,125
shimoda_ade,bench_window_snapshot_rate_pct,100
shimoda_ade,cell_area_um2,475780
shimoda_ade,core_area_um2,2.33002e+06
shimoda_ade,die_area_um2,2.39637e+06
shimoda_ade,excepted_endpoints,324
shimoda_ade,exceptions,8
shimoda_ade,hold_slack_ns,0.044484
shimoda_ade,max_delays_ns,73.333
shimoda_ade,period_ns,13.333
shimoda_ade,power_mw,107.214
shimoda_ade,setup_slack_ns,0.149463
shimoda_ade,synth_cells,41298
shimoda_ade,timed_endpoints,24202
shimoda_ade,wire_length_um,2.56534e+06
shimoda_ade_eco,bench_acc_hold_held_accesses,28
shimoda_ade_eco,bench_acc_hold_ready_low_after_request_cycles,518
shimoda_ade_eco,bench_ack_reset_reads_answered,17
shimoda_ade_eco,bench_b2b_deferrals,70
shimoda_ade_eco,bench_b2b_snapshot_rate_pct,100
shimoda_ade_eco,bench_b2b_updates,206
shimoda_ade_eco,bench_coef_b2b_read_ready_low_cycles,18
shimoda_ade_eco,bench_coef_b2b_read_wait_cycles,259
shimoda_ade_eco,bench_coef_b2b_write_ready_low_cycles,17
shimoda_ade_eco,bench_coef_b2b_write_wait_cycles,259
shimoda_ade_eco,bench_commit_latency_cycles,21
shimoda_ade_eco,bench_conditions_updates,33
shimoda_ade_eco,bench_cycles,7693
shimoda_ade_eco,bench_idle_acc_read_cycles,551
shimoda_ade_eco,bench_interval2_latency_cycles,21
shimoda_ade_eco,bench_race_outcomes_new,29
shimoda_ade_eco,bench_race_outcomes_old,25
shimoda_ade_eco,bench_random_deferrals,32
shimoda_ade_eco,bench_random_updates,130
shimoda_ade_eco,bench_reset_to_ready_low_edges,3
shimoda_ade_eco,bench_snapshot_rate_pct,100
shimoda_ade_eco,bench_span_outcomes_new,20
shimoda_ade_eco,bench_span_outcomes_old,12
shimoda_ade_eco,bench_span_splits,8
shimoda_ade_eco,bench_sweep_cycles,260
shimoda_ade_eco,bench_traffic_end_ns,100145
shimoda_ade_eco,bench_traffic_start_ns,21621
shimoda_ade_eco,bench_updates,125
shimoda_ade_eco,bench_window_snapshot_rate_pct,100
shimoda_ade_eco,cell_area_um2,486868
shimoda_ade_eco,core_area_um2,2.33002e+06
shimoda_ade_eco,die_area_um2,2.39637e+06
shimoda_ade_eco,excepted_endpoints,324
shimoda_ade_eco,exceptions,8
shimoda_ade_eco,hold_slack_ns,0.026663
shimoda_ade_eco,max_delays_ns,73.333
shimoda_ade_eco,period_ns,13.333
shimoda_ade_eco,power_mw,109.325
shimoda_ade_eco,setup_slack_ns,-0.027777
shimoda_ade_eco,synth_cells,41298
shimoda_ade_eco,timed_endpoints,24202
shimoda_ade_eco,wire_length_um,2.5764e+06
