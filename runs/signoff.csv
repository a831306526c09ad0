name,figure,value
crx,bench_latency_cycles,9
crx,bench_symbols_per_cycle,4
crx,cell_area_um2,552267
crx,core_area_um2,1.34726e+06
crx,die_area_um2,1.41717e+06
crx,excepted_endpoints,1036
crx,exceptions,21
crx,hold_slack_ns,0.043006
crx,max_delays_ns,62.221
crx,period_ns,7.407
crx,power_mw,60.8217
crx,setup_slack_ns,0.075167
crx,synth_cells,28021
crx,timed_endpoints,15092
crx,wire_length_um,1.62906e+06
