if {$flow_stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# setup first, then hold at both corners; the banks' own 50 ps hold on every
# input comes from their library, so the margin here is the same for all
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
