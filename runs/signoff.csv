name,figure,value
roi_lane,bench_lane_hits_per_kcycle,1000
roi_lane,bench_lost_hits,0
roi_lane,cell_area_um2,1.06572e+06
roi_lane,core_area_um2,2.91542e+06
roi_lane,die_area_um2,2.95682e+06
roi_lane,excepted_endpoints,0
roi_lane,exceptions,4
roi_lane,hold_slack_ns,-0.080188
roi_lane,period_ns,8.695
roi_lane,power_mw,98.6637
roi_lane,setup_slack_ns,0.047176
roi_lane,synth_cells,47280
roi_lane,timed_endpoints,60224
roi_lane,wire_length_um,4.33875e+06
