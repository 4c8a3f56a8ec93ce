name,figure,value
hylia_drn,bench_crack_uops_per_cycle,4.686
hylia_drn,bench_credit_stall_in_use,60
hylia_drn,bench_exhaust_integer_in_flight,320
hylia_drn,bench_exhaust_log_in_flight,320
hylia_drn,bench_exhaust_predicate_in_flight,110
hylia_drn,bench_exhaust_vector_in_flight,320
hylia_drn,bench_flag_loop_uops_per_cycle,3.33
hylia_drn,bench_flag_writer_uops_per_cycle,4.995
hylia_drn,bench_fused_pairs,84
hylia_drn,bench_idle_end_ns,4015.02
hylia_drn,bench_idle_start_ns,2227.92
hylia_drn,bench_march_cycles,671
hylia_drn,bench_most_live_checkpoints,64
hylia_drn,bench_moves_eliminated,209
hylia_drn,bench_pred_loop_1_uops_per_cycle,5
hylia_drn,bench_pred_loop_2_uops_per_cycle,5
hylia_drn,bench_pred_loop_3_uops_per_cycle,5
hylia_drn,bench_pred_loop_4_uops_per_cycle,3.034
hylia_drn,bench_pred_loop_5_uops_per_cycle,3.614
hylia_drn,bench_redirect_probe_in_flight,316
hylia_drn,bench_rename_width,5
hylia_drn,bench_slow_credit_uops_per_cycle,5
hylia_drn,bench_uops_per_cycle,5
hylia_drn,bench_workload_end_ns,1840.71
hylia_drn,bench_workload_start_ns,138.713
hylia_drn,cell_area_um2,17112.3
hylia_drn,core_area_um2,26797.1
hylia_drn,core_aspect,1.5002
hylia_drn,die_area_um2,28259.3
hylia_drn,excepted_endpoints,184
hylia_drn,exceptions,8
hylia_drn,hold_slack_ns,0.008986
hylia_drn,max_delays_ns,0.851
hylia_drn,period_ns,0.851
hylia_drn,power_mw,128.541
hylia_drn,setup_slack_ns,0.035
hylia_drn,synth_cells,110564
hylia_drn,throughput_per_lane,1
hylia_drn,timed_endpoints,79206
hylia_drn,wire_length_um,1.06512e+06
hylia_drn_eco,bench_crack_uops_per_cycle,4.686
hylia_drn_eco,bench_credit_stall_in_use,60
hylia_drn_eco,bench_exhaust_integer_in_flight,320
hylia_drn_eco,bench_exhaust_log_in_flight,320
hylia_drn_eco,bench_exhaust_predicate_in_flight,110
hylia_drn_eco,bench_exhaust_vector_in_flight,320
hylia_drn_eco,bench_flag_loop_uops_per_cycle,3.33
hylia_drn_eco,bench_flag_writer_uops_per_cycle,4.995
hylia_drn_eco,bench_fused_pairs,84
hylia_drn_eco,bench_idle_end_ns,4015.02
hylia_drn_eco,bench_idle_start_ns,2227.92
hylia_drn_eco,bench_march_cycles,671
hylia_drn_eco,bench_most_live_checkpoints,64
hylia_drn_eco,bench_moves_eliminated,209
hylia_drn_eco,bench_pred_loop_1_uops_per_cycle,5
hylia_drn_eco,bench_pred_loop_2_uops_per_cycle,5
hylia_drn_eco,bench_pred_loop_3_uops_per_cycle,5
hylia_drn_eco,bench_pred_loop_4_uops_per_cycle,3.034
hylia_drn_eco,bench_pred_loop_5_uops_per_cycle,3.614
hylia_drn_eco,bench_redirect_probe_in_flight,316
hylia_drn_eco,bench_rename_width,5
hylia_drn_eco,bench_slow_credit_uops_per_cycle,5
hylia_drn_eco,bench_uops_per_cycle,5
hylia_drn_eco,bench_workload_end_ns,1840.71
hylia_drn_eco,bench_workload_start_ns,138.713
hylia_drn_eco,cell_area_um2,16928.4
hylia_drn_eco,core_area_um2,26797.1
hylia_drn_eco,core_aspect,1.5002
hylia_drn_eco,die_area_um2,28259.3
hylia_drn_eco,excepted_endpoints,180
hylia_drn_eco,exceptions,8
hylia_drn_eco,hold_slack_ns,0.009127
hylia_drn_eco,max_delays_ns,0.851
hylia_drn_eco,period_ns,0.851
hylia_drn_eco,power_mw,127.867
hylia_drn_eco,setup_slack_ns,0.034615
hylia_drn_eco,synth_cells,109746
hylia_drn_eco,throughput_per_lane,1
hylia_drn_eco,timed_endpoints,79188
hylia_drn_eco,wire_length_um,1.07159e+06
