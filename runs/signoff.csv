name,figure,value
trig_lane,bench_cycles,8004
trig_lane,bench_samples_per_cycle,128
trig_lane,cell_area_um2,4363.43
trig_lane,core_area_um2,14320.4
trig_lane,die_area_um2,14873
trig_lane,excepted_endpoints,0
trig_lane,exceptions,1
trig_lane,hold_slack_ns,0.004891
trig_lane,period_ns,0.941
trig_lane,power_mw,30.7132
trig_lane,setup_slack_ns,0.01031
trig_lane,synth_cells,26469
trig_lane,timed_endpoints,18990
trig_lane,wire_length_um,172456
trig_lane_eco,bench_cycles,8004
trig_lane_eco,bench_samples_per_cycle,128
trig_lane_eco,cell_area_um2,4376.54
trig_lane_eco,core_area_um2,14320.4
trig_lane_eco,die_area_um2,14873
trig_lane_eco,eco_cells,245
trig_lane_eco,excepted_endpoints,0
trig_lane_eco,exceptions,1
trig_lane_eco,hold_slack_ns,0.004479
trig_lane_eco,period_ns,0.941
trig_lane_eco,power_mw,30.7358
trig_lane_eco,setup_slack_ns,0.009802
trig_lane_eco,synth_cells,26614
trig_lane_eco,timed_endpoints,19000
trig_lane_eco,wire_length_um,174927
trig_top,bench_cycles,8004
trig_top,bench_samples_per_cycle,128
trig_top,cell_area_um2,3667.98
trig_top,core_area_um2,154195
trig_top,die_area_um2,155213
trig_top,excepted_endpoints,4
trig_top,exceptions,3
trig_top,hold_slack_ns,0.003711
trig_top,max_delays_ns,10.941
trig_top,period_ns,0.941
trig_top,power_mw,263.355
trig_top,setup_slack_ns,0.006636
trig_top,synth_cells,10767
trig_top,timed_endpoints,22090
trig_top,wire_length_um,527957
trig_top_eco,bench_cycles,8004
trig_top_eco,bench_samples_per_cycle,128
trig_top_eco,cell_area_um2,3667.98
trig_top_eco,core_area_um2,154195
trig_top_eco,die_area_um2,155213
trig_top_eco,excepted_endpoints,4
trig_top_eco,exceptions,3
trig_top_eco,hold_slack_ns,0.003711
trig_top_eco,max_delays_ns,10.941
trig_top_eco,period_ns,0.941
trig_top_eco,power_mw,263.536
trig_top_eco,setup_slack_ns,0.007495
trig_top_eco,synth_cells,10767
trig_top_eco,timed_endpoints,22090
trig_top_eco,wire_length_um,527957
