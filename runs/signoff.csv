name,figure,value
roi_lane,bench_lane_hits_per_kcycle,1000
roi_lane,bench_lost_hits,0
roi_lane,cell_area_um2,1.04499e+06
roi_lane,core_area_um2,2.91542e+06
roi_lane,die_area_um2,2.95682e+06
roi_lane,excepted_endpoints,0
roi_lane,exceptions,4
roi_lane,hold_slack_ns,0.017382
roi_lane,period_ns,8.695
roi_lane,power_mw,87.441
roi_lane,setup_slack_ns,-0.32666
roi_lane,synth_cells,47524
roi_lane,timed_endpoints,60216
roi_lane,wire_length_um,4.3228e+06
