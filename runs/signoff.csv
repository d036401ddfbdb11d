name,figure,value
wpk,bench_quads_per_kcycle,2000
wpk,bench_read_latency_max_cycles,7
wpk,cell_area_um2,19629.7
wpk,core_area_um2,95753.5
wpk,die_area_um2,97299.2
wpk,excepted_endpoints,8684
wpk,exceptions,19
wpk,hold_slack_ns,0.004643
wpk,max_delays_ns,12.676
wpk,period_ns,0.892
wpk,power_mw,175.591
wpk,setup_slack_ns,0.031694
wpk,synth_cells,87295
wpk,timed_endpoints,135094
wpk,wire_length_um,1.96966e+06
