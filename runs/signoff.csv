name,figure,value
rumilly_eq,bench_fir_latency_cycles,6
rumilly_eq,bench_msym_per_s,68.775
rumilly_eq,cell_area_um2,965101
rumilly_eq,core_area_um2,3.40834e+06
rumilly_eq,die_area_um2,3.54867e+06
rumilly_eq,excepted_endpoints,4410
rumilly_eq,exceptions,26
rumilly_eq,hold_slack_ns,-0.08054
rumilly_eq,max_delays_ns,67.27
rumilly_eq,period_ns,7.27
rumilly_eq,power_mw,94.7771
rumilly_eq,setup_slack_ns,-2.78465
rumilly_eq,synth_cells,108375
rumilly_eq,timed_endpoints,27716
rumilly_eq,wire_length_um,3.80022e+06
rumilly_eq_eco,bench_fir_latency_cycles,6
rumilly_eq_eco,bench_msym_per_s,68.775
rumilly_eq_eco,cell_area_um2,967006
rumilly_eq_eco,core_area_um2,3.40834e+06
rumilly_eq_eco,die_area_um2,3.54867e+06
rumilly_eq_eco,eco_cells_added_or_moved,285
rumilly_eq_eco,excepted_endpoints,4414
rumilly_eq_eco,exceptions,26
rumilly_eq_eco,hold_slack_ns,-0.489092
rumilly_eq_eco,max_delays_ns,67.27
rumilly_eq_eco,period_ns,7.27
rumilly_eq_eco,power_mw,94.8861
rumilly_eq_eco,setup_slack_ns,-3.34957
rumilly_eq_eco,synth_cells,108698
rumilly_eq_eco,timed_endpoints,27732
rumilly_eq_eco,wire_length_um,3.84253e+06
