name,figure,value
offing_rse,bench_hit_latency_cycles,4
offing_rse,bench_hit_read_cycles_per_line,2
offing_rse,bench_hit_write_cycles_per_line,2
offing_rse,bench_power_window_end_ns,13083.9
offing_rse,bench_power_window_start_ns,2764.9
offing_rse,bench_rate_switch_bound_lo_cycles,30.1
offing_rse,cell_area_um2,11359.9
offing_rse,core_area_um2,99392.8
offing_rse,die_area_um2,101232
offing_rse,excepted_endpoints,22190
offing_rse,exceptions,32
offing_rse,hold_slack_ns,0.01509
offing_rse,max_delays_ns,5.176
offing_rse,period_ns,1.176
offing_rse,power_mw,69.2914
offing_rse,setup_slack_ns,0.00555
offing_rse,synth_cells,61047
offing_rse,timed_endpoints,82992
offing_rse,wire_length_um,1.69916e+06
