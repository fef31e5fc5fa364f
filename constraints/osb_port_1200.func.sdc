source /opt/signoff/sdc.tcl

# The 1.2 GHz speed grade (specification, Speed grades): the 1.125 GHz
# constraints with clk at 833.333 ps, and every budget outside the block
# kept in absolute time.

# clock
create_clock -name clk -period 833.333 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have only a typical view, so their own arcs take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# test controls are held low by the tester in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port but tx_ready is registered right at its pin, so the partition
# keeps one register and a port buffer (233 ps) and leaves 600 ps to the top
# for its own register, the wire across the die and the skew between the levels
# tx_ready drives the load enables of the stream's output registers directly,
# so its 233 ps also cover the enable logic and its fan-out to those registers
set outside [at_mean_arrival clk]
set partition_budget 600

# fetch, west side
set fetch_inputs [get_ports {fetch_rsp_valid fetch_rsp_chan[*] fetch_rsp_dry fetch_rsp_data[*]}]
set fetch_outputs [get_ports {fetch_req_valid fetch_req_chan[*] fetch_req_addr[*] fetch_rel_valid fetch_rel_chan[*]}]
set_input_delay {*}$outside -max $partition_budget $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max $partition_budget $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# port stream, east side
set_input_delay {*}$outside -max $partition_budget [get_ports tx_ready]
set_input_delay {*}$outside -min 0 [get_ports tx_ready]
set tx_outputs [get_ports {tx_valid tx_data[*] tx_chan[*] tx_last}]
set_output_delay {*}$outside -max $partition_budget $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# configuration bus, north side
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_status[*]}]
set_input_delay {*}$outside -max $partition_budget $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $partition_budget $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# plc cells, north side
set plc_inputs [get_ports {plc_cell_valid plc_cell_chan[*] plc_cell_data[*]}]
set plc_outputs [get_ports {plc_req_valid plc_req_chan[*]}]
set_input_delay {*}$outside -max $partition_budget $plc_inputs
set_input_delay {*}$outside -min 0 $plc_inputs
set_output_delay {*}$outside -max $partition_budget $plc_outputs
set_output_delay {*}$outside -min 0 $plc_outputs

# strobe and reset, north side
# rst_n comes from the top's synchronizer as a registered synchronous reset
set control_inputs [get_ports {rst_n sym_strobe}]
set_input_delay {*}$outside -max $partition_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan ports
# chains are stitched by location, so their ends can lie anywhere in the
# partition and these ports are not registered at the pin. They keep 533 ps,
# and 300 ps is left to the top, which only wires them to its own scan pins.
set_input_delay {*}$outside -max 300 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 300 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
