create_clock -name clk_core -period 893 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 360 [get_ports res_valid]
set_load 4 [all_outputs]
set_load 10 [get_ports {dec_valid dec_data[*]}]
