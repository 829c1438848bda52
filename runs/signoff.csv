name,figure,value
tdp,bench_cycles,7040
tdp,bench_dropped_candidates,0
tdp,bench_pixels_per_cycle,8
tdp,cell_area_um2,670567
tdp,core_area_um2,7.01366e+06
tdp,die_area_um2,7.15457e+06
tdp,excepted_endpoints,8
tdp,exceptions,6
tdp,hold_slack_ns,0.06875
tdp,max_delays_ns,5
tdp,period_ns,12.5
tdp,power_mw,184.179
tdp,setup_slack_ns,1.27546
tdp,synth_cells,43578
tdp,timed_endpoints,66238
tdp,wire_length_um,2.96923e+06
