set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage route
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
source $flow_root/$design/trunk.tcl
flow_hook route

global_route -guide_file $stage_dir/route.guide -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage

global_route -start_incremental
source $flow_root/$design/repair.tcl
detailed_placement
global_route -end_incremental -guide_file $stage_dir/route.guide

# hold at every end as estimated here, against extraction in the next stage
estimate_parasitics -global_routing
write_hold_ends $stage_dir/hold_estimate.txt

repair_antennas -iterations $antenna_iterations
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas

save_stage
estimate_parasitics -global_routing
report_stage
