# every endpoint of the gate's case is timed
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name clk2 -period 8.0 [get_ports clk2]
set_input_delay 1.0 -clock clk [get_ports {d rst_n}]
set_output_delay 1.0 -clock clk [get_ports q]
