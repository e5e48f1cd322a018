name,figure,value
eddy_dfs,bench_cycles_per_tone,11
eddy_dfs,bench_lanes,3
eddy_dfs,bench_symbol_cycles,11264
eddy_dfs,cell_area_um2,11990.4
eddy_dfs,core_area_um2,41346.8
eddy_dfs,die_area_um2,43133.2
eddy_dfs,excepted_endpoints,204
eddy_dfs,exceptions,9
eddy_dfs,hold_slack_ns,0.005069
eddy_dfs,max_delays_ns,0.8888
eddy_dfs,period_ns,0.8888
eddy_dfs,power_mw,72.6388
eddy_dfs,setup_slack_ns,0.009792
eddy_dfs,synth_cells,66672
eddy_dfs,timed_endpoints,57568
eddy_dfs,tone_slots,33
eddy_dfs,wire_length_um,714223
