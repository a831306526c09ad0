name,figure,value
crx,bench_latency_cycles,10
crx,bench_symbols_per_cycle,4
crx,cell_area_um2,515732
crx,core_area_um2,1.34793e+06
crx,die_area_um2,1.41682e+06
crx,excepted_endpoints,930
crx,exceptions,21
crx,hold_slack_ns,0.030056
crx,max_delays_ns,62.221
crx,period_ns,7.407
crx,power_mw,44.654
crx,setup_slack_ns,0.036132
crx,synth_cells,27836
crx,timed_endpoints,15174
crx,wire_length_um,1.66097e+06
crx_150,bench_latency_cycles,10
crx_150,bench_symbols_per_cycle,4
crx_150,cell_area_um2,569785
crx_150,core_area_um2,1.34793e+06
crx_150,die_area_um2,1.41682e+06
crx_150,excepted_endpoints,938
crx_150,exceptions,21
crx_150,hold_slack_ns,0.023396
crx_150,max_delays_ns,59.998
crx_150,period_ns,6.666
crx_150,power_mw,53.9732
crx_150,setup_slack_ns,-1.22515
crx_150,synth_cells,27761
crx_150,timed_endpoints,15186
crx_150,wire_length_um,2.08903e+06
crx_compact,bench_latency_cycles,10
crx_compact,bench_symbols_per_cycle,4
crx_compact,cell_area_um2,509554
crx_compact,core_area_um2,1.14023e+06
crx_compact,die_area_um2,1.20325e+06
crx_compact,excepted_endpoints,938
crx_compact,exceptions,21
crx_compact,hold_slack_ns,0.00734
crx_compact,max_delays_ns,62.221
crx_compact,period_ns,7.407
crx_compact,power_mw,43.82
crx_compact,setup_slack_ns,0.047995
crx_compact,synth_cells,28023
crx_compact,timed_endpoints,15184
crx_compact,wire_length_um,1.54769e+06
crx_eco1,bench_latency_cycles,10
crx_eco1,bench_symbols_per_cycle,4
crx_eco1,cell_area_um2,515732
crx_eco1,core_area_um2,1.34793e+06
crx_eco1,die_area_um2,1.41682e+06
crx_eco1,excepted_endpoints,938
crx_eco1,exceptions,21
crx_eco1,hold_slack_ns,0.030065
crx_eco1,max_delays_ns,62.221
crx_eco1,period_ns,7.407
crx_eco1,power_mw,44.6582
crx_eco1,setup_slack_ns,0.036174
crx_eco1,synth_cells,28023
crx_eco1,timed_endpoints,15184
crx_eco1,wire_length_um,1.66483e+06
crx_rev2,bench_latency_cycles,10
crx_rev2,bench_symbols_per_cycle,4
crx_rev2,cell_area_um2,529219
crx_rev2,core_area_um2,1.34793e+06
crx_rev2,die_area_um2,1.41682e+06
crx_rev2,excepted_endpoints,942
crx_rev2,exceptions,21
crx_rev2,hold_slack_ns,0.034444
crx_rev2,max_delays_ns,62.221
crx_rev2,period_ns,7.407
crx_rev2,power_mw,45.2205
crx_rev2,setup_slack_ns,0.09639
crx_rev2,synth_cells,28982
crx_rev2,timed_endpoints,15604
crx_rev2,wire_length_um,1.67835e+06
crx_rev3,bench_latency_cycles,10
crx_rev3,bench_symbols_per_cycle,4
crx_rev3,cell_area_um2,527072
crx_rev3,core_area_um2,1.34793e+06
crx_rev3,die_area_um2,1.41682e+06
crx_rev3,excepted_endpoints,942
crx_rev3,exceptions,21
crx_rev3,hold_slack_ns,0.035398
crx_rev3,max_delays_ns,62.221
crx_rev3,period_ns,7.407
crx_rev3,power_mw,45.3764
crx_rev3,setup_slack_ns,0.026203
crx_rev3,synth_cells,28678
crx_rev3,timed_endpoints,15429
crx_rev3,wire_length_um,1.6745e+06
