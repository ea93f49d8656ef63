if {$flow_stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# the scan inputs are sampled in shift mode only, where they count from the
# mean clock arrival like every other input, so their hold is repaired here
if {$clock_tree_built} {
  set scan_inputs [get_ports $scan_input_ports]
  unset_path_exceptions -hold -from $scan_inputs
  set_input_delay -min 0 -clock $main_clock -reference_pin [mean_clock_pin $main_clock] $scan_inputs
}

# setup, the slvt share, then hold at both corners. the banks' own 50 ps hold
# on every input comes from their library, so one margin serves every end
repair_design
repair_timing -setup -setup_margin $setup_margin
limit_flavour $fast_flavour $slow_flavour $fast_share $flavour_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
