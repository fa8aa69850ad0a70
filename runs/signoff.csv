name,figure,value
taree,bench_first_byte_cycles,12
taree,bench_symbols_per_cycle,0.982
taree,bench_table_load_cycles,4272
taree,cell_area_um2,13600.9
taree,core_area_um2,53187.8
taree,die_area_um2,55324.7
taree,excepted_endpoints,120
taree,exceptions,14
taree,hold_slack_ns,0.003241
taree,max_delays_ns,11.25
taree,period_ns,1.25
taree,power_mw,97.5204
taree,setup_slack_ns,0.006423
taree,synth_cells,84638
taree,timed_endpoints,69486
taree,wire_length_um,986384
