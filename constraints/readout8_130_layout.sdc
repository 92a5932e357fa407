# Readout block with eight tone lanes at 130 MHz, constraints of the layout flow

# The layout is built for the 130 MHz grade, the only one of this level, in readout8's outline and pins.
source constraints/readout130_func.sdc

# The functional mode holds scan_en and scan_mode low. The layout leaves both free, so that the repairs also see the shift paths and the reset bypass of scan mode, which sign-off times in its shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# scan enable, on the south ports' budget, so that its tree is timed for setup
set_input_delay {*}$core -max 4.35 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
# The tester switches scan_en with the clocks stopped, so it has no hold relation to a clock.
set_false_path -hold -from [get_ports scan_en]

# drain_ready reaches the drain's clock gates, whose clock comes ahead of the registers'. The layout times it 0.4 ns
# later than its budget, as readout8's layout does, because the global routes read the gates' enable nets short: in
# the first layout of readout8 the extracted wires took 0.35 ns from those paths.
set_input_delay {*}$core -max 4.75 [get_ports drain_ready]
