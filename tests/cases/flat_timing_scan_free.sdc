# bad input for the scan-in false path: the scan enable is left free, so SE is not held at 0
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports {in si se}]
set_output_delay -clock clk 100 [get_ports out]
set_load 5 [get_ports out]
