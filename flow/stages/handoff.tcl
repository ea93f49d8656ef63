set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage handoff
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

# one corner a session
# With several corners loaded, a timing view can take the slow corner's
# clock-to-output at the fast one, which hides hold misses at the top.
set corner [flow_env FLOW_CORNER slow]
if {![dict exists $corner_libs $corner]} {
  error "handoff: no corner '$corner' in [dict keys $corner_libs]"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $build_dir/final/$design.odb

# the views are written without the SDC's input drivers, which the
# integrating level gives for itself
set model_sdc $stage_dir/${design}_model.sdc
set source_sdc [open $sdc_file]
set lines [split [read $source_sdc] \n]
close $source_sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/final/$design.spef

write_timing_model -corner $corner -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
puts "handoff: $corner view written"
