name,figure,value
osb_port,bench_symbol_cycles,18917
osb_port,cell_area_um2,4047.2
osb_port,core_area_um2,16650.1
osb_port,die_area_um2,16650.1
osb_port,excepted_endpoints,0
osb_port,exceptions,4
osb_port,hold_slack_ns,0.009011
osb_port,period_ns,0.888889
osb_port,power_mw,66.6086
osb_port,setup_slack_ns,0.008372
osb_port,synth_cells,22548
osb_port,timed_endpoints,24072
osb_port,wire_length_um,207888
osb_port_1200,bench_symbol_cycles,18917
osb_port_1200,cell_area_um2,4105.9
osb_port_1200,core_area_um2,16650.1
osb_port_1200,die_area_um2,16650.1
osb_port_1200,excepted_endpoints,0
osb_port_1200,exceptions,4
osb_port_1200,hold_slack_ns,0.009045
osb_port_1200,period_ns,0.833333
osb_port_1200,power_mw,71.2023
osb_port_1200,setup_slack_ns,0.012113
osb_port_1200,synth_cells,22943
osb_port_1200,timed_endpoints,24376
osb_port_1200,wire_length_um,212265
osb_port_filler,bench_symbol_cycles,18917
osb_port_filler,cell_area_um2,4135.14
osb_port_filler,core_area_um2,16650.1
osb_port_filler,die_area_um2,16650.1
osb_port_filler,excepted_endpoints,0
osb_port_filler,exceptions,4
osb_port_filler,hold_slack_ns,0.008995
osb_port_filler,period_ns,0.888889
osb_port_filler,power_mw,66.7653
osb_port_filler,setup_slack_ns,0.007304
osb_port_filler,synth_cells,22800
osb_port_filler,timed_endpoints,24376
osb_port_filler,wire_length_um,219863
osb_top,bench_symbol_cycles,18917
osb_top,cell_area_um2,2946.27
osb_top,core_area_um2,121289
osb_top,die_area_um2,121303
osb_top,excepted_endpoints,8
osb_top,exceptions,8
osb_top,hold_slack_ns,0.003446
osb_top,max_delays_ns,0.888889
osb_top,period_ns,0.888889
osb_top,power_mw,307.493
osb_top,setup_slack_ns,0.028602
osb_top,synth_cells,13676
osb_top,timed_endpoints,17377
osb_top,wire_length_um,288124
osb_top_1200,bench_symbol_cycles,18917
osb_top_1200,cell_area_um2,2907.03
osb_top_1200,core_area_um2,121289
osb_top_1200,die_area_um2,121303
osb_top_1200,excepted_endpoints,8
osb_top_1200,exceptions,8
osb_top_1200,hold_slack_ns,0.008751
osb_top_1200,max_delays_ns,0.833333
osb_top_1200,period_ns,0.833333
osb_top_1200,power_mw,328.586
osb_top_1200,setup_slack_ns,0.015542
osb_top_1200,synth_cells,13769
osb_top_1200,timed_endpoints,17377
osb_top_1200,wire_length_um,289005
osb_top_filler,bench_symbol_cycles,18917
osb_top_filler,cell_area_um2,2946.47
osb_top_filler,core_area_um2,121289
osb_top_filler,die_area_um2,121303
osb_top_filler,excepted_endpoints,8
osb_top_filler,exceptions,8
osb_top_filler,hold_slack_ns,0.00318
osb_top_filler,max_delays_ns,0.888889
osb_top_filler,period_ns,0.888889
osb_top_filler,power_mw,308.119
osb_top_filler,setup_slack_ns,0.028268
osb_top_filler,synth_cells,13683
osb_top_filler,timed_endpoints,17377
osb_top_filler,wire_length_um,288341
