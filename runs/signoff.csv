name,figure,value
rce-base,bench_cube_cycles,49182
rce-base,bench_lanes,1
rce-base,cell_area_um2,542821
rce-base,core_area_um2,3.49596e+06
rce-base,cube_lane_cycles,49182
rce-base,die_area_um2,3.52801e+06
rce-base,excepted_endpoints,2614
rce-base,exceptions,17
rce-base,hold_slack_ns,0.075853
rce-base,max_delays_ns,62.5
rce-base,period_ns,10
rce-base,power_mw,30.3571
rce-base,setup_slack_ns,1.59813
rce-base,synth_cells,27178
rce-base,timed_endpoints,20805
rce-base,wire_length_um,2.25303e+06
