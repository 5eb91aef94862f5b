name,figure,value
ras,bench_dense_line_cycles,575
ras,bench_line_cycles,512
ras,bench_pitch_line_cycles,544
ras,cell_area_um2,22449
ras,core_area_um2,7.85145e+06
ras,die_area_um2,7.89497e+06
ras,excepted_endpoints,27
ras,exceptions,7
ras,hold_slack_ns,0.07372
ras,max_delays_ns,14
ras,period_ns,10
ras,power_mw,253.945
ras,setup_slack_ns,0.218679
ras,synth_cells,1429
ras,timed_endpoints,3284
ras,wire_length_um,249517
ras_lane,bench_dense_line_cycles,575
ras_lane,bench_line_cycles,512
ras_lane,bench_pitch_line_cycles,544
ras_lane,cell_area_um2,433432
ras_lane,core_area_um2,1.42814e+06
ras_lane,die_area_um2,1.45244e+06
ras_lane,excepted_endpoints,8
ras_lane,exceptions,6
ras_lane,hold_slack_ns,0.128825
ras_lane,max_delays_ns,4
ras_lane,period_ns,10
ras_lane,power_mw,50.3788
ras_lane,setup_slack_ns,0
ras_lane,synth_cells,29851
ras_lane,timed_endpoints,26098
ras_lane,wire_length_um,2.10482e+06
ras_lane_tone,bench_dense_line_cycles,575
ras_lane_tone,bench_line_cycles,512
ras_lane_tone,bench_pitch_line_cycles,544
ras_lane_tone,cell_area_um2,436838
ras_lane_tone,core_area_um2,1.42814e+06
ras_lane_tone,die_area_um2,1.45244e+06
ras_lane_tone,excepted_endpoints,8
ras_lane_tone,exceptions,6
ras_lane_tone,hold_slack_ns,0.097264
ras_lane_tone,max_delays_ns,4
ras_lane_tone,period_ns,10
ras_lane_tone,power_mw,50.75
ras_lane_tone,setup_slack_ns,0
ras_lane_tone,synth_cells,30088
ras_lane_tone,timed_endpoints,26275
ras_lane_tone,wire_length_um,2.15228e+06
ras_tone,bench_dense_line_cycles,575
ras_tone,bench_line_cycles,512
ras_tone,bench_pitch_line_cycles,544
ras_tone,cell_area_um2,22930.7
ras_tone,core_area_um2,7.85145e+06
ras_tone,die_area_um2,7.89497e+06
ras_tone,excepted_endpoints,27
ras_tone,exceptions,7
ras_tone,hold_slack_ns,0.073787
ras_tone,max_delays_ns,14
ras_tone,period_ns,10
ras_tone,power_mw,255.811
ras_tone,setup_slack_ns,0.202148
ras_tone,synth_cells,1464
ras_tone,timed_endpoints,3296
ras_tone,wire_length_um,255936
