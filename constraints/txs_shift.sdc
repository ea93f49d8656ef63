# clk_core, from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg, from the tester in phase with clk_core
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift and capture
# scan_en is left free: the tester changes it between shift and capture on
# this clock, so its tree to every scan enable and clock gate test pin is
# timed from the port like the other test inputs
# the tester holds test_mode high, so the reset pins bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets inactive while the chains shift, so no reset
# edge meets a clock edge in this mode
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_cfg_n]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {dec_valid dec_data[*]}]
set_max_fanout 24 [current_design]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the banks have a typical view only, so their derate is doubled
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# residual, decision and test ports on clk_core
set core_in [get_ports {res_valid res_first res_size[*] res_data[*] dec_ready scan_en test_mode scan_in[*]}]
set core_out [get_ports {res_ready dec_valid dec_data[*] scan_out[*]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# register port and its reset on clk_cfg
set register_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 4000 $register_in
set_input_delay {*}$cfg_edge -min 0 $register_in
set_output_delay {*}$cfg_edge -max 4000 $register_out
set_output_delay {*}$cfg_edge -min 0 $register_out

# register port crossings
# A capture cycle loads these paths too, but in operation each of them ends at
# a synchronizer or at flops that its synchronized handshake qualifies, so the
# test patterns must take what they capture as unknown. They keep the bound of
# the functional mode and lose hold, which the clocks' own trees would
# otherwise turn into buffers. Scan paths between the clocks pass a lockup
# latch and are not named here.
# request synchronizer: functional bound
set_max_delay 893 -ignore_clock_latency -from [get_cells {u_cfg_port.req_q*}] -to [get_clocks clk_core]
# request synchronizer: unknown in capture
set_false_path -hold -from [get_cells {u_cfg_port.req_q*}] -to [get_clocks clk_core]
# request fields: functional bound
set_max_delay 893 -ignore_clock_latency -from [get_cells {u_cfg_port.field_*}] -to [get_clocks clk_core]
# request fields: unknown in capture
set_false_path -hold -from [get_cells {u_cfg_port.field_*}] -to [get_clocks clk_core]
# acknowledge synchronizer: functional bound
set_max_delay 893 -ignore_clock_latency -from [get_cells {u_cfg_port.core_ack*}] -to [get_clocks clk_cfg]
# acknowledge synchronizer: unknown in capture
set_false_path -hold -from [get_cells {u_cfg_port.core_ack*}] -to [get_clocks clk_cfg]
# read data: functional bound
set_max_delay 893 -ignore_clock_latency -from [get_cells {u_cfg_port.core_rdata*}] -to [get_clocks clk_cfg]
# read data: unknown in capture
set_false_path -hold -from [get_cells {u_cfg_port.core_rdata*}] -to [get_clocks clk_cfg]
