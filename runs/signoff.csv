name,figure,value
book_lane,bench_lane_one_book_per_cycle,1
book_lane,cell_area_um2,4216.33
book_lane,core_area_um2,30213
book_lane,die_area_um2,30975.6
book_lane,excepted_endpoints,0
book_lane,exceptions,2
book_lane,hold_slack_ns,0.015359
book_lane,period_ns,1.024
book_lane,power_mw,41.9866
book_lane,setup_slack_ns,0.035593
book_lane,synth_cells,18148
book_lane,timed_endpoints,27712
book_lane,wire_length_um,371596
book_lane_1074,bench_lane_one_book_per_cycle,1
book_lane_1074,cell_area_um2,4274.59
book_lane_1074,core_area_um2,30213
book_lane_1074,die_area_um2,30975.6
book_lane_1074,excepted_endpoints,0
book_lane_1074,exceptions,2
book_lane_1074,hold_slack_ns,0.015079
book_lane_1074,period_ns,0.9309
book_lane_1074,power_mw,46.0681
book_lane_1074,setup_slack_ns,0.034103
book_lane_1074,synth_cells,18348
book_lane_1074,timed_endpoints,27712
book_lane_1074,wire_length_um,376616
book_lane_dropped,bench_lane_one_book_per_cycle,1
book_lane_dropped,cell_area_um2,4216.33
book_lane_dropped,core_area_um2,30213
book_lane_dropped,die_area_um2,30975.6
book_lane_dropped,excepted_endpoints,0
book_lane_dropped,exceptions,2
book_lane_dropped,hold_slack_ns,0.015359
book_lane_dropped,period_ns,1.024
book_lane_dropped,power_mw,41.7217
book_lane_dropped,setup_slack_ns,0.03553
book_lane_dropped,synth_cells,18280
book_lane_dropped,timed_endpoints,27724
book_lane_dropped,wire_length_um,372440
book_lane_levels4,bench_lane_one_book_per_cycle,1
book_lane_levels4,cell_area_um2,4739.52
book_lane_levels4,core_area_um2,31274.7
book_lane_levels4,die_area_um2,32051.3
book_lane_levels4,excepted_endpoints,0
book_lane_levels4,exceptions,2
book_lane_levels4,hold_slack_ns,0.014875
book_lane_levels4,period_ns,1.024
book_lane_levels4,power_mw,42.9465
book_lane_levels4,setup_slack_ns,0.029054
book_lane_levels4,synth_cells,21717
book_lane_levels4,timed_endpoints,30784
book_lane_levels4,wire_length_um,496592
dispatch_reorder,bench_dr_first_credit_cycles,259
dispatch_reorder,bench_dr_in_path_cycles,4
dispatch_reorder,bench_dr_retire_cycles,3
dispatch_reorder,bench_dr_retire_rate_credits_16_stream0,1
dispatch_reorder,bench_dr_retire_rate_credits_16_stream1,1
dispatch_reorder,bench_dr_retire_rate_credits_8_stream0,1
dispatch_reorder,bench_dr_retire_rate_credits_8_stream1,1
dispatch_reorder,cell_area_um2,5593.49
dispatch_reorder,core_area_um2,14100
dispatch_reorder,die_area_um2,15022.8
dispatch_reorder,excepted_endpoints,0
dispatch_reorder,exceptions,2
dispatch_reorder,hold_slack_ns,0.015202
dispatch_reorder,period_ns,1.024
dispatch_reorder,power_mw,71.4464
dispatch_reorder,setup_slack_ns,0.068055
dispatch_reorder,synth_cells,27883
dispatch_reorder,timed_endpoints,29172
dispatch_reorder,wire_length_um,293646
dispatch_reorder_1074,bench_dr_first_credit_cycles,259
dispatch_reorder_1074,bench_dr_in_path_cycles,4
dispatch_reorder_1074,bench_dr_retire_cycles,3
dispatch_reorder_1074,bench_dr_retire_rate_credits_16_stream0,1
dispatch_reorder_1074,bench_dr_retire_rate_credits_16_stream1,1
dispatch_reorder_1074,bench_dr_retire_rate_credits_8_stream0,1
dispatch_reorder_1074,bench_dr_retire_rate_credits_8_stream1,1
dispatch_reorder_1074,cell_area_um2,5563.92
dispatch_reorder_1074,core_area_um2,14100
dispatch_reorder_1074,die_area_um2,15022.8
dispatch_reorder_1074,excepted_endpoints,0
dispatch_reorder_1074,exceptions,2
dispatch_reorder_1074,hold_slack_ns,0.017232
dispatch_reorder_1074,period_ns,0.9309
dispatch_reorder_1074,power_mw,78.4589
dispatch_reorder_1074,setup_slack_ns,0.062478
dispatch_reorder_1074,synth_cells,28194
dispatch_reorder_1074,timed_endpoints,28992
dispatch_reorder_1074,wire_length_um,298123
dispatch_reorder_levels4,bench_dr_first_credit_cycles,259
dispatch_reorder_levels4,bench_dr_in_path_cycles,4
dispatch_reorder_levels4,bench_dr_retire_cycles,3
dispatch_reorder_levels4,bench_dr_retire_rate_credits_16_stream0,1
dispatch_reorder_levels4,bench_dr_retire_rate_credits_16_stream1,1
dispatch_reorder_levels4,bench_dr_retire_rate_credits_8_stream0,1
dispatch_reorder_levels4,bench_dr_retire_rate_credits_8_stream1,1
dispatch_reorder_levels4,cell_area_um2,5632.41
dispatch_reorder_levels4,core_area_um2,14577.3
dispatch_reorder_levels4,die_area_um2,15528.2
dispatch_reorder_levels4,excepted_endpoints,0
dispatch_reorder_levels4,exceptions,2
dispatch_reorder_levels4,hold_slack_ns,0.020271
dispatch_reorder_levels4,period_ns,1.024
dispatch_reorder_levels4,power_mw,71.495
dispatch_reorder_levels4,setup_slack_ns,0.068343
dispatch_reorder_levels4,synth_cells,28300
dispatch_reorder_levels4,timed_endpoints,29504
dispatch_reorder_levels4,wire_length_um,297283
ledger_top,bench_event_to_record_cycles,15
ledger_top,bench_events_per_cycle,2
ledger_top,bench_one_book_events_per_cycle,1
ledger_top,bench_round_trip_cycles,9
ledger_top,cell_area_um2,800.267
ledger_top,core_area_um2,162563
ledger_top,die_area_um2,164414
ledger_top,excepted_endpoints,0
ledger_top,exceptions,2
ledger_top,hold_slack_ns,0.014677
ledger_top,period_ns,1.024
ledger_top,power_mw,244.18
ledger_top,setup_slack_ns,0.03408
ledger_top,synth_cells,2985
ledger_top,timed_endpoints,6558
ledger_top,wire_length_um,192569
ledger_top_1074,bench_event_to_record_cycles,15
ledger_top_1074,bench_events_per_cycle,2
ledger_top_1074,bench_one_book_events_per_cycle,1
ledger_top_1074,bench_round_trip_cycles,9
ledger_top_1074,cell_area_um2,784.943
ledger_top_1074,core_area_um2,162563
ledger_top_1074,die_area_um2,164414
ledger_top_1074,excepted_endpoints,0
ledger_top_1074,exceptions,2
ledger_top_1074,hold_slack_ns,0.012285
ledger_top_1074,period_ns,0.9309
ledger_top_1074,power_mw,268.076
ledger_top_1074,setup_slack_ns,0.022565
ledger_top_1074,synth_cells,2985
ledger_top_1074,timed_endpoints,6558
ledger_top_1074,wire_length_um,189613
ledger_top_dropped,bench_event_to_record_cycles,15
ledger_top_dropped,bench_events_per_cycle,2
ledger_top_dropped,bench_one_book_events_per_cycle,1
ledger_top_dropped,bench_round_trip_cycles,9
ledger_top_dropped,cell_area_um2,800.267
ledger_top_dropped,core_area_um2,162563
ledger_top_dropped,die_area_um2,164414
ledger_top_dropped,excepted_endpoints,0
ledger_top_dropped,exceptions,2
ledger_top_dropped,hold_slack_ns,0.014677
ledger_top_dropped,period_ns,1.024
ledger_top_dropped,power_mw,243.12
ledger_top_dropped,setup_slack_ns,0.03408
ledger_top_dropped,synth_cells,2985
ledger_top_dropped,timed_endpoints,6558
ledger_top_dropped,wire_length_um,192569
ledger_top_levels4,bench_event_to_record_cycles,15
ledger_top_levels4,bench_events_per_cycle,2
ledger_top_levels4,bench_one_book_events_per_cycle,1
ledger_top_levels4,bench_round_trip_cycles,9
ledger_top_levels4,cell_area_um2,768.351
ledger_top_levels4,core_area_um2,165208
ledger_top_levels4,die_area_um2,167085
ledger_top_levels4,excepted_endpoints,0
ledger_top_levels4,exceptions,2
ledger_top_levels4,hold_slack_ns,0.01326
ledger_top_levels4,period_ns,1.024
ledger_top_levels4,power_mw,248.316
ledger_top_levels4,setup_slack_ns,0.02505
ledger_top_levels4,synth_cells,2985
ledger_top_levels4,timed_endpoints,6558
ledger_top_levels4,wire_length_um,193446
