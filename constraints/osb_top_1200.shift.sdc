source /opt/signoff/sdc.tcl

# The 1.2 GHz speed grade (specification, Speed grades): the 1.125 GHz
# constraints with clk at 833.333 ps, and every budget outside the block
# kept in absolute time.

# clocks
# both clock ports shift at 100 MHz from one tester source, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the queues have only a typical view, so their own arcs take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan_en selects the chains, and test_mode opens every clock gate and holds
# the synchronized resets inactive while they shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# codeword stream and credits
set outside [at_mean_arrival clk]
set cw_inputs [get_ports {cw_valid cw_chan[*] cw_data[*]}]
set_input_delay {*}$outside -max 450 $cw_inputs
set_input_delay {*}$outside -min 0 $cw_inputs
set_output_delay {*}$outside -max 450 [get_ports cw_credit[*]]
set_output_delay {*}$outside -min 0 [get_ports cw_credit[*]]

# port streams
set tx_inputs [get_ports tx*_ready]
set tx_outputs [get_ports {tx*_valid tx*_data[*] tx*_chan[*] tx*_last}]
set_input_delay {*}$outside -max 330 $tx_inputs
set_input_delay {*}$outside -min 0 $tx_inputs
set_output_delay {*}$outside -max 330 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs

# plc stream and symbol strobe
set plc_inputs [get_ports {plc_valid plc_data[*] plc_last sym_strobe}]
set_input_delay {*}$outside -max 400 $plc_inputs
set_input_delay {*}$outside -min 0 $plc_inputs
set_output_delay {*}$outside -max 400 [get_ports plc_ready]
set_output_delay {*}$outside -min 0 [get_ports plc_ready]

# scan ports
# most of them pass straight to a partition's scan port, which leaves 300 ps
# outside the partition, so the tester takes 200 ps and the top's wire the rest
set scan_inputs [get_ports scan_in[*]]
set_input_delay {*}$outside -max 200 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 200 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# axi4-lite slave
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 800 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous and reach only the first stage of their
# synchronizers, so there is no edge for them to meet. They start from their
# clocks with no external delay, the functional clk period bounds the wire,
# and hold is not checked because the second stage absorbs the release.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 833.333 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
