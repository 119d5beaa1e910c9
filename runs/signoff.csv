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
