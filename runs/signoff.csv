name,figure,value
rumilly_eq,bench_fir_latency_cycles,6
rumilly_eq,bench_msym_per_s,68.775
rumilly_eq,cell_area_um2,953043
rumilly_eq,core_area_um2,3.40834e+06
rumilly_eq,die_area_um2,3.54867e+06
rumilly_eq,excepted_endpoints,4032
rumilly_eq,exceptions,26
rumilly_eq,hold_slack_ns,-0.512152
rumilly_eq,max_delays_ns,67.27
rumilly_eq,period_ns,7.27
rumilly_eq,power_mw,93.4414
rumilly_eq,setup_slack_ns,-9.77103
rumilly_eq,synth_cells,106752
rumilly_eq,timed_endpoints,26567
rumilly_eq,wire_length_um,4.26509e+06
