set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage picture
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def_file [flow_env FLOW_PICTURE_DEF $build_dir/place/$design.def]
set image [flow_env FLOW_PICTURE $build_dir/pictures/[file rootname [file tail [file dirname $def_file]]].png]
read_def $def_file
file mkdir [file dirname $image]

# the supply grid covers the whole core, so it stays out of the picture
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $image
puts "picture: $image"
