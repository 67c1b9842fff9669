name,figure,value
crevasse_hca,bench_hits_per_cycle,1
crevasse_hca,cell_area_um2,5102.66
crevasse_hca,core_area_um2,191124
crevasse_hca,die_area_um2,193469
crevasse_hca,excepted_endpoints,2376
crevasse_hca,exceptions,12
crevasse_hca,hold_slack_ns,0.004915
crevasse_hca,max_delays_ns,5.89286
crevasse_hca,period_ns,0.892857
crevasse_hca,power_mw,204.779
crevasse_hca,setup_slack_ns,0.009245
crevasse_hca,synth_cells,28993
crevasse_hca,timed_endpoints,17852
crevasse_hca,wire_length_um,616563
hca_lane,bench_hits_per_cycle,1
hca_lane,cell_area_um2,6672.11
hca_lane,core_area_um2,16213.9
hca_lane,die_area_um2,16473.3
hca_lane,excepted_endpoints,104
hca_lane,exceptions,12
hca_lane,hold_slack_ns,0.004511
hca_lane,max_delays_ns,0.892857
hca_lane,period_ns,0.892857
hca_lane,power_mw,21.1415
hca_lane,setup_slack_ns,0.007327
hca_lane,synth_cells,49868
hca_lane,timed_endpoints,27010
hca_lane,wire_length_um,296610
