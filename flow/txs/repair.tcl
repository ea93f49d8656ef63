if {$flow_stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

time_scan_inputs

# setup, the slvt share, then hold at both corners. the banks' own 50 ps hold
# on every input comes from their library, so one margin serves every end
repair_design
repair_timing -setup -setup_margin $setup_margin
limit_flavour $fast_flavour $slow_flavour $fast_share $flavour_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
