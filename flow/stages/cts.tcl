set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage cts
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

load_stage place
source $flow_root/$design/clock.tcl
detailed_placement

# port budgets follow the tree, so the constraints are read again with it
read_constraints 1
estimate_parasitics -placement

# the tree is evened out once the banks hang on it, since its levels left
# the sinks 30 ps apart and skew with the 5% derates stood at 72 to 77 ps
flow_hook clock_repair
trim_clock_tail 30
report_clock_skew > $stage_dir/clock.rpt
report_clock_latency >> $stage_dir/clock.rpt
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
  report_checks -path_delay min -to $bank -format full_clock_expanded >> $stage_dir/clock.rpt
}
source $flow_root/$design/scan_restitch.tcl
source $flow_root/$design/repair.tcl
detailed_placement
check_placement

save_stage
estimate_parasitics -placement
report_stage
