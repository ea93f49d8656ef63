set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage finish
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

load_stage eco
filler_placement $fill_cells
global_connect
check_placement
flow_hook finish

# the database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage
set stream [open $stage_dir/stream.txt w]
puts $stream [join [concat [list $layer_map $tech_lef] $cell_lefs $macro_lefs $cell_gds] \n]
close $stream

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_stage
