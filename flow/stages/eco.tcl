set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage eco
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

load_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
time_scan_inputs

# hold as extracted, against the global-route estimate that repaired it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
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
# routed and extracted again, by the router's own repair in the eco hook.
# that repair takes setup and hold in one call, so the hold cells are freed
# for the whole call. its setup part resizes a few cells and has taken none
unset_dont_use $hold_cells
flow_hook eco
set_dont_use $hold_cells
check_antennas

# the repair leaves its own working parasitics, so the report extracts anew
save_stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_stage
