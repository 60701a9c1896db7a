name,figure,value
rce-base,bench_cube_cycles,49182
rce-base,bench_lanes,1
rce-base,cell_area_um2,527629
rce-base,core_area_um2,3.23421e+06
rce-base,cube_lane_cycles,49182
rce-base,die_area_um2,3.26504e+06
rce-base,excepted_endpoints,14016
rce-base,exceptions,24
rce-base,hold_slack_ns,0.120889
rce-base,max_delays_ns,62.5
rce-base,period_ns,10
rce-base,power_mw,20.7979
rce-base,setup_slack_ns,1.55885
rce-base,synth_cells,23067
rce-base,timed_endpoints,36089
rce-base,wire_length_um,2.21707e+06
rce-dual-base,bench_cube_cycles,24603
rce-dual-base,bench_lanes,2
rce-dual-base,cell_area_um2,679317
rce-dual-base,core_area_um2,3.54693e+06
rce-dual-base,die_area_um2,3.57919e+06
rce-dual-base,excepted_endpoints,15340
rce-dual-base,exceptions,24
rce-dual-base,hold_slack_ns,0.120433
rce-dual-base,max_delays_ns,62.5
rce-dual-base,period_ns,10
rce-dual-base,power_mw,28.0809
rce-dual-base,setup_slack_ns,1.68096
rce-dual-base,synth_cells,34378
rce-dual-base,timed_endpoints,40481
rce-dual-base,wire_length_um,2.89011e+06
rce-dual-mitigation,bench_cube_cycles,24604
rce-dual-mitigation,bench_lanes,2
rce-dual-mitigation,cell_area_um2,734019
rce-dual-mitigation,core_area_um2,3.54693e+06
rce-dual-mitigation,die_area_um2,3.57919e+06
rce-dual-mitigation,excepted_endpoints,16160
rce-dual-mitigation,exceptions,24
rce-dual-mitigation,hold_slack_ns,0.118982
rce-dual-mitigation,max_delays_ns,62.5
rce-dual-mitigation,period_ns,10
rce-dual-mitigation,power_mw,29.2932
rce-dual-mitigation,setup_slack_ns,1.41619
rce-dual-mitigation,synth_cells,37124
rce-dual-mitigation,timed_endpoints,42838
rce-dual-mitigation,wire_length_um,2.98661e+06
rce-mitigation,bench_cube_cycles,49183
rce-mitigation,bench_lanes,1
rce-mitigation,cell_area_um2,569889
rce-mitigation,core_area_um2,3.23421e+06
rce-mitigation,cube_lane_cycles,49183
rce-mitigation,die_area_um2,3.26504e+06
rce-mitigation,excepted_endpoints,14836
rce-mitigation,exceptions,24
rce-mitigation,hold_slack_ns,0.120475
rce-mitigation,max_delays_ns,62.5
rce-mitigation,period_ns,10
rce-mitigation,power_mw,21.8956
rce-mitigation,setup_slack_ns,1.40992
rce-mitigation,synth_cells,25587
rce-mitigation,timed_endpoints,38446
rce-mitigation,wire_length_um,2.30398e+06
