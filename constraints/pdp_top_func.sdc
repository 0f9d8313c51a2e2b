# pdp_top, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The scan enable is held low outside test, and with it the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# clock crossings
# The bridge passes its request, acknowledge and core-ready flag through two-flop
# synchronizers and holds the command and the read data until the other side has seen them.
# Bound every path between the clocks to one core_clk period, so that a held word settles
# before the synchronized handshake that releases it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The two clocks have no fixed phase, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

source /opt/signoff/sdc.tcl

# core_clk: MAC and traffic-manager buses, straight to the slices
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 [get_ports mac*]
set_input_delay {*}$outside -min 0 [get_ports mac*]
set_output_delay {*}$outside -max 450 [get_ports tm*]
set_output_delay {*}$outside -min 0 [get_ports tm*]

# core_clk: vector lanes
set_output_delay {*}$outside -max 550 [get_ports pipe_tx*]
set_output_delay {*}$outside -min 0 [get_ports pipe_tx*]
set_input_delay {*}$outside -max 500 [get_ports pipe_rx*]
set_input_delay {*}$outside -min 0 [get_ports pipe_rx*]

# core_clk: reset and scan chains 0 to 10
# These ports have no budget of their own, so they get half the period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$outside -max 500 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 500 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# hclk: AHB-Lite slave and its reset
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# hclk: scan chain 11
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]
