# gatesyn tools/synth_trial.tcl OUT_DIR SDC THREADS LIBERTY_FILES RTL_FILES CHANGES
# CHANGES lists free, polarity, gating, equal, fanout and unreset; an empty list builds the release netlist
lassign $argv out_dir sdc_file threads liberty_files rtl_files changes
foreach change $changes {
  if {$change ni {free polarity gating equal fanout unreset}} {
    error "unknown change '$change'"
  }
}
file mkdir $out_dir
set_thread_count $threads

read_liberty $liberty_files
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*]

# register rules of synth.tcl, less the changes named
# Under free, equal keeps the registers that equal others, which are the
# fanout copies of the RTL.
# Under unreset a copy of a register without a reset may power up apart from
# its source, which the copy rule otherwise refuses (SEQ-021).
set policy_options {}
if {"unreset" in $changes} {
  lappend policy_options -unreset
}
if {"free" in $changes} {
  set_register_policy {*}$policy_options free
  if {"equal" in $changes} {
    set_keep_registers
  }
} else {
  set_register_policy {*}$policy_options keep
  set_keep_registers
}
if {"polarity" ni $changes} {
  set_design_rules -same_polarity
}
set_reset_inputs [list rst_core_n rst_cfg_n]

# Copies are counted behind buffers and inverters, as the specification
# counts register loads, so the limit is its own 24.
if {"fanout" in $changes} {
  set_register_copies -max_fanout 24
}

# Inferred gates are left out behind the instantiated ones, so the trial
# counts only registers that have no gate in the release.
if {"gating" in $changes} {
  set_clock_gating -cells ICGx1_ASAP7_75t_L -not_behind_gates
}

read_rtl -top txs {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/txs.v
write_register_record $out_dir/registers.tsv
write_register_record -stored $out_dir/stored.tsv
