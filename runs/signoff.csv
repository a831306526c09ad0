name,figure,value
crx,bench_latency_cycles,10
crx,bench_symbols_per_cycle,4
crx,cell_area_um2,549847
crx,core_area_um2,1.34793e+06
crx,die_area_um2,1.41682e+06
crx,excepted_endpoints,1036
crx,exceptions,21
crx,hold_slack_ns,0.041821
crx,max_delays_ns,62.221
crx,period_ns,7.407
crx,power_mw,62.5746
crx,setup_slack_ns,0.028784
crx,synth_cells,27746
crx,timed_endpoints,15146
crx,wire_length_um,1.65195e+06
