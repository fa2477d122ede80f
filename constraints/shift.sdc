# bilimbi_gtc scan shift mode

# scan_clk, tester clock on every tree
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Test mode held
# test_mode is static and high in this mode, so every root mux passes scan_clk and the
# reset synchronizers are held inactive.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks are held low while the tester shifts, so they start no path here.
set_case_analysis 0 [get_ports {rx_pclk core_clk}]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$tester -max 10.0 $scan_inputs
set_input_delay {*}$tester -min 0.0 $scan_inputs
set_output_delay {*}$tester -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, driven and strobed by the tester like the scan ports
set line_inputs [get_ports {rx_data[*] e_up_valid e_up_data[*] e_up_last e_dn_ready}]
set line_outputs [get_ports {tx_data[*] tx_burst_en tx_phase e_up_ready e_dn_valid e_dn_data[*] e_dn_last}]
set_input_delay {*}$tester -max 10.0 $line_inputs
set_input_delay {*}$tester -min 0.0 $line_inputs
set_output_delay {*}$tester -max 10.0 $line_outputs
set_output_delay {*}$tester -min 0.0 $line_outputs

# Reset inputs
# The reset pins clear only the synchronizers, whose outputs test mode overrides, so
# the pins get the same wire bound and no hold check as in functional mode.
set reset_ports [get_ports {rx_rst_n core_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
# Hold check from the reset pins removed for the reason above.
set_false_path -hold -from $reset_ports
