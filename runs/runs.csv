run,level,stage,commit,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record,channel_um
hca_lane_synth_lvt_rvt_slvt,hca_lane,synth,uncommitted,,,,,,6162.9,51123,,runs/hca_lane_synth_vt.rst,
hca_lane_synth_lvt_rvt,hca_lane,synth,uncommitted,,,,,,6177.0,51277,,runs/hca_lane_synth_vt.rst,
hca_lane_place_scan_clock,hca_lane,place (repair stopped),uncommitted,-204.7,-182086.4,,,,,,,runs/hca_lane_place.rst,
hca_lane_place,hca_lane,place,uncommitted,-37.0,-15596.0,-12.4,,,6598.0,49343,44.9,runs/hca_lane_place.rst,
crevasse_hca_synth,crevasse_hca,synth,uncommitted,,,,,,3247.9,27608,,runs/top_synth_1.rst,
crevasse_hca_place_ideal,crevasse_hca,place,uncommitted,-283.9,-1215.0,-227.9,,,4177.7,29337,75.2,runs/top_place_1.rst,
crevasse_hca_place_latency,crevasse_hca,place,uncommitted,-285.8,-5647.9,-73.4,,,4161.5,28974,75.2,runs/top_place_2.rst,
crevasse_hca_place_region,crevasse_hca,place,uncommitted,-119.0,-421.2,7.8,,,4215.3,29403,75.2,runs/top_place_3.rst,
hca_lane_synth_mask16,hca_lane,synth,uncommitted,,,,,,5747.0,47312,,runs/hca_lane_place_2.rst,
hca_lane_place_2,hca_lane,place,uncommitted,-24.8,-931.8,-16.3,,,6319.9,46816,46.0,runs/hca_lane_place_2.rst,
crevasse_hca_place,crevasse_hca,place,uncommitted,-122.8,-537.7,10.2,,,4181.3,29306,74.8,runs/top_place_4.rst,10.368
hca_lane_cts_1,hca_lane,cts,uncommitted,-49.6,-19384.1,5.0,,,,,,runs/hca_lane_cts_1.rst,
crevasse_hca_place_5,crevasse_hca,place,uncommitted,-40.2,-75.7,10.2,,,4332.6,30023,74.9,runs/top_place_5.rst,10.368
hca_lane_route_1,hca_lane,route,uncommitted,-55.4,-13072.2,1.4,0,0,,,,runs/hca_lane_route_1.rst,
hca_lane_cts_2,hca_lane,cts,46e5282,-40.7,-2632.1,5.0,,,,,,runs/hca_lane_cts_2.rst,
hca_lane_route_2,hca_lane,route,906008d,-49.4,-3491.3,1.6,0,0,,,,runs/hca_lane_route_2.rst,
hca_lane_signoff_3,hca_lane,signoff,2fad1a1,-49.3,-3487.0,5.0,,0,6542.3,48772,47.6,runs/hca_lane_signoff_1.rst,
crevasse_hca_cts_1,crevasse_hca,cts,d96223d,-83.8,-322.1,5.0,,,,,,runs/top_cts_1.rst,10.368
crevasse_hca_route_1,crevasse_hca,global route,uncommitted,-68.4,-3853.7,-35.8,0,,,,,runs/top_route_1.rst,10.368
crevasse_hca_route_2,crevasse_hca,route,524cc1b,-161.9,-9296.1,-39.6,0,0,,,,runs/top_route_1.rst,10.368
crevasse_hca_signoff_1,crevasse_hca,signoff,5d12339,-138.0,-6882.0,-202.5,,,4617.0,36335,75.2,runs/top_signoff_1.rst,10.368
crevasse_hca_eco_2,crevasse_hca,eco,1a2534f,-113.5,-2952.1,2.4,0,0,,,,runs/top_signoff_1.rst,10.368
crevasse_hca_signoff_2,crevasse_hca,signoff,1a2534f,-113.5,-2992.0,-219.7,,,4822.8,38373,75.3,runs/top_signoff_1.rst,10.368
hca_lane_route_3,hca_lane,route,d8dbfdd,-10.6,-40.8,-4.1,0,0,6537.6,,51.0,runs/hca_lane_route_3.rst,
hca_lane_signoff_4,hca_lane,signoff,d8dbfdd,-10.6,-32.7,5.0,,0,6537.6,,51.0,runs/hca_lane_route_3.rst,
crevasse_hca_route_3,crevasse_hca,route,d2de969,-90.1,-1332.8,-50.0,0,0,,,,runs/top_build_2.rst,10.368
hca_lane_route_4,hca_lane,route,7077568,1.0,0.0,-3.7,0,0,,,,runs/hca_lane_route_4.rst,
hca_lane_signoff_5,hca_lane,signoff,7ca0aa5,0.8,0.0,4.6,,0,6542.1,49107,51.0,runs/hca_lane_route_4.rst,
hca_lane_route_5,hca_lane,route,9561e17,1.9,0.0,-3.7,0,0,,,,runs/hca_lane_route_5.rst,
hca_lane_signoff_6,hca_lane,signoff,9561e17,1.7,0.0,5.0,,0,6540.9,48049,51.0,runs/hca_lane_route_5.rst,
top_build_3_cts,crevasse_hca,cts,9561e17,-174.4,-4629.6,5.0,,,4349.3,29894,74.2,runs/top_build_3.rst,10.368
top_build_3_route,crevasse_hca,route,9561e17,-171.4,-6407.7,-60.1,0,0,,,,runs/top_build_3.rst,10.368
top_build_3_trunks,crevasse_hca,trunks,3bc3219,-71.6,-3175.0,-79.9,0,0,,,,runs/top_build_3.rst,10.368
top_build_3_eco,crevasse_hca,eco (full route),d99d4bd,-222.2,-4463.3,-53.7,,0,,,,runs/top_eco_4.rst,
top_build_3_eco_route,crevasse_hca,eco_route (full route),d99d4bd,-22.2,-39.4,3.9,,0,,,,runs/top_eco_4.rst,
top4a_signoff,crevasse_hca,signoff,d99d4bd,-22.8,-65.7,-71.2,,82,4678.6,,,runs/top_eco_4.rst,10.368
top4b_signoff,crevasse_hca,signoff (shift-hold stage),033f6a3,-133.3,-10100.0,-70.0,,84,4684.0,,,runs/top_eco_4.rst,10.368
top5_eco_shift,crevasse_hca,eco_shift (shift sessions time gated registers),eec63e2,1792.9,0.0,25.0,,,,,,runs/top_eco_5.rst,
top5_eco,crevasse_hca,eco (full route),eec63e2,-96.8,-1502.6,-45.8,,0,,,,runs/top_eco_5.rst,
top5_eco_route,crevasse_hca,eco_route (full route),eec63e2,-67.2,-71.6,13.4,,0,,,,runs/top_eco_5.rst,
top5_eco_fix,crevasse_hca,eco_fix (clock offsets; corridors lost in the routing check),uncommitted,16.8,0.0,-9.3,,0,,,,runs/top_eco_5.rst,
top5_signoff,crevasse_hca,signoff (first layout),uncommitted,16.8,0.0,-29.9,,9,4862.1,,,runs/top_eco_5.rst,10.368
top6_eco_fix_2,crevasse_hca,eco_fix (corridors drawn again after the check; stopped),uncommitted,-313.5,-937.9,4.1,,0,,,,runs/top_eco_5.rst,
top6_eco_fix_3,crevasse_hca,eco_fix (routing check before the corridor draw),uncommitted,-313.5,-937.5,14.1,,0,,,,runs/top_eco_5.rst,
top6_signoff,crevasse_hca,signoff (third layout),82b98e4,-319.8,-1125.0,-49.1,,0,4866.7,40445,74.6,runs/top_eco_5.rst,10.368
top8_eco_fix,crevasse_hca,eco_fix (rebuilt top; scan taps built in the shift session),08ac13a,2.4,0.0,-7.7,,0,,,,runs/top_eco_6.rst,
top8_signoff_s1,crevasse_hca,signoff slack/electrical/clocks/routing/parasitics (before flavor swaps),08ac13a,2.4,0.0,-0.9,,0,,,,runs/top_eco_6.rst,
top8_eco_vt,crevasse_hca,eco_vt and eco_vt_shift (flavor swaps on the final routes),c075f53,2.4,0.0,6.0,,,,,,runs/top_eco_6.rst,
top8_signoff_s2,crevasse_hca,signoff slack/electrical/clocks (release layout),c075f53,2.4,0.0,2.5,,,4865.4,40421,74.6,runs/top_eco_6.rst,10.368
release_make_signoff_1,crevasse_hca,make signoff from a clean clone (sign-off without --release),471bca3,2.4,0.0,2.5,,0,4865.4,40421,74.6,runs/release_make_signoff_1.rst,10.368
top9_retap_1,crevasse_hca,eco_fix with branches straight onto clkbuf_1_0_1's net (eco_vt timing),uncommitted,-7.9,-18.9,-25.2,,,,,,runs/top_eco_7.rst,
top9_retap_2,crevasse_hca,eco_fix with feed buffers from the region root (signoff slack/clocks/electrical/routing),82489a8,7.0,0.0,1.6,,0,4867.3,40442,74.6,runs/top_eco_7.rst,10.368
lane6_balance_1,hca_lane,clock_balance (stage of its own; no weight on the mean; its ECO's route stopped),uncommitted,5.7,,4.8,,0,,,,runs/hca_lane_route_6.rst,
lane6_balance_2,hca_lane,clock_balance (stage of its own; weight on the mean),uncommitted,10.9,,3.6,,0,,,,runs/hca_lane_route_6.rst,
lane6_balance_3,hca_lane,route with the sizing in its session (stopped: EST-0104 then signal 11),uncommitted,,,,,,,,,runs/hca_lane_route_6.rst,
lane6_balance_4,hca_lane,make lane-clock-balance as committed,1bf965c,10.9,,3.6,,0,,,,runs/hca_lane_route_6.rst,
lane7_eco_keep_wires,hca_lane,eco with the sizing stage's wires kept and a fresh global route (stopped: checkConnectivity break then signal 11),uncommitted,,,,,1561489,,,,runs/hca_lane_route_7.rst,
lane7_eco_full,hca_lane,eco with every net's wires taken up and the die routed from its guides,uncommitted,9.5,0.0,2.5,,0,,,,runs/hca_lane_route_7.rst,
lane7_chain_noslew,hca_lane,balance then eco in the chain (sign-off FAIL electrical: 8 pins over slew),uncommitted,9.5,0.0,2.5,,0,,,,runs/hca_lane_route_7.rst,
lane7_chain,hca_lane,balance then eco then eco_slew (SIGNOFF PASS),uncommitted,9.6,0.0,3.95,,0,,49093,51.04,runs/hca_lane_route_7.rst,
make_signoff_2_lane,hca_lane,make signoff from an empty build folder (SIGNOFF PASS; views byte for byte as committed),791fde6,9.6,0.0,3.95,,0,6541.2,49093,51.04,runs/make_signoff_2.rst,
make_signoff_2_top,crevasse_hca,make signoff from an empty build folder (sign-off FAIL on rebuilt views only; lvs wells open as tool row),791fde6,1.7,0.0,5.5,,0,4864.3,40398,74.6,runs/make_signoff_2.rst,10.368
lane_pb_place,hca_lane,placement trial: port buffers moved to their pins after global placement (not in the flow; cfg_rdata[22] port arrival 54.5 ps later),uncommitted,-3.4,-43.5,,,,,48049,50.3,runs/make_signoff_2.rst,
make_signoff_3,both,signoff,19ac07e,-37.9,-448.6,-15.952,0,0,5102.7,,51.85,runs/make_signoff_3.rst,10.368
top_eco_8,crevasse_hca,eco_close on the routed top of make_signoff_3 (sign-off FAIL: routing 13 corner spacing markers; drc and lvs gds/wires 6; lvs wells tool row),a2a005a,15.1,0.0,1.562,0,13,5102.0,,,runs/top_eco_8.rst,10.368
top_eco_9a,crevasse_hca,eco_close with the routed database written before extraction (routing and drc pass; levels and record failed on a lane GDS that make top-gds had rewritten; lvs wells tool row),15a7f43,15.1,0.0,1.745,0,0,5102.0,,,runs/top_eco_9.rst,10.368
top_eco_9,crevasse_hca,eco_close with early clock leaves delayed and the lanes' always-on trunks swapped (SIGNOFF OPEN: lvs wells tool row only),bf6c6c5,9.2,0.0,4.915,0,0,5103.4,42860,74.7,runs/top_eco_9.rst,10.368
clean_build_1_lane_7acb838,hca_lane,signoff of the lane built from an empty folder on 7acb838 (SIGNOFF FAIL: rebuilt and record),7acb838,2.5,,4.0,0,0,6675.6,50466,51.87,runs/clean_build_1.rst,
clean_build_1_lane_9eccf94,hca_lane,signoff of the lane built from an empty folder on 9eccf94 (SIGNOFF PASS; views equal to views/),9eccf94,7.3,,4.5,0,0,6672.1,50414,51.85,runs/clean_build_1.rst,
make_signoff_4_lane,hca_lane,signoff of the lane built by make signoff from an empty folder in 23 GiB on fc44f7a (SIGNOFF PASS; views equal to views/),fc44f7a,7.3,,4.5,0,0,6672.1,50414,51.85,runs/make_signoff_4.rst,
