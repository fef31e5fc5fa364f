name,figure,value
osb_port,bench_symbol_cycles,18917
osb_port,cell_area_um2,4009.69
osb_port,core_area_um2,16650.1
osb_port,die_area_um2,16650.1
osb_port,excepted_endpoints,0
osb_port,exceptions,4
osb_port,hold_slack_ns,0.006686
osb_port,period_ns,0.888889
osb_port,power_mw,66.3541
osb_port,setup_slack_ns,0.023695
osb_port,synth_cells,22618
osb_port,timed_endpoints,23644
osb_port,wire_length_um,208907
osb_port_1200,bench_symbol_cycles,18917
osb_port_1200,cell_area_um2,4078.65
osb_port_1200,core_area_um2,16650.1
osb_port_1200,die_area_um2,16650.1
osb_port_1200,excepted_endpoints,0
osb_port_1200,exceptions,4
osb_port_1200,hold_slack_ns,0.008343
osb_port_1200,period_ns,0.833333
osb_port_1200,power_mw,70.9904
osb_port_1200,setup_slack_ns,0.006138
osb_port_1200,synth_cells,22912
osb_port_1200,timed_endpoints,23948
osb_port_1200,wire_length_um,214077
osb_port_filler,bench_symbol_cycles,18917
osb_port_filler,cell_area_um2,4099.24
osb_port_filler,core_area_um2,16650.1
osb_port_filler,die_area_um2,16650.1
osb_port_filler,excepted_endpoints,0
osb_port_filler,exceptions,4
osb_port_filler,hold_slack_ns,0.002765
osb_port_filler,period_ns,0.888889
osb_port_filler,power_mw,66.513
osb_port_filler,setup_slack_ns,0.020555
osb_port_filler,synth_cells,22883
osb_port_filler,timed_endpoints,23948
osb_port_filler,wire_length_um,220543
osb_top,bench_symbol_cycles,18917
osb_top,cell_area_um2,2932.37
osb_top,core_area_um2,121289
osb_top,die_area_um2,121303
osb_top,excepted_endpoints,8
osb_top,exceptions,8
osb_top,hold_slack_ns,0.004932
osb_top,max_delays_ns,0.888889
osb_top,period_ns,0.888889
osb_top,power_mw,306.477
osb_top,setup_slack_ns,0.030058
osb_top,synth_cells,13717
osb_top,timed_endpoints,17389
osb_top,wire_length_um,288964
osb_top_1200,bench_symbol_cycles,18917
osb_top_1200,cell_area_um2,2908.71
osb_top_1200,core_area_um2,121289
osb_top_1200,die_area_um2,121303
osb_top_1200,excepted_endpoints,8
osb_top_1200,exceptions,8
osb_top_1200,hold_slack_ns,0.007963
osb_top_1200,max_delays_ns,0.833333
osb_top_1200,period_ns,0.833333
osb_top_1200,power_mw,327.666
osb_top_1200,setup_slack_ns,0.005923
osb_top_1200,synth_cells,13817
osb_top_1200,timed_endpoints,17389
osb_top_1200,wire_length_um,289155
osb_top_filler,bench_symbol_cycles,18917
osb_top_filler,cell_area_um2,2932.27
osb_top_filler,core_area_um2,121289
osb_top_filler,die_area_um2,121303
osb_top_filler,excepted_endpoints,8
osb_top_filler,exceptions,8
osb_top_filler,hold_slack_ns,0.00484
osb_top_filler,max_delays_ns,0.888889
osb_top_filler,period_ns,0.888889
osb_top_filler,power_mw,307.112
osb_top_filler,setup_slack_ns,0.030212
osb_top_filler,synth_cells,13694
osb_top_filler,timed_endpoints,17389
osb_top_filler,wire_length_um,289173
