name,figure,value
offing_rse,bench_hit_latency_cycles,4
offing_rse,bench_hit_read_cycles_per_line,2
offing_rse,bench_hit_write_cycles_per_line,2
offing_rse,bench_power_window_end_ns,12137.2
offing_rse,bench_power_window_start_ns,2777.4
offing_rse,bench_rate_switch_bound_lo_cycles,32.7
offing_rse,cell_area_um2,14878.2
offing_rse,core_area_um2,37839.3
offing_rse,die_area_um2,40662.2
offing_rse,excepted_endpoints,10827
offing_rse,exceptions,34
offing_rse,hold_slack_ns,0.009841
offing_rse,max_delays_ns,6.287
offing_rse,period_ns,1.111
offing_rse,power_mw,52.2266
offing_rse,setup_slack_ns,0.052771
offing_rse,synth_cells,70377
offing_rse,timed_endpoints,188243
offing_rse,wire_length_um,880909
offing_rse_eco,bench_hit_latency_cycles,4
offing_rse_eco,bench_hit_read_cycles_per_line,2
offing_rse_eco,bench_hit_write_cycles_per_line,2
offing_rse_eco,bench_power_window_end_ns,13460.2
offing_rse_eco,bench_power_window_start_ns,2904.9
offing_rse_eco,bench_rate_switch_bound_lo_cycles,30.2
offing_rse_eco,cell_area_um2,9624.78
offing_rse_eco,core_area_um2,37839.3
offing_rse_eco,die_area_um2,40662.2
offing_rse_eco,excepted_endpoints,9727
offing_rse_eco,exceptions,31
offing_rse_eco,hold_slack_ns,0.0144
offing_rse_eco,max_delays_ns,5.176
offing_rse_eco,period_ns,1.176
offing_rse_eco,power_mw,61.0185
offing_rse_eco,setup_slack_ns,0.042098
offing_rse_eco,synth_cells,48712
offing_rse_eco,timed_endpoints,81606
offing_rse_eco,wire_length_um,661936
