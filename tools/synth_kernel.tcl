# gatesyn tools/synth_kernel.tcl OUT_DIR SDC THREADS LIBERTY_FILES RTL_FILES MODULE PARAMETERS
lassign $argv out_dir sdc_file threads liberty_files rtl_files module parameters
file mkdir $out_dir
set_thread_count $threads

read_liberty $liberty_files
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set settings {}
foreach setting $parameters {
  lappend settings -parameter $setting
}
read_rtl -top $module {*}$settings {*}$rtl_files
read_sdc $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt

write_netlist $out_dir/kernel.v
write_register_record $out_dir/registers.tsv
