name,figure,value
tdp,bench_cycles,7040
tdp,bench_dropped_candidates,0
tdp,bench_pixels_per_cycle,8
tdp,cell_area_um2,685375
tdp,core_area_um2,7.01366e+06
tdp,die_area_um2,7.15457e+06
tdp,excepted_endpoints,8
tdp,exceptions,6
tdp,hold_slack_ns,0.06643
tdp,max_delays_ns,5
tdp,period_ns,12.5
tdp,power_mw,184.794
tdp,setup_slack_ns,1.14831
tdp,synth_cells,43578
tdp,timed_endpoints,66238
tdp,wire_length_um,3.00282e+06
tdp_90,bench_cycles,7040
tdp_90,bench_dropped_candidates,0
tdp_90,bench_pixels_per_cycle,8
tdp_90,cell_area_um2,685377
tdp_90,core_area_um2,7.01366e+06
tdp_90,die_area_um2,7.15457e+06
tdp_90,eco_changed_cells_pct,0.00371699
tdp_90,excepted_endpoints,8
tdp_90,exceptions,6
tdp_90,hold_slack_ns,0.072974
tdp_90,max_delays_ns,5
tdp_90,period_ns,11.1
tdp_90,power_mw,199.006
tdp_90,setup_slack_ns,0.149242
tdp_90,synth_cells,43578
tdp_90,timed_endpoints,66238
tdp_90,wire_length_um,3.00158e+06
tdp_b80,bench_cycles,7026
tdp_b80,bench_dropped_candidates,0
tdp_b80,bench_pixels_per_cycle,8
tdp_b80,cell_area_um2,685546
tdp_b80,core_area_um2,7.01366e+06
tdp_b80,die_area_um2,7.15457e+06
tdp_b80,eco_changed_cells_pct,0.0427454
tdp_b80,excepted_endpoints,8
tdp_b80,exceptions,6
tdp_b80,hold_slack_ns,0.072036
tdp_b80,max_delays_ns,5
tdp_b80,period_ns,12.5
tdp_b80,power_mw,184.924
tdp_b80,setup_slack_ns,1.13689
tdp_b80,synth_cells,42999
tdp_b80,timed_endpoints,66238
tdp_b80,wire_length_um,3.00523e+06
tdp_b83,bench_cycles,7026
tdp_b83,bench_dropped_candidates,0
tdp_b83,bench_pixels_per_cycle,8
tdp_b83,cell_area_um2,685546
tdp_b83,core_area_um2,7.01366e+06
tdp_b83,die_area_um2,7.15457e+06
tdp_b83,eco_changed_cells_pct,0.0427454
tdp_b83,excepted_endpoints,8
tdp_b83,exceptions,6
tdp_b83,hold_slack_ns,0.072036
tdp_b83,max_delays_ns,5
tdp_b83,period_ns,12
tdp_b83,power_mw,189.622
tdp_b83,setup_slack_ns,1.04209
tdp_b83,synth_cells,42999
tdp_b83,timed_endpoints,66238
tdp_b83,wire_length_um,3.00523e+06
tdp_b90,bench_cycles,7026
tdp_b90,bench_dropped_candidates,0
tdp_b90,bench_pixels_per_cycle,8
tdp_b90,cell_area_um2,685546
tdp_b90,core_area_um2,7.01366e+06
tdp_b90,die_area_um2,7.15457e+06
tdp_b90,eco_changed_cells_pct,0.0427454
tdp_b90,excepted_endpoints,8
tdp_b90,exceptions,6
tdp_b90,hold_slack_ns,0.072036
tdp_b90,max_delays_ns,5
tdp_b90,period_ns,11.1
tdp_b90,power_mw,199.146
tdp_b90,setup_slack_ns,0.142097
tdp_b90,synth_cells,42999
tdp_b90,timed_endpoints,66238
tdp_b90,wire_length_um,3.00523e+06
tdp_c80,bench_cycles,7026
tdp_c80,bench_dropped_candidates,0
tdp_c80,bench_pixels_per_cycle,8
tdp_c80,cell_area_um2,691102
tdp_c80,core_area_um2,7.01366e+06
tdp_c80,die_area_um2,7.15457e+06
tdp_c80,eco_changed_cells_pct,1.47507
tdp_c80,excepted_endpoints,8
tdp_c80,exceptions,6
tdp_c80,hold_slack_ns,0.075074
tdp_c80,max_delays_ns,5
tdp_c80,period_ns,12.5
tdp_c80,power_mw,184.978
tdp_c80,setup_slack_ns,1.13659
tdp_c80,synth_cells,42999
tdp_c80,timed_endpoints,66238
tdp_c80,wire_length_um,3.00944e+06
tdp_c83,bench_cycles,7026
tdp_c83,bench_dropped_candidates,0
tdp_c83,bench_pixels_per_cycle,8
tdp_c83,cell_area_um2,691102
tdp_c83,core_area_um2,7.01366e+06
tdp_c83,die_area_um2,7.15457e+06
tdp_c83,eco_changed_cells_pct,1.47507
tdp_c83,excepted_endpoints,8
tdp_c83,exceptions,6
tdp_c83,hold_slack_ns,0.075074
tdp_c83,max_delays_ns,5
tdp_c83,period_ns,12
tdp_c83,power_mw,189.679
tdp_c83,setup_slack_ns,1.04492
tdp_c83,synth_cells,42999
tdp_c83,timed_endpoints,66238
tdp_c83,wire_length_um,3.00944e+06
tdp_c90,bench_cycles,7026
tdp_c90,bench_dropped_candidates,0
tdp_c90,bench_pixels_per_cycle,8
tdp_c90,cell_area_um2,691102
tdp_c90,core_area_um2,7.01366e+06
tdp_c90,die_area_um2,7.15457e+06
tdp_c90,eco_changed_cells_pct,1.47507
tdp_c90,excepted_endpoints,8
tdp_c90,exceptions,6
tdp_c90,hold_slack_ns,0.075074
tdp_c90,max_delays_ns,5
tdp_c90,period_ns,11.1
tdp_c90,power_mw,199.208
tdp_c90,setup_slack_ns,0.144924
tdp_c90,synth_cells,42999
tdp_c90,timed_endpoints,66238
tdp_c90,wire_length_um,3.00944e+06
tdp_d80,bench_cycles,7026
tdp_d80,bench_dropped_candidates,0
tdp_d80,bench_pixels_per_cycle,8
tdp_d80,cell_area_um2,691102
tdp_d80,core_area_um2,7.01366e+06
tdp_d80,die_area_um2,7.15457e+06
tdp_d80,excepted_endpoints,8
tdp_d80,exceptions,6
tdp_d80,hold_slack_ns,0.076121
tdp_d80,max_delays_ns,5
tdp_d80,period_ns,12.5
tdp_d80,power_mw,184.996
tdp_d80,setup_slack_ns,1.13569
tdp_d80,synth_cells,43936
tdp_d80,timed_endpoints,66248
tdp_d80,wire_length_um,3.0123e+06
tdp_d83,bench_cycles,7026
tdp_d83,bench_dropped_candidates,0
tdp_d83,bench_pixels_per_cycle,8
tdp_d83,cell_area_um2,691102
tdp_d83,core_area_um2,7.01366e+06
tdp_d83,die_area_um2,7.15457e+06
tdp_d83,excepted_endpoints,8
tdp_d83,exceptions,6
tdp_d83,hold_slack_ns,0.076121
tdp_d83,max_delays_ns,5
tdp_d83,period_ns,12
tdp_d83,power_mw,189.698
tdp_d83,setup_slack_ns,1.04492
tdp_d83,synth_cells,43936
tdp_d83,timed_endpoints,66248
tdp_d83,wire_length_um,3.0123e+06
tdp_d90,bench_cycles,7026
tdp_d90,bench_dropped_candidates,0
tdp_d90,bench_pixels_per_cycle,8
tdp_d90,cell_area_um2,691102
tdp_d90,core_area_um2,7.01366e+06
tdp_d90,die_area_um2,7.15457e+06
tdp_d90,excepted_endpoints,8
tdp_d90,exceptions,6
tdp_d90,hold_slack_ns,0.076121
tdp_d90,max_delays_ns,5
tdp_d90,period_ns,11.1
tdp_d90,power_mw,199.228
tdp_d90,setup_slack_ns,0.144924
tdp_d90,synth_cells,43936
tdp_d90,timed_endpoints,66248
tdp_d90,wire_length_um,3.0123e+06
tdp_e80,bench_cycles,7026
tdp_e80,bench_dropped_candidates,0
tdp_e80,bench_pixels_per_cycle,8
tdp_e80,cell_area_um2,691401
tdp_e80,core_area_um2,7.01366e+06
tdp_e80,die_area_um2,7.15457e+06
tdp_e80,eco_changed_cells_pct,0.0604219
tdp_e80,excepted_endpoints,8
tdp_e80,exceptions,6
tdp_e80,hold_slack_ns,0.07538
tdp_e80,max_delays_ns,5
tdp_e80,period_ns,12.5
tdp_e80,power_mw,184.997
tdp_e80,setup_slack_ns,1.06398
tdp_e80,synth_cells,43758
tdp_e80,timed_endpoints,66254
tdp_e80,wire_length_um,3.01308e+06
tdp_e83,bench_cycles,7026
tdp_e83,bench_dropped_candidates,0
tdp_e83,bench_pixels_per_cycle,8
tdp_e83,cell_area_um2,691401
tdp_e83,core_area_um2,7.01366e+06
tdp_e83,die_area_um2,7.15457e+06
tdp_e83,eco_changed_cells_pct,0.0604219
tdp_e83,excepted_endpoints,8
tdp_e83,exceptions,6
tdp_e83,hold_slack_ns,0.07538
tdp_e83,max_delays_ns,5
tdp_e83,period_ns,12
tdp_e83,power_mw,189.698
tdp_e83,setup_slack_ns,1.04492
tdp_e83,synth_cells,43758
tdp_e83,timed_endpoints,66254
tdp_e83,wire_length_um,3.01308e+06
tdp_e90,bench_cycles,7026
tdp_e90,bench_dropped_candidates,0
tdp_e90,bench_pixels_per_cycle,8
tdp_e90,cell_area_um2,691401
tdp_e90,core_area_um2,7.01366e+06
tdp_e90,die_area_um2,7.15457e+06
tdp_e90,eco_changed_cells_pct,0.0604219
tdp_e90,excepted_endpoints,8
tdp_e90,exceptions,6
tdp_e90,hold_slack_ns,0.07538
tdp_e90,max_delays_ns,5
tdp_e90,period_ns,11.1
tdp_e90,power_mw,199.228
tdp_e90,setup_slack_ns,0.144924
tdp_e90,synth_cells,43758
tdp_e90,timed_endpoints,66254
tdp_e90,wire_length_um,3.01308e+06
tdp_eco,bench_cycles,7040
tdp_eco,bench_dropped_candidates,0
tdp_eco,bench_pixels_per_cycle,8
tdp_eco,cell_area_um2,685375
tdp_eco,core_area_um2,7.01366e+06
tdp_eco,die_area_um2,7.15457e+06
tdp_eco,excepted_endpoints,8
tdp_eco,exceptions,6
tdp_eco,hold_slack_ns,0.06643
tdp_eco,max_delays_ns,5
tdp_eco,period_ns,12
tdp_eco,power_mw,189.488
tdp_eco,setup_slack_ns,0.815914
tdp_eco,synth_cells,43578
tdp_eco,timed_endpoints,66238
tdp_eco,wire_length_um,3.00282e+06
tdp_f80,bench_cycles,7026
tdp_f80,bench_dropped_candidates,0
tdp_f80,bench_pixels_per_cycle,8
tdp_f80,cell_area_um2,695623
tdp_f80,core_area_um2,7.01366e+06
tdp_f80,die_area_um2,7.15457e+06
tdp_f80,eco_changed_cells_pct,0.636791
tdp_f80,excepted_endpoints,8
tdp_f80,exceptions,6
tdp_f80,hold_slack_ns,0.077402
tdp_f80,max_delays_ns,5
tdp_f80,period_ns,12.5
tdp_f80,power_mw,185.869
tdp_f80,setup_slack_ns,1.07492
tdp_f80,synth_cells,43350
tdp_f80,timed_endpoints,66354
tdp_f80,wire_length_um,3.07387e+06
tdp_f83,bench_cycles,7026
tdp_f83,bench_dropped_candidates,0
tdp_f83,bench_pixels_per_cycle,8
tdp_f83,cell_area_um2,695623
tdp_f83,core_area_um2,7.01366e+06
tdp_f83,die_area_um2,7.15457e+06
tdp_f83,eco_changed_cells_pct,0.636791
tdp_f83,excepted_endpoints,8
tdp_f83,exceptions,6
tdp_f83,hold_slack_ns,0.077402
tdp_f83,max_delays_ns,5
tdp_f83,period_ns,12
tdp_f83,power_mw,190.607
tdp_f83,setup_slack_ns,1.0066
tdp_f83,synth_cells,43350
tdp_f83,timed_endpoints,66354
tdp_f83,wire_length_um,3.07387e+06
tdp_f90,bench_cycles,7026
tdp_f90,bench_dropped_candidates,0
tdp_f90,bench_pixels_per_cycle,8
tdp_f90,cell_area_um2,695623
tdp_f90,core_area_um2,7.01366e+06
tdp_f90,die_area_um2,7.15457e+06
tdp_f90,eco_changed_cells_pct,0.636791
tdp_f90,excepted_endpoints,8
tdp_f90,exceptions,6
tdp_f90,hold_slack_ns,0.077402
tdp_f90,max_delays_ns,5
tdp_f90,period_ns,11.1
tdp_f90,power_mw,200.211
tdp_f90,setup_slack_ns,0.106598
tdp_f90,synth_cells,43350
tdp_f90,timed_endpoints,66354
tdp_f90,wire_length_um,3.07387e+06
tdps_80,bench_cycles,7026
tdps_80,bench_dropped_candidates,0
tdps_80,bench_pixels_per_cycle,8
tdps_80,cell_area_um2,687069
tdps_80,core_area_um2,4.84895e+06
tdps_80,die_area_um2,4.96623e+06
tdps_80,excepted_endpoints,8
tdps_80,exceptions,6
tdps_80,hold_slack_ns,0.069665
tdps_80,max_delays_ns,5
tdps_80,period_ns,12.5
tdps_80,power_mw,188.808
tdps_80,setup_slack_ns,1.58329
tdps_80,synth_cells,43758
tdps_80,timed_endpoints,66370
tdps_80,wire_length_um,3.3013e+06
tdps_83,bench_cycles,7026
tdps_83,bench_dropped_candidates,0
tdps_83,bench_pixels_per_cycle,8
tdps_83,cell_area_um2,687069
tdps_83,core_area_um2,4.84895e+06
tdps_83,die_area_um2,4.96623e+06
tdps_83,excepted_endpoints,8
tdps_83,exceptions,6
tdps_83,hold_slack_ns,0.069665
tdps_83,max_delays_ns,5
tdps_83,period_ns,12
tdps_83,power_mw,193.668
tdps_83,setup_slack_ns,1.08329
tdps_83,synth_cells,43758
tdps_83,timed_endpoints,66370
tdps_83,wire_length_um,3.3013e+06
tdps_90,bench_cycles,7026
tdps_90,bench_dropped_candidates,0
tdps_90,bench_pixels_per_cycle,8
tdps_90,cell_area_um2,687069
tdps_90,core_area_um2,4.84895e+06
tdps_90,die_area_um2,4.96623e+06
tdps_90,excepted_endpoints,8
tdps_90,exceptions,6
tdps_90,hold_slack_ns,0.069665
tdps_90,max_delays_ns,5
tdps_90,period_ns,11.1
tdps_90,power_mw,203.52
tdps_90,setup_slack_ns,0.183292
tdps_90,synth_cells,43758
tdps_90,timed_endpoints,66370
tdps_90,wire_length_um,3.3013e+06
