create_clock -name clk_core -period 893 [get_ports clk_core]
set_load 100 [get_ports dec_valid]
