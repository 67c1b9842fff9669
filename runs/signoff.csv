name,figure,value
hca_lane,bench_hits_per_cycle,1
hca_lane,cell_area_um2,6542.31
hca_lane,core_area_um2,17413.4
hca_lane,die_area_um2,17859.5
hca_lane,excepted_endpoints,104
hca_lane,exceptions,12
hca_lane,hold_slack_ns,0.005012
hca_lane,max_delays_ns,0.892857
hca_lane,period_ns,0.892857
hca_lane,power_mw,23.1287
hca_lane,setup_slack_ns,-0.049308
hca_lane,synth_cells,47309
hca_lane,timed_endpoints,26750
hca_lane,wire_length_um,256629
