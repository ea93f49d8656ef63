set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage floorplan
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints 0

source $flow_root/$design/floorplan.tcl
source $flow_root/$design/scan_swap.tcl
source $flow_root/$design/pdn.tcl
flow_hook floorplan

save_stage
report_stage
