create_clock -name clk_core -period 893 [get_ports clk_core]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_input_delay 100 -clock clk_core [get_ports in_a]
set_output_delay 100 -clock clk_core [get_ports out_y]
