name,figure,value
taree,bench_first_byte_cycles,12
taree,bench_symbols_per_cycle,1.8865
taree,bench_table_load_cycles,4277
taree,cell_area_um2,15527.1
taree,core_area_um2,56405.4
taree,die_area_um2,58605.2
taree,excepted_endpoints,120
taree,exceptions,14
taree,hold_slack_ns,0.008091
taree,max_delays_ns,11.25
taree,period_ns,1.25
taree,power_mw,102.183
taree,setup_slack_ns,0.009688
taree,synth_cells,97547
taree,timed_endpoints,75014
taree,wire_length_um,1.17687e+06
