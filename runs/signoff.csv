name,figure,value
crx,bench_latency_cycles,9
crx,bench_symbols_per_cycle,4
crx,cell_area_um2,545619
crx,core_area_um2,1.34726e+06
crx,die_area_um2,1.41717e+06
crx,excepted_endpoints,6892
crx,exceptions,22
crx,hold_slack_ns,0.068252
crx,max_delays_ns,47.407
crx,period_ns,7.407
crx,power_mw,60.1282
crx,setup_slack_ns,-0.05999
crx,synth_cells,27783
crx,timed_endpoints,17782
crx,wire_length_um,1.61388e+06
