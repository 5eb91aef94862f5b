name,figure,value
ras,bench_dense_line_cycles,575
ras,bench_line_cycles,512
ras,bench_pitch_line_cycles,544
ras,cell_area_um2,22559.1
ras,core_area_um2,7.85145e+06
ras,die_area_um2,7.89497e+06
ras,excepted_endpoints,31
ras,exceptions,7
ras,hold_slack_ns,0.064156
ras,max_delays_ns,14
ras,period_ns,10
ras,power_mw,253.977
ras,setup_slack_ns,0.389929
ras,synth_cells,1432
ras,timed_endpoints,3286
ras,wire_length_um,250447
ras_lane,bench_dense_line_cycles,575
ras_lane,bench_line_cycles,512
ras_lane,bench_pitch_line_cycles,544
ras_lane,cell_area_um2,433439
ras_lane,core_area_um2,1.42814e+06
ras_lane,die_area_um2,1.45244e+06
ras_lane,excepted_endpoints,8
ras_lane,exceptions,6
ras_lane,hold_slack_ns,0.128825
ras_lane,max_delays_ns,4
ras_lane,period_ns,10
ras_lane,power_mw,50.378
ras_lane,setup_slack_ns,0
ras_lane,synth_cells,29851
ras_lane,timed_endpoints,26098
ras_lane,wire_length_um,2.1048e+06
