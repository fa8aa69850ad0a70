name,figure,value
taree,bench_first_byte_cycles,12
taree,bench_symbols_per_cycle,1.8865
taree,bench_table_load_cycles,4277
taree,cell_area_um2,15556.7
taree,core_area_um2,56224.1
taree,die_area_um2,58420.5
taree,excepted_endpoints,120
taree,exceptions,14
taree,hold_slack_ns,0.007247
taree,max_delays_ns,11.25
taree,period_ns,1.25
taree,power_mw,102.182
taree,setup_slack_ns,0.010915
taree,synth_cells,96801
taree,timed_endpoints,74742
taree,wire_length_um,1.16705e+06
