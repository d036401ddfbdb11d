name,figure,value
wpk,bench_quads_per_kcycle,2000
wpk,bench_read_latency_max_cycles,7
wpk,cell_area_um2,20003.3
wpk,core_area_um2,95753.5
wpk,die_area_um2,97299.2
wpk,excepted_endpoints,8212
wpk,exceptions,19
wpk,hold_slack_ns,0.00753
wpk,max_delays_ns,12.676
wpk,period_ns,0.892
wpk,power_mw,174.994
wpk,setup_slack_ns,0.026334
wpk,synth_cells,86089
wpk,timed_endpoints,132860
wpk,wire_length_um,1.84006e+06
