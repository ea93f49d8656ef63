# clk_core
create_clock -name clk_core -period 893 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en is tied low in operation, so chains hold and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# test_mode is tied low in operation, so the resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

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

# residual input, west edge
set residual_in [get_ports {res_valid res_first res_size[*] res_data[*]}]
set_input_delay {*}$core_edge -max 360 $residual_in
set_input_delay {*}$core_edge -min 0 $residual_in
set_output_delay {*}$core_edge -max 360 [get_ports res_ready]
set_output_delay {*}$core_edge -min 0 [get_ports res_ready]

# decision output, east edge
set decision_out [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core_edge -max 450 [get_ports dec_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dec_ready]
set_output_delay {*}$core_edge -max 450 $decision_out
set_output_delay {*}$core_edge -min 0 $decision_out

# register port, south edge
set register_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 1800 $register_in
set_input_delay {*}$cfg_edge -min 0 $register_in
set_output_delay {*}$cfg_edge -max 1800 $register_out
set_output_delay {*}$cfg_edge -min 0 $register_out

# scan ports
# The chains are stitched in this mode too, but scan_en is 0, so a scan input
# reaches only the scan input of a chain's first flop, which takes its D.
# Chain 12 starts on clk_cfg flops, so the inputs are bounded like the other
# asynchronous inputs rather than timed against one clock.
set_max_delay 893 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan inputs: not sampled in this mode, so hold has no meaning
set_false_path -hold -from [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 446 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# resets
# a core reset must reach its synchronizers within one cycle, so that
# res_ready and dec_valid fall by the second edge
set_max_delay 893 -ignore_clock_latency -from [get_ports rst_core_n]
# asserted asynchronously, so removal at the synchronizers has no meaning
set_false_path -hold -from [get_ports rst_core_n]
# a register port reset must reach its synchronizers within one clk_cfg cycle
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# asserted asynchronously, so removal at the synchronizers has no meaning
set_false_path -hold -from [get_ports rst_cfg_n]

# register port crossings
# request synchronizer: bounded to one core cycle, so that the request
# reaches its first stage early in the synchronizer's resolution time
set_max_delay 893 -ignore_clock_latency -from [get_cells {u_cfg_port.req_q*}] -to [get_clocks clk_core]
# request synchronizer: the clocks have no phase relation, so hold has no meaning
set_false_path -hold -from [get_cells {u_cfg_port.req_q*}] -to [get_clocks clk_core]
# request synchronizer clear: the register port's synchronized reset clears
# the first stage at once and releases it while the request is low, so it is
# bounded like the request
set_max_delay 893 -ignore_clock_latency -from [get_cells {u_reset_ctrl.u_cfg_sync.stage2* u_reset_ctrl.u_core_cfg_sync.stage2*}] -to [get_clocks clk_core]
# request synchronizer clear: released while the request is low, so removal has no meaning
set_false_path -hold -from [get_cells {u_reset_ctrl.u_cfg_sync.stage2* u_reset_ctrl.u_core_cfg_sync.stage2*}] -to [get_clocks clk_core]
# request fields, qualified by the synchronized request: they load with the
# request, and the capture gate opens two core edges after the request
# reaches its first stage, so one core cycle lets them settle
set_max_delay 893 -ignore_clock_latency -from [get_cells {u_cfg_port.field_*}] -to [get_clocks clk_core]
# request fields: held while the request is up, so hold has no meaning
set_false_path -hold -from [get_cells {u_cfg_port.field_*}] -to [get_clocks clk_core]
# acknowledge synchronizer: bounded like the request
set_max_delay 893 -ignore_clock_latency -from [get_cells {u_cfg_port.core_ack*}] -to [get_clocks clk_cfg]
# acknowledge synchronizer: the clocks have no phase relation, so hold has no meaning
set_false_path -hold -from [get_cells {u_cfg_port.core_ack*}] -to [get_clocks clk_cfg]
# read data, qualified by the synchronized acknowledge: it loads with the
# acknowledge and is taken two clk_cfg edges later at the earliest
set_max_delay 893 -ignore_clock_latency -from [get_cells {u_cfg_port.core_rdata*}] -to [get_clocks clk_cfg]
# read data: held until the acknowledge falls, so hold has no meaning
set_false_path -hold -from [get_cells {u_cfg_port.core_rdata*}] -to [get_clocks clk_cfg]

# scan lockup latch
# The latch passes chain 12 from its clk_cfg flops to its clk_core flops and
# reaches only a scan input, which scan_en at 0 ignores in this mode. It is
# bounded like the register port crossings.
set_max_delay 893 -ignore_clock_latency -from [get_cells {scan_lockup_*}]
# lockup latch: not sampled in this mode, so hold has no meaning
set_false_path -hold -from [get_cells {scan_lockup_*}]
