name,figure,value
rumilly_eq,bench_fir_latency_cycles,6
rumilly_eq,bench_msym_per_s,68.775
rumilly_eq,cell_area_um2,966193
rumilly_eq,core_area_um2,3.40834e+06
rumilly_eq,die_area_um2,3.54867e+06
rumilly_eq,excepted_endpoints,4432
rumilly_eq,exceptions,26
rumilly_eq,hold_slack_ns,0.027795
rumilly_eq,max_delays_ns,67.27
rumilly_eq,period_ns,7.27
rumilly_eq,power_mw,91.2322
rumilly_eq,setup_slack_ns,0.028115
rumilly_eq,synth_cells,108834
rumilly_eq,timed_endpoints,28919
rumilly_eq,wire_length_um,3.50215e+06
rumilly_eq_eco,bench_fir_latency_cycles,6
rumilly_eq_eco,bench_msym_per_s,68.775
rumilly_eq_eco,cell_area_um2,969780
rumilly_eq_eco,core_area_um2,3.40834e+06
rumilly_eq_eco,die_area_um2,3.54867e+06
rumilly_eq_eco,eco_cells_added_or_moved,382
rumilly_eq_eco,excepted_endpoints,4446
rumilly_eq_eco,exceptions,28
rumilly_eq_eco,hold_slack_ns,0.032796
rumilly_eq_eco,max_delays_ns,67.27
rumilly_eq_eco,period_ns,7.27
rumilly_eq_eco,power_mw,91.343
rumilly_eq_eco,setup_slack_ns,0.029012
rumilly_eq_eco,synth_cells,109549
rumilly_eq_eco,timed_endpoints,28953
rumilly_eq_eco,wire_length_um,3.54817e+06
