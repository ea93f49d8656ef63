# gatesyn tools/synth.tcl OUT_DIR SDC THREADS LIBERTY_FILES RTL_FILES [BOXED_MODULES]
lassign $argv out_dir sdc_file threads liberty_files rtl_files boxed_modules
file mkdir $out_dir
set_thread_count $threads

# slow corner cells first, they set the units, bank view last
read_liberty $liberty_files

# cells the layout does not take
# DFFHQx4 and DFFLQx4 have no scan twin. Latches and scan flops come only
# from the layout (lockup latches, scan swap), and the small fractional cells
# stay out as in the kit's own flow, to ease routing.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*]

# registers as written
# Fanout copies and pipeline registers of the RTL must reach the layout by
# name, so equal and constant registers are not joined or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [list rst_core_n rst_cfg_n]

# modules left as black boxes
# The split proof builds every set of parameters of these apart, so each
# set gets a box of its own. The layout's build names none.
set boxes {}
foreach module $boxed_modules {
  lappend boxes -blackbox $module
}
if {[llength $boxes] > 0} {
  lappend boxes -boxes_by_parameters
}
read_rtl -top txs {*}$boxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
report_checks -path_count 5 >> $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

write_netlist $out_dir/txs.v
write_register_record $out_dir/registers.tsv
