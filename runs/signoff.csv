name,figure,value
iqe_lane,bench_lane_mpostings_per_s,800
iqe_lane,cell_area_um2,5365.31
iqe_lane,core_area_um2,17373
iqe_lane,die_area_um2,17947.7
iqe_lane,excepted_endpoints,0
iqe_lane,exceptions,2
iqe_lane,hold_slack_ns,0.007233
iqe_lane,period_ns,1.25
iqe_lane,power_mw,54.582
iqe_lane,setup_slack_ns,0.081148
iqe_lane,synth_cells,31047
iqe_lane,timed_endpoints,32708
iqe_lane,wire_length_um,178568
iqe_top,bench_engine_mpostings_per_s,6400
iqe_top,cell_area_um2,5526.05
iqe_top,core_area_um2,174211
iqe_top,die_area_um2,176129
iqe_top,excepted_endpoints,352
iqe_top,exceptions,8
iqe_top,hold_slack_ns,0.003146
iqe_top,max_delays_ns,1.25
iqe_top,period_ns,1.25
iqe_top,power_mw,442.475
iqe_top,setup_slack_ns,0.14659
iqe_top,synth_cells,26728
iqe_top,timed_endpoints,41502
iqe_top,wire_length_um,433955
