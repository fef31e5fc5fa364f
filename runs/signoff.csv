name,figure,value
osb_port,bench_symbol_cycles,18917
osb_port,cell_area_um2,4015.54
osb_port,core_area_um2,16650.1
osb_port,die_area_um2,16650.1
osb_port,excepted_endpoints,0
osb_port,exceptions,4
osb_port,hold_slack_ns,0.009215
osb_port,period_ns,0.888889
osb_port,power_mw,66.6259
osb_port,setup_slack_ns,0.011582
osb_port,synth_cells,22548
osb_port,timed_endpoints,24072
osb_port,wire_length_um,207892
osb_top,bench_symbol_cycles,18917
osb_top,cell_area_um2,2997.11
osb_top,core_area_um2,121289
osb_top,die_area_um2,121303
osb_top,excepted_endpoints,8
osb_top,exceptions,8
osb_top,hold_slack_ns,0.008685
osb_top,max_delays_ns,0.888889
osb_top,period_ns,0.888889
osb_top,setup_slack_ns,0.039896
osb_top,synth_cells,13676
osb_top,timed_endpoints,17377
osb_top,wire_length_um,290112
