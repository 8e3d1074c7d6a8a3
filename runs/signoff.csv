name,figure,value
book_lane,bench_lane_one_book_per_cycle,1
book_lane,cell_area_um2,5089.67
book_lane,core_area_um2,31097.7
book_lane,die_area_um2,31872
book_lane,excepted_endpoints,0
book_lane,exceptions,2
book_lane,hold_slack_ns,0.003255
book_lane,period_ns,1.024
book_lane,power_mw,59.9727
book_lane,setup_slack_ns,0.024263
book_lane,synth_cells,28190
book_lane,timed_endpoints,30704
book_lane,wire_length_um,503459
