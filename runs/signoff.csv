name,figure,value
rce-base,bench_cube_cycles,49182
rce-base,bench_lanes,1
rce-base,cell_area_um2,547943
rce-base,core_area_um2,3.28026e+06
rce-base,cube_lane_cycles,49182
rce-base,die_area_um2,3.31129e+06
rce-base,excepted_endpoints,2614
rce-base,exceptions,17
rce-base,hold_slack_ns,0.098939
rce-base,max_delays_ns,62.5
rce-base,period_ns,10
rce-base,power_mw,30.655
rce-base,setup_slack_ns,0.629882
rce-base,synth_cells,27255
rce-base,timed_endpoints,20799
rce-base,wire_length_um,2.29233e+06
rce-mitigation,bench_cube_cycles,49183
rce-mitigation,bench_lanes,1
rce-mitigation,cell_area_um2,592153
rce-mitigation,core_area_um2,3.28026e+06
rce-mitigation,cube_lane_cycles,49183
rce-mitigation,die_area_um2,3.31129e+06
rce-mitigation,excepted_endpoints,2708
rce-mitigation,exceptions,17
rce-mitigation,hold_slack_ns,0.100808
rce-mitigation,max_delays_ns,62.5
rce-mitigation,period_ns,10
rce-mitigation,power_mw,32.8892
rce-mitigation,setup_slack_ns,0.85126
rce-mitigation,synth_cells,29921
rce-mitigation,timed_endpoints,22149
rce-mitigation,wire_length_um,2.43033e+06
