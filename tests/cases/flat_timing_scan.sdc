# functional mode of the small scan hierarchy: scan enable held at 0
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports se]
set_input_delay -clock clk 100 [get_ports {in si}]
set_output_delay -clock clk 100 [get_ports out]
set_load 5 [get_ports out]
