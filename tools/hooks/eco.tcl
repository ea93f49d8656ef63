# laypnr's repair_routed_timing repairs on extracted parasitics in rounds,
# routes and extracts each again, and undoes a round that loses
set route_args [list -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]

# its hold repair pads only the ends under the margin. by default it also
# padded ends that meet the margin narrowly, which took 625 hold cells for
# the 71 ends under it
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -route_args $route_args \
  -hold_args -hold_missed_only
