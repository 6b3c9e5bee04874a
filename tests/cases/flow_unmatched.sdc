create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 400 [get_ports desc_vaild]
