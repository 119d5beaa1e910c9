name,figure,value
rumilly_eq,bench_fir_latency_cycles,6
rumilly_eq,bench_msym_per_s,68.775
rumilly_eq,cell_area_um2,951647
rumilly_eq,core_area_um2,3.40834e+06
rumilly_eq,die_area_um2,3.54867e+06
rumilly_eq,excepted_endpoints,4422
rumilly_eq,exceptions,26
rumilly_eq,hold_slack_ns,0.02417
rumilly_eq,max_delays_ns,67.27
rumilly_eq,period_ns,7.27
rumilly_eq,power_mw,91.2068
rumilly_eq,setup_slack_ns,0.044643
rumilly_eq,synth_cells,108834
rumilly_eq,timed_endpoints,28914
rumilly_eq,wire_length_um,3.48636e+06
rumilly_eq_eco,bench_fir_latency_cycles,6
rumilly_eq_eco,bench_msym_per_s,68.775
rumilly_eq_eco,cell_area_um2,955209
rumilly_eq_eco,core_area_um2,3.40834e+06
rumilly_eq_eco,die_area_um2,3.54867e+06
rumilly_eq_eco,eco_cells_added_or_moved,381
rumilly_eq_eco,excepted_endpoints,4436
rumilly_eq_eco,exceptions,28
rumilly_eq_eco,hold_slack_ns,0.02518
rumilly_eq_eco,max_delays_ns,67.27
rumilly_eq_eco,period_ns,7.27
rumilly_eq_eco,power_mw,91.3167
rumilly_eq_eco,setup_slack_ns,0.044877
rumilly_eq_eco,synth_cells,109549
rumilly_eq_eco,timed_endpoints,28948
rumilly_eq_eco,wire_length_um,3.53221e+06
