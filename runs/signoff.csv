name,figure,value
rce-base,bench_cube_cycles,49182
rce-base,bench_lanes,1
rce-base,cell_area_um2,525690
rce-base,core_area_um2,3.23421e+06
rce-base,cube_lane_cycles,49182
rce-base,die_area_um2,3.26504e+06
rce-base,excepted_endpoints,14064
rce-base,exceptions,24
rce-base,hold_slack_ns,0.120628
rce-base,max_delays_ns,62.5
rce-base,period_ns,10
rce-base,power_mw,20.8601
rce-base,setup_slack_ns,1.20871
rce-base,synth_cells,22813
rce-base,timed_endpoints,36114
rce-base,wire_length_um,2.32227e+06
rce-dual-base,bench_cube_cycles,24603
rce-dual-base,bench_lanes,2
rce-dual-base,cell_area_um2,683577
rce-dual-base,core_area_um2,3.54693e+06
rce-dual-base,die_area_um2,3.57919e+06
rce-dual-base,excepted_endpoints,15388
rce-dual-base,exceptions,24
rce-dual-base,hold_slack_ns,0.120427
rce-dual-base,max_delays_ns,62.5
rce-dual-base,period_ns,10
rce-dual-base,power_mw,27.9329
rce-dual-base,setup_slack_ns,1.4529
rce-dual-base,synth_cells,34463
rce-dual-base,timed_endpoints,40506
rce-dual-base,wire_length_um,2.86101e+06
rce-dual-mitigation,bench_cube_cycles,24604
rce-dual-mitigation,bench_lanes,2
rce-dual-mitigation,cell_area_um2,727164
rce-dual-mitigation,core_area_um2,3.54693e+06
rce-dual-mitigation,die_area_um2,3.57919e+06
rce-dual-mitigation,excepted_endpoints,16208
rce-dual-mitigation,exceptions,24
rce-dual-mitigation,hold_slack_ns,0.120572
rce-dual-mitigation,max_delays_ns,62.5
rce-dual-mitigation,period_ns,10
rce-dual-mitigation,power_mw,29.4772
rce-dual-mitigation,setup_slack_ns,1.30167
rce-dual-mitigation,synth_cells,37041
rce-dual-mitigation,timed_endpoints,42863
rce-dual-mitigation,wire_length_um,2.93155e+06
rce-mitigation,bench_cube_cycles,49183
rce-mitigation,bench_lanes,1
rce-mitigation,cell_area_um2,571556
rce-mitigation,core_area_um2,3.23421e+06
rce-mitigation,cube_lane_cycles,49183
rce-mitigation,die_area_um2,3.26504e+06
rce-mitigation,excepted_endpoints,14884
rce-mitigation,exceptions,24
rce-mitigation,hold_slack_ns,0.120274
rce-mitigation,max_delays_ns,62.5
rce-mitigation,period_ns,10
rce-mitigation,power_mw,22.0045
rce-mitigation,setup_slack_ns,1.34226
rce-mitigation,synth_cells,25589
rce-mitigation,timed_endpoints,38471
rce-mitigation,wire_length_um,2.32135e+06
