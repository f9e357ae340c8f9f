name,figure,value
roi_lane,bench_lane_hits_per_kcycle,1000
roi_lane,bench_lost_hits,0
roi_lane,cell_area_um2,1.06218e+06
roi_lane,core_area_um2,2.91542e+06
roi_lane,die_area_um2,2.95682e+06
roi_lane,excepted_endpoints,0
roi_lane,exceptions,4
roi_lane,hold_slack_ns,0.017449
roi_lane,period_ns,8.695
roi_lane,power_mw,87.9615
roi_lane,setup_slack_ns,0
roi_lane,synth_cells,47524
roi_lane,timed_endpoints,67427
roi_lane,wire_length_um,4.48327e+06
roi_top,bench_lane_hits_per_kcycle,1000
roi_top,bench_lost_hits,0
roi_top,cell_area_um2,411974
roi_top,core_area_um2,1.45029e+07
roi_top,die_area_um2,1.46313e+07
roi_top,excepted_endpoints,954
roi_top,exceptions,12
roi_top,hold_slack_ns,0.057703
roi_top,max_delays_ns,48.695
roi_top,period_ns,8.695
roi_top,power_mw,394.811
roi_top,setup_slack_ns,0
roi_top,synth_cells,12085
roi_top,timed_endpoints,42401
roi_top,wire_length_um,2.81205e+06
