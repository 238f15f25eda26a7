name,figure,value
channel,bench_alternation_wait_max,197
channel,bench_budget_queue_depth,24
channel,bench_config_over_budget_requests,12
channel,bench_config_release_wait_max,24
channel,bench_config_storm_wait_max,218
channel,bench_config_wait_max,185
channel,bench_cycles,2714
channel,bench_first_command_cycles,6
channel,bench_first_command_exact,424
channel,bench_hammer_ordinary_wait_max,155
channel,bench_hammer_over_budget_requests,173
channel,bench_hammer_port_stall_max,216
channel,bench_hammer_release_wait_max,131
channel,bench_hammer_served,201
channel,bench_issue_rate_permille,1000
channel,bench_mixed_requests,4014
channel,bench_mixed_wait_max,199
channel,bench_order_requests,1155
channel,bench_order_same_address_pairs,334
channel,bench_over_budget_hit_read_wait,77
channel,bench_over_budget_hit_write_wait,112
channel,bench_pause_reset_prea_cycles,13
channel,bench_pause_reset_ready_cycles,95
channel,bench_pause_to_paused_cycles,19
channel,bench_pause_wait_max,200
channel,bench_peak_command_permille,746
channel,bench_peak_from_ns,647
channel,bench_peak_requests,503
channel,bench_peak_stall_cycles,0
channel,bench_peak_to_ns,2999
channel,bench_reset_first_command_cycles,6
channel,bench_reset_to_ready_cycles,130
channel,bench_turnaround_read_wait,70
channel,bench_turnaround_write_wait,52
channel,bench_wait_bound_all_max,148
channel,bench_wait_bound_beside_blocked_max,136
channel,bench_wait_bound_urgent_miss_max,89
channel,bench_wait_bound_write_bank_max,207
channel,bench_workload_command_permille,946
channel,bench_workload_requests,4428
channel,bench_workload_wait_max,199
channel,cell_area_um2,7079.7
channel,core_area_um2,16348.3
channel,die_area_um2,17496
channel,excepted_endpoints,0
channel,exceptions,3
channel,hold_slack_ns,0.012068
channel,period_ns,1.176
channel,power_mw,27.7052
channel,setup_slack_ns,0.005758
channel,synth_cells,46458
channel,timed_endpoints,31707
channel,wire_length_um,461206
cluster,bench_config_storm_wait_cycles,216
cluster,bench_first_command_cycles,11
cluster,bench_hammer_hold_cycles,142
cluster,bench_hammer_other_port_hold_cycles,0
cluster,bench_issue_rate_permille,1000
cluster,bench_peak_accept_permille,1000
cluster,bench_peak_from_ns,728
cluster,bench_peak_requests,4000
cluster,bench_peak_to_ns,3080
cluster,bench_wait_bound_cycles,82
cluster,bench_workload_from_ns,258
cluster,bench_workload_requests,4493
cluster,bench_workload_to_ns,2962
cluster,cell_area_um2,3737.23
cluster,core_area_um2,180994
cluster,die_area_um2,182854
cluster,excepted_endpoints,4
cluster,exceptions,7
cluster,hold_slack_ns,0.010583
cluster,max_delays_ns,1.176
cluster,period_ns,1.176
cluster,power_mw,228.115
cluster,setup_slack_ns,0.045518
cluster,synth_cells,14175
cluster,timed_endpoints,25100
cluster,wire_length_um,181606
