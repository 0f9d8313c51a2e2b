# pdp_slice, functional mode (times in ps, capacitance in fF)

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The buffer macros have a typical view only, so they get 10% on their own arcs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# The scan enable is held low outside test, and with it the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# MAC bus, from the top pin straight below the slice pin
set_input_delay {*}$outside -max 405 [get_ports {mac_valid mac_sop* mac_eop* mac_bytes* mac_data*}]
set_input_delay {*}$outside -min 0 [get_ports {mac_valid mac_sop* mac_eop* mac_bytes* mac_data*}]

# traffic-manager bus, to the top pin straight below
set_output_delay {*}$outside -max 455 [get_ports {tm_valid tm_sop* tm_eop* tm_bytes* tm_data*}]
set_output_delay {*}$outside -min 0 [get_ports {tm_valid tm_sop* tm_eop* tm_bytes* tm_data*}]

# vector out, into the top's merge bus and lane register
set_output_delay {*}$outside -max 700 [get_ports {vec_tx_valid vec_tx_tag* vec_tx_data*}]
set_output_delay {*}$outside -min 0 [get_ports {vec_tx_valid vec_tx_tag* vec_tx_data*}]

# grant and returned fields, from top registers beside the slice
set_input_delay {*}$outside -max 600 [get_ports {vec_tx_ready vec_rx_valid vec_rx_tag* vec_rx_data*}]
set_input_delay {*}$outside -min 0 [get_ports {vec_tx_ready vec_rx_valid vec_rx_tag* vec_rx_data*}]

# match table, statistics and reset
set_input_delay {*}$outside -max 600 [get_ports {core_rst_n tbl_wr tbl_addr* tbl_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n tbl_wr tbl_addr* tbl_wdata*}]
set_output_delay {*}$outside -max 600 [get_ports {tbl_rdata* stat_drop* stat_error*}]
set_output_delay {*}$outside -min 0 [get_ports {tbl_rdata* stat_drop* stat_error*}]

# Scan chains, from and to the neighbouring slices' chains. Nothing is captured from scan_in while
# scan_en is low, but a false path here would leave the first flop of each chain unconstrained.
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
