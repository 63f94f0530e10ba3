name,figure,value
trig_lane,bench_cycles,8004
trig_lane,bench_samples_per_cycle,128
trig_lane,cell_area_um2,4360.31
trig_lane,core_area_um2,14320.4
trig_lane,die_area_um2,14873
trig_lane,excepted_endpoints,0
trig_lane,exceptions,1
trig_lane,hold_slack_ns,0.00481
trig_lane,period_ns,0.941
trig_lane,power_mw,30.6204
trig_lane,setup_slack_ns,0.002262
trig_lane,synth_cells,26355
trig_lane,timed_endpoints,18976
trig_lane,wire_length_um,174723
trig_lane_eco,bench_cycles,8004
trig_lane_eco,bench_samples_per_cycle,128
trig_lane_eco,cell_area_um2,4372.22
trig_lane_eco,core_area_um2,14320.4
trig_lane_eco,die_area_um2,14873
trig_lane_eco,eco_cells,239
trig_lane_eco,excepted_endpoints,0
trig_lane_eco,exceptions,1
trig_lane_eco,hold_slack_ns,0.003949
trig_lane_eco,period_ns,0.941
trig_lane_eco,power_mw,30.6427
trig_lane_eco,setup_slack_ns,0.003281
trig_lane_eco,synth_cells,26586
trig_lane_eco,timed_endpoints,18986
trig_lane_eco,wire_length_um,176900
trig_top,bench_cycles,8004
trig_top,bench_samples_per_cycle,128
trig_top,cell_area_um2,3159.98
trig_top,core_area_um2,154195
trig_top,die_area_um2,155213
trig_top,excepted_endpoints,4
trig_top,exceptions,3
trig_top,hold_slack_ns,5.2e-05
trig_top,max_delays_ns,10.941
trig_top,period_ns,0.941
trig_top,power_mw,260.733
trig_top,setup_slack_ns,0.00144
trig_top,synth_cells,10597
trig_top,timed_endpoints,22062
trig_top,wire_length_um,540193
trig_top_eco,bench_cycles,8004
trig_top_eco,bench_samples_per_cycle,128
trig_top_eco,cell_area_um2,3159.98
trig_top_eco,core_area_um2,154195
trig_top_eco,die_area_um2,155213
trig_top_eco,excepted_endpoints,4
trig_top_eco,exceptions,3
trig_top_eco,hold_slack_ns,5.2e-05
trig_top_eco,max_delays_ns,10.941
trig_top_eco,period_ns,0.941
trig_top_eco,power_mw,260.912
trig_top_eco,setup_slack_ns,0.001403
trig_top_eco,synth_cells,10597
trig_top_eco,timed_endpoints,22062
trig_top_eco,wire_length_um,540193
