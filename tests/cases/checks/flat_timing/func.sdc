# Flat timing test constraints

create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports chain_start]
set_output_delay -clock clk 0 [get_ports chain_end]
