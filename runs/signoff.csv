name,figure,value
qrd_lane,bench_batch_cycles,5584
qrd_lane,bench_cycles_per_matrix,87.281
qrd_lane,bench_cycles_per_matrix_whole,92.09
qrd_lane,bench_slots_per_record,336
qrd_lane,cell_area_um2,9634.58
qrd_lane,core_area_um2,17496
qrd_lane,die_area_um2,18083.9
qrd_lane,excepted_endpoints,364
qrd_lane,exceptions,6
qrd_lane,hold_slack_ns,0.006859
qrd_lane,max_delays_ns,1.25
qrd_lane,period_ns,1.25
qrd_lane,power_mw,44.8479
qrd_lane,setup_slack_ns,0.038958
qrd_lane,synth_cells,63784
qrd_lane,timed_endpoints,37926
qrd_lane,wire_length_um,333279
qrd_lane_eco,bench_batch_cycles,5584
qrd_lane_eco,bench_cycles_per_matrix,87.281
qrd_lane_eco,bench_cycles_per_matrix_whole,92.09
qrd_lane_eco,bench_slots_per_record,336
qrd_lane_eco,cell_area_um2,9656.45
qrd_lane_eco,core_area_um2,17496
qrd_lane_eco,die_area_um2,18083.9
qrd_lane_eco,eco_cells,179
qrd_lane_eco,excepted_endpoints,412
qrd_lane_eco,exceptions,6
qrd_lane_eco,hold_slack_ns,0.006717
qrd_lane_eco,max_delays_ns,1.25
qrd_lane_eco,period_ns,1.25
qrd_lane_eco,power_mw,44.8827
qrd_lane_eco,setup_slack_ns,0.037941
qrd_lane_eco,synth_cells,64337
qrd_lane_eco,timed_endpoints,37998
qrd_lane_eco,wire_length_um,335708
qrd_staging,bench_batch_cycles,5584
qrd_staging,bench_cycles_per_matrix,87.281
qrd_staging,bench_cycles_per_matrix_whole,92.09
qrd_staging,bench_slots_per_record,336
qrd_staging,cell_area_um2,2563.98
qrd_staging,core_area_um2,24970.8
qrd_staging,die_area_um2,25672
qrd_staging,excepted_endpoints,220
qrd_staging,exceptions,6
qrd_staging,hold_slack_ns,0.010009
qrd_staging,max_delays_ns,1.25
qrd_staging,period_ns,1.25
qrd_staging,power_mw,136.218
qrd_staging,setup_slack_ns,0.003085
qrd_staging,synth_cells,11636
qrd_staging,timed_endpoints,12614
qrd_staging,wire_length_um,279926
qrd_top,bench_batch_cycles,5584
qrd_top,bench_cycles_per_matrix,87.281
qrd_top,bench_cycles_per_matrix_whole,92.09
qrd_top,bench_slots_per_record,336
qrd_top,cell_area_um2,534.678
qrd_top,core_area_um2,122276
qrd_top,die_area_um2,128715
qrd_top,excepted_endpoints,364
qrd_top,exceptions,8
qrd_top,hold_slack_ns,0.010101
qrd_top,max_delays_ns,1.25
qrd_top,period_ns,1.25
qrd_top,power_mw,316.357
qrd_top,setup_slack_ns,0.041616
qrd_top,synth_cells,831
qrd_top,timed_endpoints,3302
qrd_top,wire_length_um,142967
qrd_top_eco,bench_batch_cycles,5584
qrd_top_eco,bench_cycles_per_matrix,87.281
qrd_top_eco,bench_cycles_per_matrix_whole,92.09
qrd_top_eco,bench_slots_per_record,336
qrd_top_eco,cell_area_um2,534.678
qrd_top_eco,core_area_um2,122276
qrd_top_eco,die_area_um2,128715
qrd_top_eco,eco_cells,0
qrd_top_eco,excepted_endpoints,364
qrd_top_eco,exceptions,8
qrd_top_eco,hold_slack_ns,0.010101
qrd_top_eco,max_delays_ns,1.25
qrd_top_eco,period_ns,1.25
qrd_top_eco,power_mw,316.496
qrd_top_eco,setup_slack_ns,0.041616
qrd_top_eco,synth_cells,831
qrd_top_eco,timed_endpoints,3302
qrd_top_eco,wire_length_um,142967
