name,figure,value
aulla_ftm,bench_cycles_per_update,2
aulla_ftm,bench_traffic_end_ns,2388.5
aulla_ftm,bench_traffic_start_ns,341.5
aulla_ftm,cell_area_um2,7075.27
aulla_ftm,core_area_um2,38784.1
aulla_ftm,die_area_um2,39663.2
aulla_ftm,excepted_endpoints,4484
aulla_ftm,exceptions,16
aulla_ftm,hold_slack_ns,0.000683
aulla_ftm,max_delays_ns,1
aulla_ftm,period_ns,1
aulla_ftm,power_mw,83.1565
aulla_ftm,setup_slack_ns,0.030999
aulla_ftm,synth_cells,35723
aulla_ftm,timed_endpoints,50101
aulla_ftm,wire_length_um,714036
