name,figure,value
iqe_lane,bench_lane_mpostings_per_s,800
iqe_lane,cell_area_um2,5356.68
iqe_lane,core_area_um2,17373
iqe_lane,die_area_um2,17947.7
iqe_lane,excepted_endpoints,0
iqe_lane,exceptions,2
iqe_lane,hold_slack_ns,0.005226
iqe_lane,period_ns,1.25
iqe_lane,power_mw,54.5919
iqe_lane,setup_slack_ns,0.093347
iqe_lane,synth_cells,30603
iqe_lane,timed_endpoints,32708
iqe_lane,wire_length_um,182167
iqe_top,bench_engine_mpostings_per_s,6400
iqe_top,cell_area_um2,5550.61
iqe_top,core_area_um2,174211
iqe_top,die_area_um2,176129
iqe_top,excepted_endpoints,352
iqe_top,exceptions,8
iqe_top,hold_slack_ns,0.004821
iqe_top,max_delays_ns,1.25
iqe_top,period_ns,1.25
iqe_top,power_mw,442.656
iqe_top,setup_slack_ns,0.161065
iqe_top,synth_cells,26744
iqe_top,timed_endpoints,41486
iqe_top,wire_length_um,462061
