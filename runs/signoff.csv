name,figure,value
smu_lane,bench_lane_beats_per_cycle,0.314
smu_lane,bench_strided_lane_beats_per_cycle,0.305
smu_lane,cell_area_um2,5486.5
smu_lane,core_area_um2,10285.7
smu_lane,die_area_um2,10738
smu_lane,excepted_endpoints,32
smu_lane,exceptions,8
smu_lane,hold_slack_ns,0.010382
smu_lane,max_delays_ns,4
smu_lane,period_ns,1
smu_lane,power_mw,6.91661
smu_lane,setup_slack_ns,0.039914
smu_lane,synth_cells,21395
smu_lane,timed_endpoints,42881
smu_lane,wire_length_um,165968
smu_top,bench_lane_beats_per_cycle,0.314
smu_top,bench_strided_lane_beats_per_cycle,0.305
smu_top,cell_area_um2,15428.1
smu_top,core_area_um2,198289
smu_top,die_area_um2,200661
smu_top,excepted_endpoints,144
smu_top,exceptions,12
smu_top,hold_slack_ns,0.004259
smu_top,max_delays_ns,4
smu_top,period_ns,1
smu_top,power_mw,194.902
smu_top,setup_slack_ns,-0.013072
smu_top,synth_cells,68058
smu_top,timed_endpoints,79850
smu_top,wire_length_um,1.79337e+06
