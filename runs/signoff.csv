name,figure,value
taree,bench_first_byte_cycles,12
taree,bench_symbols_per_cycle,1.8867
taree,bench_table_load_cycles,4277
taree,cell_area_um2,15494.4
taree,core_area_um2,56405.4
taree,die_area_um2,58605.2
taree,excepted_endpoints,120
taree,exceptions,14
taree,hold_slack_ns,0.008937
taree,max_delays_ns,11.25
taree,period_ns,1.25
taree,power_mw,101.623
taree,setup_slack_ns,0.01142
taree,synth_cells,97469
taree,timed_endpoints,74942
taree,wire_length_um,1.12345e+06
