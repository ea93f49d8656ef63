set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage eco
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

load_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
time_scan_inputs

# hold as extracted, against the global-route estimate that repaired it
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing {*}$extract_args
write_hold_ends $stage_dir/hold_extracted.txt
exec python3 $flow_root/../scripts/hold_correlation.py $build_dir/route/hold_estimate.txt \
  $stage_dir/hold_extracted.txt > $stage_dir/hold_correlation.txt
puts [read [open $stage_dir/hold_correlation.txt]]

# the clock tree stays as built, since moving the clocks of late registers
# widened the skew by 7 ps
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![is_port $driver]} {
      set_dont_touch [get_cells [[$driver getInst] getName]]
    }
    incr clock_nets
  }
}
puts "eco: $clock_nets clock nets and their drivers kept"

# setup and hold at both corners on the extracted layout, with the changes
# routed and extracted again in each round
set route_args [list -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args $extract_args -route_args $route_args
check_antennas

# the repair leaves its own working parasitics, so the report extracts anew
save_stage
extract_parasitics -for_timing {*}$extract_args
report_stage
