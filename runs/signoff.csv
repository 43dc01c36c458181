name,figure,value
aulla_ftm,bench_cycles_per_update,2
aulla_ftm,bench_traffic_end_ns,2388.5
aulla_ftm,bench_traffic_start_ns,341.5
aulla_ftm,cell_area_um2,7367.13
aulla_ftm,core_area_um2,38784.1
aulla_ftm,die_area_um2,39663.2
aulla_ftm,excepted_endpoints,4540
aulla_ftm,exceptions,16
aulla_ftm,hold_slack_ns,0.005691
aulla_ftm,max_delays_ns,1
aulla_ftm,period_ns,1
aulla_ftm,power_mw,83.726
aulla_ftm,setup_slack_ns,0.055673
aulla_ftm,synth_cells,37317
aulla_ftm,timed_endpoints,50305
aulla_ftm,wire_length_um,727864
aulla_ftm-eco,bench_cycles_per_update,2
aulla_ftm-eco,bench_traffic_end_ns,2388.5
aulla_ftm-eco,bench_traffic_start_ns,341.5
aulla_ftm-eco,cell_area_um2,7269.47
aulla_ftm-eco,core_area_um2,38784.1
aulla_ftm-eco,die_area_um2,39663.2
aulla_ftm-eco,excepted_endpoints,4484
aulla_ftm-eco,exceptions,16
aulla_ftm-eco,hold_slack_ns,0.002075
aulla_ftm-eco,max_delays_ns,1
aulla_ftm-eco,period_ns,1
aulla_ftm-eco,power_mw,83.8916
aulla_ftm-eco,setup_slack_ns,0.01285
aulla_ftm-eco,synth_cells,35846
aulla_ftm-eco,timed_endpoints,50101
aulla_ftm-eco,wire_length_um,736725
