name,figure,value
book_lane,bench_lane_one_book_per_cycle,1
book_lane,cell_area_um2,4098.95
book_lane,core_area_um2,30213
book_lane,die_area_um2,30975.6
book_lane,excepted_endpoints,0
book_lane,exceptions,2
book_lane,hold_slack_ns,0.004896
book_lane,period_ns,1.024
book_lane,power_mw,52.4463
book_lane,setup_slack_ns,0.029008
book_lane,synth_cells,17980
book_lane,timed_endpoints,27696
book_lane,wire_length_um,380092
dispatch_reorder,bench_dr_first_credit_cycles,259
dispatch_reorder,bench_dr_in_path_cycles,4
dispatch_reorder,bench_dr_retire_cycles,3
dispatch_reorder,bench_dr_retire_rate_credits_16_stream0,1
dispatch_reorder,bench_dr_retire_rate_credits_16_stream1,1
dispatch_reorder,bench_dr_retire_rate_credits_8_stream0,1
dispatch_reorder,bench_dr_retire_rate_credits_8_stream1,1
dispatch_reorder,cell_area_um2,5505.99
dispatch_reorder,core_area_um2,14100
dispatch_reorder,die_area_um2,15022.8
dispatch_reorder,excepted_endpoints,0
dispatch_reorder,exceptions,2
dispatch_reorder,hold_slack_ns,0.003867
dispatch_reorder,period_ns,1.024
dispatch_reorder,power_mw,73.8037
dispatch_reorder,setup_slack_ns,0.038725
dispatch_reorder,synth_cells,27729
dispatch_reorder,timed_endpoints,28960
dispatch_reorder,wire_length_um,301748
ledger_top,bench_event_to_record_cycles,15
ledger_top,bench_events_per_cycle,2
ledger_top,bench_one_book_events_per_cycle,1
ledger_top,bench_round_trip_cycles,9
ledger_top,cell_area_um2,746.481
ledger_top,core_area_um2,162563
ledger_top,die_area_um2,164414
ledger_top,excepted_endpoints,0
ledger_top,exceptions,2
ledger_top,hold_slack_ns,0.008191
ledger_top,period_ns,1.024
ledger_top,power_mw,287.627
ledger_top,setup_slack_ns,0.024777
ledger_top,synth_cells,2985
ledger_top,timed_endpoints,6558
ledger_top,wire_length_um,188108
