name,figure,value
channel,bench_budget_queue_depth,24
channel,bench_config_over_budget_requests,13
channel,bench_config_release_wait_max,26
channel,bench_config_wait_max,231
channel,bench_cycles,2737
channel,bench_first_command_cycles,6
channel,bench_first_command_exact,424
channel,bench_hammer_ordinary_wait_max,144
channel,bench_hammer_over_budget_requests,190
channel,bench_hammer_port_stall_max,235
channel,bench_hammer_release_wait_max,218
channel,bench_hammer_served,197
channel,bench_issue_rate_permille,1000
channel,bench_mixed_requests,4819
channel,bench_mixed_wait_max,266
channel,bench_order_requests,1126
channel,bench_order_same_address_pairs,369
channel,bench_pause_to_paused_cycles,19
channel,bench_pause_wait_max,235
channel,bench_peak_command_permille,740
channel,bench_peak_from_ns,647
channel,bench_peak_requests,500
channel,bench_peak_stall_cycles,0
channel,bench_peak_to_ns,2999
channel,bench_reset_first_command_cycles,6
channel,bench_reset_to_ready_cycles,130
channel,bench_wait_bound_all_max,227
channel,bench_wait_bound_beside_blocked_max,154
channel,bench_wait_bound_urgent_miss_max,123
channel,bench_wait_bound_write_bank_max,276
channel,bench_workload_command_permille,954
channel,bench_workload_requests,4474
channel,bench_workload_wait_max,278
channel,cell_area_um2,6558.46
channel,core_area_um2,16348.3
channel,die_area_um2,17496
channel,excepted_endpoints,0
channel,exceptions,3
channel,hold_slack_ns,0.00667
channel,period_ns,1.176
channel,power_mw,27.1221
channel,setup_slack_ns,0.007506
channel,synth_cells,43664
channel,timed_endpoints,31605
channel,wire_length_um,387277
cluster,bench_first_command_cycles,11
cluster,bench_hammer_hold_cycles,184
cluster,bench_hammer_other_port_hold_cycles,0
cluster,bench_issue_rate_permille,1000
cluster,bench_wait_bound_cycles,109
cluster,bench_workload_from_ns,258
cluster,bench_workload_requests,4493
cluster,bench_workload_to_ns,2962
cluster,cell_area_um2,3261.93
cluster,core_area_um2,180994
cluster,die_area_um2,182854
cluster,excepted_endpoints,4
cluster,exceptions,8
cluster,hold_slack_ns,0.002218
cluster,max_delays_ns,1.176
cluster,period_ns,1.176
cluster,power_mw,394.34
cluster,setup_slack_ns,0.058068
cluster,synth_cells,14109
cluster,timed_endpoints,20328
cluster,wire_length_um,172824
