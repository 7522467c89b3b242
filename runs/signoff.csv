name,figure,value
gadwall,bench_command_holdoff_cycles,3
gadwall,bench_cycles,5600
gadwall,bench_full_end_ns,14250
gadwall,bench_full_start_ns,2833
gadwall,bench_idle_end_ns,30881
gadwall,bench_idle_start_ns,16337
gadwall,bench_stream_pairs_per_kcycle,1000
gadwall,cell_area_um2,374432
gadwall,core_area_um2,1.03432e+07
gadwall,die_area_um2,1.0402e+07
gadwall,excepted_endpoints,100
gadwall,exceptions,15
gadwall,hold_slack_ns,0.035456
gadwall,max_delays_ns,7
gadwall,period_ns,7.2727
gadwall,power_mw,432.33
gadwall,setup_slack_ns,0.085056
gadwall,synth_cells,10274
gadwall,timed_endpoints,14021
gadwall,wire_length_um,3.12492e+06
gadwall_channel,bench_command_holdoff_cycles,3
gadwall_channel,bench_cycles,5600
gadwall_channel,bench_full_end_ns,14250
gadwall_channel,bench_full_start_ns,2833
gadwall_channel,bench_idle_end_ns,30881
gadwall_channel,bench_idle_start_ns,16337
gadwall_channel,bench_stream_pairs_per_kcycle,1000
gadwall_channel,cell_area_um2,388075
gadwall_channel,core_area_um2,1.58196e+06
gadwall_channel,die_area_um2,1.61241e+06
gadwall_channel,excepted_endpoints,0
gadwall_channel,exceptions,5
gadwall_channel,hold_slack_ns,0.051348
gadwall_channel,period_ns,7.2727
gadwall_channel,power_mw,97.9749
gadwall_channel,setup_slack_ns,0.10851
gadwall_channel,synth_cells,15280
gadwall_channel,timed_endpoints,14100
gadwall_channel,wire_length_um,1.8933e+06
gadwall_eco,bench_cycles,5600
gadwall_eco,bench_full_end_ns,14250
gadwall_eco,bench_full_start_ns,2833
gadwall_eco,bench_idle_end_ns,30881
gadwall_eco,bench_idle_start_ns,16337
gadwall_eco,bench_stream_pairs_per_kcycle,1000
gadwall_eco,cell_area_um2,364783
gadwall_eco,core_area_um2,1.03432e+07
gadwall_eco,die_area_um2,1.0402e+07
gadwall_eco,excepted_endpoints,100
gadwall_eco,exceptions,15
gadwall_eco,hold_slack_ns,0.034834
gadwall_eco,max_delays_ns,7
gadwall_eco,period_ns,7.2727
gadwall_eco,power_mw,426.418
gadwall_eco,setup_slack_ns,0.070553
gadwall_eco,synth_cells,10275
gadwall_eco,timed_endpoints,14146
gadwall_eco,wire_length_um,3.06962e+06
