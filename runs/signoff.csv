name,figure,value
ras,bench_dense_line_cycles,575
ras,bench_line_cycles,512
ras,bench_pitch_line_cycles,544
ras,cell_area_um2,23112.2
ras,core_area_um2,7.85145e+06
ras,die_area_um2,7.89497e+06
ras,excepted_endpoints,27
ras,exceptions,7
ras,hold_slack_ns,0.099142
ras,max_delays_ns,14
ras,period_ns,10
ras,power_mw,251.504
ras,setup_slack_ns,0.304377
ras,synth_cells,1433
ras,timed_endpoints,3284
ras,wire_length_um,250201
ras_lane,bench_dense_line_cycles,575
ras_lane,bench_line_cycles,512
ras_lane,bench_pitch_line_cycles,544
ras_lane,cell_area_um2,433576
ras_lane,core_area_um2,1.42814e+06
ras_lane,die_area_um2,1.45244e+06
ras_lane,excepted_endpoints,6
ras_lane,exceptions,6
ras_lane,hold_slack_ns,0.105247
ras_lane,max_delays_ns,4
ras_lane,period_ns,10
ras_lane,power_mw,49.8852
ras_lane,setup_slack_ns,0
ras_lane,synth_cells,29623
ras_lane,timed_endpoints,26163
ras_lane,wire_length_um,2.04712e+06
ras_lane_tone,bench_dense_line_cycles,575
ras_lane_tone,bench_line_cycles,512
ras_lane_tone,bench_pitch_line_cycles,544
ras_lane_tone,cell_area_um2,438021
ras_lane_tone,core_area_um2,1.42814e+06
ras_lane_tone,die_area_um2,1.45244e+06
ras_lane_tone,excepted_endpoints,6
ras_lane_tone,exceptions,6
ras_lane_tone,hold_slack_ns,0.070271
ras_lane_tone,max_delays_ns,4
ras_lane_tone,period_ns,10
ras_lane_tone,power_mw,50.3094
ras_lane_tone,setup_slack_ns,0
ras_lane_tone,synth_cells,29898
ras_lane_tone,timed_endpoints,26340
ras_lane_tone,wire_length_um,2.09973e+06
ras_tone,bench_dense_line_cycles,575
ras_tone,bench_line_cycles,512
ras_tone,bench_pitch_line_cycles,544
ras_tone,cell_area_um2,23610.1
ras_tone,core_area_um2,7.85145e+06
ras_tone,die_area_um2,7.89497e+06
ras_tone,excepted_endpoints,27
ras_tone,exceptions,7
ras_tone,hold_slack_ns,0.102286
ras_tone,max_delays_ns,14
ras_tone,period_ns,10
ras_tone,power_mw,253.637
ras_tone,setup_slack_ns,0.277986
ras_tone,synth_cells,1455
ras_tone,timed_endpoints,3296
ras_tone,wire_length_um,257682
