# Flow gate case constraints

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 200 [get_ports din]
set_output_delay -clock clk 200 [get_ports {dout dout_valid}]
