# cso revision B, functional mode (ps, fF)

# tx_clk
create_clock -name tx_clk -period 941 [get_ports tx_clk]
set_clock_uncertainty -setup 28.3 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# rx_clk
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# The two clocks share no path, since the passthrough never meets the Tx logic,
# so they need neither clock groups nor bounded crossings.

# Test controls held off
# Functional mode: scan shift is off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: both reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tx_outside [at_mean_arrival tx_clk]
set rx_outside [at_mean_arrival rx_clk]

# Tx in, from the DMA engine
set tx_in [get_ports {tx_in_valid tx_in_data[*] tx_in_sop[*] tx_in_eop[*] tx_in_empty[*] tx_in_desc[*]}]
set_input_delay {*}$tx_outside -max 375 $tx_in
set_input_delay {*}$tx_outside -min 0 $tx_in
set_output_delay {*}$tx_outside -max 375 [get_ports tx_in_ready]
set_output_delay {*}$tx_outside -min 0 [get_ports tx_in_ready]

# Tx out, to the MAC, with revision B's tighter budgets
set tx_out [get_ports {tx_out_valid tx_out_data[*] tx_out_sop[*] tx_out_eop[*] tx_out_empty[*]
                       tx_out_abort tx_out_bad_count[*] tx_out_drop_count[*]}]
set_output_delay {*}$tx_outside -max 490 $tx_out
set_output_delay {*}$tx_outside -min 0 $tx_out
set_input_delay {*}$tx_outside -max 470 [get_ports tx_out_ready]
set_input_delay {*}$tx_outside -min 0 [get_ports tx_out_ready]

# Passthrough, MAC to Rx parser
set rx_in [get_ports {rx_in_data[*] rx_in_sideband[*]}]
set_input_delay {*}$rx_outside -max 450 $rx_in
set_input_delay {*}$rx_outside -min 0 $rx_in
# The exits sit on the eastern third of the north edge in revision B.
set rx_out [get_ports {rx_out_data[*] rx_out_sideband[*]}]
set_output_delay {*}$rx_outside -max 500 $rx_out
set_output_delay {*}$rx_outside -min 0 $rx_out

# Scan chains, 0 to 13 on tx_clk and 14 and 15 on rx_clk
set tx_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                           scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set rx_scan_in [get_ports {scan_in[14] scan_in[15]}]
set tx_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set rx_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$tx_outside -max 375 $tx_scan_in
set_input_delay {*}$tx_outside -min 0 $tx_scan_in
set_input_delay {*}$rx_outside -max 375 $rx_scan_in
set_input_delay {*}$rx_outside -min 0 $rx_scan_in
set_output_delay {*}$tx_outside -max 375 $tx_scan_out
set_output_delay {*}$tx_outside -min 0 $tx_scan_out
set_output_delay {*}$rx_outside -max 375 $rx_scan_out
set_output_delay {*}$rx_outside -min 0 $rx_scan_out

# Test controls reach both domains
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$tx_outside -max 375 $test_controls
set_input_delay {*}$tx_outside -min 0 $test_controls
set_input_delay {*}$rx_outside -max 375 -add_delay $test_controls
set_input_delay {*}$rx_outside -min 0 -add_delay $test_controls

# Resets
# tx_rst_n and rx_rst_n are asynchronous. Their delays are 0, so that the bounds
# below count from the pins.
set_input_delay {*}$tx_outside 0 [get_ports tx_rst_n]
set_input_delay {*}$rx_outside 0 [get_ports rx_rst_n]

# tx_rst_n clears the Tx synchronizer at once, and through the synchronizer's clear it
# drops tx_in_ready and tx_out_valid, raises tx_out_abort and reaches every synchronous
# reset input. We bound all of that to one tx_clk period, so the ports fall in the cycle
# the reset is asserted and every register sees it at the next edge.
set_max_delay 941 -ignore_clock_latency -from [get_ports tx_rst_n]
# The release is timed by the synchronizer's own clock, not from the pin, so the pin needs no hold check.
set_false_path -hold -from [get_ports tx_rst_n]

# rx_rst_n clears the Rx synchronizer, and through its clear it forces rx_out_sideband
# to zero. We bound that to one rx_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
# The release is timed by the synchronizer's own clock, not from the pin, so the pin needs no hold check.
set_false_path -hold -from [get_ports rx_rst_n]
