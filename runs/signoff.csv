name,figure,value
wpk,bench_quads_per_kcycle,2000
wpk,bench_read_latency_max_cycles,7
wpk,cell_area_um2,19547.8
wpk,core_area_um2,95753.5
wpk,die_area_um2,97299.2
wpk,excepted_endpoints,8684
wpk,exceptions,19
wpk,hold_slack_ns,0.003814
wpk,max_delays_ns,12.676
wpk,period_ns,0.892
wpk,power_mw,175.112
wpk,setup_slack_ns,0.025545
wpk,synth_cells,87071
wpk,timed_endpoints,135094
wpk,wire_length_um,2.02588e+06
