name,figure,value
rce-base,bench_cube_cycles,49182
rce-base,bench_lanes,1
rce-base,cell_area_um2,528836
rce-base,core_area_um2,3.23421e+06
rce-base,cube_lane_cycles,49182
rce-base,die_area_um2,3.26504e+06
rce-base,excepted_endpoints,13992
rce-base,exceptions,24
rce-base,hold_slack_ns,0.120668
rce-base,max_delays_ns,62.5
rce-base,period_ns,10
rce-base,power_mw,21.0055
rce-base,setup_slack_ns,1.4868
rce-base,synth_cells,22898
rce-base,timed_endpoints,36071
rce-base,wire_length_um,2.22758e+06
rce-dual-base,bench_cube_cycles,24603
rce-dual-base,bench_lanes,2
rce-dual-base,cell_area_um2,682906
rce-dual-base,core_area_um2,3.54693e+06
rce-dual-base,die_area_um2,3.57919e+06
rce-dual-base,excepted_endpoints,15316
rce-dual-base,exceptions,24
rce-dual-base,hold_slack_ns,0.120338
rce-dual-base,max_delays_ns,62.5
rce-dual-base,period_ns,10
rce-dual-base,power_mw,28.1104
rce-dual-base,setup_slack_ns,1.91328
rce-dual-base,synth_cells,34522
rce-dual-base,timed_endpoints,40463
rce-dual-base,wire_length_um,2.96991e+06
rce-dual-mitigation,bench_cube_cycles,24604
rce-dual-mitigation,bench_lanes,2
rce-dual-mitigation,cell_area_um2,728126
rce-dual-mitigation,core_area_um2,3.54693e+06
rce-dual-mitigation,die_area_um2,3.57919e+06
rce-dual-mitigation,excepted_endpoints,16136
rce-dual-mitigation,exceptions,24
rce-dual-mitigation,hold_slack_ns,0.120394
rce-dual-mitigation,max_delays_ns,62.5
rce-dual-mitigation,period_ns,10
rce-dual-mitigation,power_mw,29.6079
rce-dual-mitigation,setup_slack_ns,0.918495
rce-dual-mitigation,synth_cells,36962
rce-dual-mitigation,timed_endpoints,42820
rce-dual-mitigation,wire_length_um,2.98171e+06
rce-mitigation,bench_cube_cycles,49183
rce-mitigation,bench_lanes,1
rce-mitigation,cell_area_um2,569154
rce-mitigation,core_area_um2,3.23421e+06
rce-mitigation,cube_lane_cycles,49183
rce-mitigation,die_area_um2,3.26504e+06
rce-mitigation,excepted_endpoints,14812
rce-mitigation,exceptions,24
rce-mitigation,hold_slack_ns,0.116342
rce-mitigation,max_delays_ns,62.5
rce-mitigation,period_ns,10
rce-mitigation,power_mw,22.1696
rce-mitigation,setup_slack_ns,1.28064
rce-mitigation,synth_cells,25567
rce-mitigation,timed_endpoints,38428
rce-mitigation,wire_length_um,2.38832e+06
