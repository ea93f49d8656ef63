# clk_core, as the eight-point ADST sees it when it is built apart
create_clock -name clk_core -period 893 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# inputs
# The lanes pick the kernel inputs with a multiplexer behind their registers,
# so the first stage gets the period less that choice and its wires.
set_input_delay 150 -clock clk_core [get_ports x*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports x*]

# outputs leave from registers into the scorer and the staging logic
set_output_delay 0 -clock clk_core [all_outputs]
set_load 4 [all_outputs]
set_max_fanout 24 [current_design]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
