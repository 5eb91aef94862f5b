name,figure,value
ras,bench_dense_line_cycles,757
ras,bench_line_cycles,744
ras,bench_line_cycles_condition,512
ras,cell_area_um2,23890.4
ras,core_area_um2,5.34548e+06
ras,die_area_um2,5.38139e+06
ras,excepted_endpoints,22
ras,exceptions,6
ras,hold_slack_ns,0.081779
ras,max_delays_ns,5
ras,period_ns,10
ras,power_mw,248.262
ras,setup_slack_ns,0.212489
ras,synth_cells,1430
ras,timed_endpoints,2936
ras,wire_length_um,236588
ras_lane,bench_dense_line_cycles,757
ras_lane,bench_line_cycles,744
ras_lane,bench_line_cycles_condition,512
ras_lane,cell_area_um2,215488
ras_lane,core_area_um2,931523
ras_lane,die_area_um2,951155
ras_lane,excepted_endpoints,6
ras_lane,exceptions,6
ras_lane,hold_slack_ns,0.143624
ras_lane,max_delays_ns,4
ras_lane,period_ns,10
ras_lane,power_mw,49.2223
ras_lane,setup_slack_ns,0.450808
ras_lane,synth_cells,14831
ras_lane,timed_endpoints,21681
ras_lane,wire_length_um,788440
