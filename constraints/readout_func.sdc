# Readout block, functional mode of the 115 MHz grade

# core clock, 115 MHz
create_clock -name clk -period 8.70 [get_ports clk]

# register ring clock, 50 MHz
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]

# margins and on-chip variation
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# Scan shift is held off, as in the chip's own operation.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is held off too, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# Each neighbour drives a 4x buffer into its route to the block, and each output drives such a route into a
# receiver. A route adds 0.173 fF/um and a receiver 5 fF. Routes are 100 um to the clock pins, 500 um to the ADC
# interface, the reset and the feedback controller, and 1,000 um to the host link, the ring nodes and the test port.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.017 [get_ports {clk ring_clk}]
set_load 0.087 [get_ports {rst_n adc_i[*] adc_q[*] adc_valid adc_window}]
set_load 0.092 [get_ports {res_valid res_tone[*] res_state res_integral[*]}]
set_load 0.173 [get_ports {drain_ready ring_rst_n ring_in_valid ring_in_data[*] scan_in[*] scan_en scan_mode}]
set_load 0.178 [get_ports {drain_valid drain_data[*] ring_out_valid ring_out_data[*] scan_out[*]}]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# west, ADC bus and window strobe
set adc [get_ports {adc_i[*] adc_q[*] adc_valid adc_window}]
set_input_delay {*}$core -max 3.5 $adc
set_input_delay {*}$core -min 0.0 $adc

# east, result bus to the feedback controller
set result [get_ports {res_valid res_tone[*] res_state res_integral[*]}]
set_output_delay {*}$core -max 3.9 $result
set_output_delay {*}$core -min 0.0 $result

# east, trace drain to the host link
set_input_delay {*}$core -max 4.35 [get_ports drain_ready]
set_input_delay {*}$core -min 0.0 [get_ports drain_ready]
set drain [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$core -max 4.35 $drain
set_output_delay {*}$core -min 0.0 $drain

# north, register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# south, scan chains 0 to 6 on clk and chain 7 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4.35 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.35 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# resets
# The core reset is asserted asynchronously and released through its synchronizer. One core period bounds its assertion.
set_max_delay -ignore_clock_latency 8.70 -from [get_ports rst_n]
# The same reset has no hold relation to the pin at its synchronizer.
set_false_path -hold -from [get_ports rst_n]
# The ring reset is asserted asynchronously and released through its synchronizer. One core period bounds its assertion.
set_max_delay -ignore_clock_latency 8.70 -from [get_ports ring_rst_n]
# The same reset has no hold relation to the pin at its synchronizer.
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# Ring to core crosses only into synchronizers and words that they qualify. One core period keeps the bits of a Gray pointer within one code.
set_max_delay -ignore_clock_latency 8.70 -from [get_clocks ring_clk] -to [get_clocks clk]
# Same crossing. The two clocks have no phase relation, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring, the same scheme and bound.
set_max_delay -ignore_clock_latency 8.70 -from [get_clocks clk] -to [get_clocks ring_clk]
# Same crossing. The two clocks have no phase relation, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
