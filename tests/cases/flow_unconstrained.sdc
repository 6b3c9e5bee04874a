create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_input_delay -clock clk -max 400 [get_ports {desc_valid desc_data*}]
