set flow_root [file dirname [file dirname [file normalize [info script]]]]
set flow_stage handoff
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

set work_dir $stage_dir/work
file mkdir $work_dir
set final_db $build_dir/final/$design.odb
set final_spef $build_dir/final/$design.spef

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# constraints of one mode, read at both corners
# The port budgets count from the register nearest the mean clock arrival,
# which a script of the sign-off install finds when the SDC is read. The copy
# names that register's clock pin instead, so it reads nothing outside itself.
set mode [flow_env FLOW_MODE]
if {$mode ne ""} {
  set mode_sdc [flow_env FLOW_MODE_SDC constraints/${design}_$mode.sdc]
  read_libraries
  read_db $final_db
  dict for {corner libs} $corner_libs {
    read_spef -corner $corner $final_spef
  }
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]

  set copy [list "# written by flow/stages/handoff.tcl from constraints/${design}_$mode.sdc" ""]
  foreach line [read_lines $mode_sdc] {
    if {[regexp {^\s*source\s} $line]} {
      continue
    }
    if {[regexp {^(\s*)set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> indent name clock]} {
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "handoff: no reference pin for $clock in mode $mode ($words)"
      }
      set pin [get_full_name [lindex $words 3]]
      lappend copy "${indent}# register nearest the mean $clock arrival at [join [dict keys $corner_libs] { and }]"
      lappend copy "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      puts "handoff: $mode, $clock measured from $pin"
      continue
    }
    lappend copy $line
  }
  write_lines $stage_dir/${design}_$mode.sdc $copy
  puts "handoff: $mode constraints written"
  exit 0
}

# timing model and abstract, one corner a session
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
read_db $final_db
read_spef -corner $corner $final_spef

# The model is written from the functional copy without input drivers, which
# the parent gives for itself. A driver here would count its delay into
# every arc, the clock port's too.
set model_sdc $work_dir/${design}_model.sdc
set lines [read_lines $stage_dir/${design}_func.sdc]
write_lines $model_sdc [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The writer counts the derates into its checks (setup, hold, pulse width and
# period) and the setup uncertainty into the period, but neither into its
# delays and clock tree paths. Both are removed, so every arc is nominal.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

write_timing_model -corner $corner -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
puts "handoff: $corner timing model written"
if {$corner ne "slow"} {
  exit 0
}

# Every occupied layer is closed over the whole macro, but the supply layer
# holds only the supply pins, so it is left open for the parent's straps.
set lef $stage_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set supply_layer [[lindex [[lindex [[[ord::get_db_block] findBTerm VDD] getBPins] 0] getBoxes] 0] getTechLayer]
set supply_layer [$supply_layer getName]
set abstract {}
set in_obstruction 0
set skipping 0
foreach line [read_lines $lef] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer eq $supply_layer}]
  }
  if {!$skipping} {
    lappend abstract $line
  }
}
write_lines $lef $abstract
puts "handoff: abstract written, $supply_layer left open outside the supply pins"
