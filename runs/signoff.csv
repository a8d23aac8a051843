name,figure,value
elmvale_dpd,bench_cycles,20646
elmvale_dpd,bench_data_end_ns,127451
elmvale_dpd,bench_data_start_ns,119343
elmvale_dpd,bench_full_end_ns,131617
elmvale_dpd,bench_full_start_ns,127547
elmvale_dpd,bench_idle_end_ns,114985
elmvale_dpd,bench_idle_start_ns,112985
elmvale_dpd,bench_samples_per_cycle,8
elmvale_dpd,bench_symbol_latency_cycles,8
elmvale_dpd,bench_symbol_latency_spread_cycles,0
elmvale_dpd,cell_area_um2,1.65232e+06
elmvale_dpd,cell_power_mw,106.152
elmvale_dpd,core_area_um2,4.3087e+06
elmvale_dpd,die_area_um2,4.40005e+06
elmvale_dpd,excepted_endpoints,25954
elmvale_dpd,exceptions,16
elmvale_dpd,hold_slack_ns,0.078486
elmvale_dpd,max_delays_ns,24
elmvale_dpd,period_ns,8.0128
elmvale_dpd,power_mw,169.96
elmvale_dpd,setup_slack_ns,0.39258
elmvale_dpd,synth_cells,98830
elmvale_dpd,timed_endpoints,60292
elmvale_dpd,wire_length_um,7.19043e+06
elmvale_dpd_eco1,bench_cycles,10505
elmvale_dpd_eco1,bench_data_end_ns,46201.2
elmvale_dpd_eco1,bench_data_start_ns,38093.1
elmvale_dpd_eco1,bench_full_end_ns,50367.4
elmvale_dpd_eco1,bench_full_start_ns,46297.3
elmvale_dpd_eco1,bench_idle_end_ns,33734.3
elmvale_dpd_eco1,bench_idle_start_ns,31734.3
elmvale_dpd_eco1,bench_samples_per_cycle,8
elmvale_dpd_eco1,bench_symbol_latency_cycles,8
elmvale_dpd_eco1,bench_symbol_latency_spread_cycles,0
elmvale_dpd_eco1,cell_area_um2,1.90533e+06
elmvale_dpd_eco1,core_area_um2,4.74672e+06
elmvale_dpd_eco1,die_area_um2,4.84218e+06
elmvale_dpd_eco1,excepted_endpoints,32762
elmvale_dpd_eco1,exceptions,16
elmvale_dpd_eco1,hold_slack_ns,0.066876
elmvale_dpd_eco1,max_delays_ns,24
elmvale_dpd_eco1,period_ns,8.0128
elmvale_dpd_eco1,power_mw,192.006
elmvale_dpd_eco1,setup_slack_ns,0.17395
elmvale_dpd_eco1,synth_cells,113271
elmvale_dpd_eco1,timed_endpoints,80778
elmvale_dpd_eco1,wire_length_um,8.02822e+06
elmvale_dpd_eco2,bench_cycles,20646
elmvale_dpd_eco2,bench_data_end_ns,127451
elmvale_dpd_eco2,bench_data_start_ns,119343
elmvale_dpd_eco2,bench_full_end_ns,131617
elmvale_dpd_eco2,bench_full_start_ns,127547
elmvale_dpd_eco2,bench_idle_end_ns,114985
elmvale_dpd_eco2,bench_idle_start_ns,112985
elmvale_dpd_eco2,bench_samples_per_cycle,8
elmvale_dpd_eco2,bench_symbol_latency_cycles,8
elmvale_dpd_eco2,bench_symbol_latency_spread_cycles,0
elmvale_dpd_eco2,cell_area_um2,1.63753e+06
elmvale_dpd_eco2,cell_power_mw,107.751
elmvale_dpd_eco2,core_area_um2,4.3087e+06
elmvale_dpd_eco2,die_area_um2,4.40005e+06
elmvale_dpd_eco2,excepted_endpoints,26146
elmvale_dpd_eco2,exceptions,16
elmvale_dpd_eco2,hold_slack_ns,0.080477
elmvale_dpd_eco2,max_delays_ns,24
elmvale_dpd_eco2,period_ns,8.0128
elmvale_dpd_eco2,power_mw,171.559
elmvale_dpd_eco2,setup_slack_ns,0.341323
elmvale_dpd_eco2,synth_cells,99145
elmvale_dpd_eco2,timed_endpoints,60398
elmvale_dpd_eco2,wire_length_um,7.19142e+06
