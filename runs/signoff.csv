name,figure,value
rumilly_eq,bench_fir_latency_cycles,6
rumilly_eq,bench_msym_per_s,68.776
rumilly_eq,cell_area_um2,994197
rumilly_eq,core_area_um2,3.40834e+06
rumilly_eq,die_area_um2,3.54867e+06
rumilly_eq,excepted_endpoints,4430
rumilly_eq,exceptions,26
rumilly_eq,hold_slack_ns,0.035222
rumilly_eq,max_delays_ns,67.27
rumilly_eq,period_ns,7.27
rumilly_eq,power_mw,96.1542
rumilly_eq,setup_slack_ns,0.031565
rumilly_eq,synth_cells,109087
rumilly_eq,timed_endpoints,29204
rumilly_eq,wire_length_um,3.64931e+06
rumilly_eq_eco,bench_fir_latency_cycles,6
rumilly_eq_eco,bench_msym_per_s,68.776
rumilly_eq_eco,cell_area_um2,997849
rumilly_eq_eco,core_area_um2,3.40834e+06
rumilly_eq_eco,die_area_um2,3.54867e+06
rumilly_eq_eco,eco_cells_added_or_moved,392
rumilly_eq_eco,excepted_endpoints,4444
rumilly_eq_eco,exceptions,28
rumilly_eq_eco,hold_slack_ns,0.034996
rumilly_eq_eco,max_delays_ns,67.27
rumilly_eq_eco,period_ns,7.27
rumilly_eq_eco,power_mw,96.2724
rumilly_eq_eco,setup_slack_ns,0.031572
rumilly_eq_eco,synth_cells,109502
rumilly_eq_eco,timed_endpoints,29238
rumilly_eq_eco,wire_length_um,3.69795e+06
rumilly_eq_metal,bench_fir_latency_cycles,6
rumilly_eq_metal,bench_msym_per_s,68.776
rumilly_eq_metal,cell_area_um2,997849
rumilly_eq_metal,core_area_um2,3.40834e+06
rumilly_eq_metal,die_area_um2,3.54867e+06
rumilly_eq_metal,excepted_endpoints,4448
rumilly_eq_metal,exceptions,28
rumilly_eq_metal,hold_slack_ns,0.034925
rumilly_eq_metal,max_delays_ns,67.27
rumilly_eq_metal,period_ns,7.27
rumilly_eq_metal,power_mw,96.2939
rumilly_eq_metal,setup_slack_ns,0.031471
rumilly_eq_metal,synth_cells,109374
rumilly_eq_metal,timed_endpoints,29250
rumilly_eq_metal,wire_length_um,3.7015e+06
