proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_hook {name} {
  set hooks [flow_env FLOW_HOOKS]
  if {$hooks ne "" && [file exists $hooks/$name.tcl]} {
    puts "flow: hook $name"
    uplevel #0 [list source $hooks/$name.tcl]
  }
}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {built} {
  set ::clock_tree_built $built
  read_sdc $::sdc_file

  # the functional constraints hold the scan enable at 0. it is freed here,
  # so the shift paths into every scan input are timed and get hold repair
  if {[llength [get_ports -quiet $::scan_enable_port]] > 0} {
    unset_case_analysis [get_ports $::scan_enable_port]
  }

  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  flow_hook estimates

  # the hold cells are barred here and freed only for hold repair, because as
  # the kit's smallest buffers every other repair took them too (2,764 of them
  # on the scan enable tree)
  set_dont_use [concat $::dont_use_cells $::hold_cells]
}

# The scan inputs are sampled in shift mode only, where they count from the
# mean clock arrival like every other input, so their hold is repaired too.
# So is the hold of scan_en, which the tester changes between shift and
# capture. Its first buffer reaches a few scan enables directly, and those
# missed hold by up to 10 ps in shift at the fast corner.
proc time_scan_inputs {} {
  if {!$::clock_tree_built} {
    return
  }
  set scan_inputs [get_ports $::scan_input_ports]
  set reference [mean_clock_pin $::main_clock]
  unset_path_exceptions -hold -from $scan_inputs
  set_input_delay -min 0 -clock $::main_clock -reference_pin $reference $scan_inputs
  set_input_delay -min 0 -clock $::main_clock -reference_pin $reference [get_ports $::scan_enable_port]
}

# hold slack of every register data and scan input and every bank input,
# one line each
proc write_hold_ends {file} {
  set pins [get_pins -quiet -hierarchical -filter "lib_pin_name == D || lib_pin_name == SI" *]
  foreach bank [get_cells -filter "ref_name == $::bank_master" *] {
    set pins [concat $pins [get_pins -of_objects $bank -filter "direction == input && lib_pin_name != clk"]]
  }
  set out [open $file w]
  foreach pin $pins {
    puts $out "[get_full_name $pin] [get_property $pin slack_min]"
  }
  close $out
}

proc load_stage {previous} {
  read_libraries
  read_db $::build_dir/$previous/$::design.odb
  read_constraints [expr {$previous ni {floorplan place}}]
}

proc save_stage {} {
  file mkdir $::stage_dir
  write_db $::stage_dir/$::design.odb
  write_def $::stage_dir/$::design.def
  write_verilog $::stage_dir/$::design.v
}

proc report_stage {} {
  set report $::stage_dir/timing.rpt
  set slow [lindex [dict keys $::corner_libs] 0]
  set fast [lindex [dict keys $::corner_libs] end]
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
  }
  set lines [list \
    "stage $::flow_stage" \
    "cells $cells" \
    "sequential $flops" \
    "utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]" \
    "setup_wns_slow [format %.1f [sta::worst_slack -max -corner $slow]]" \
    "setup_tns_slow [format %.1f [sta::total_negative_slack -max -corner $slow]]" \
    "hold_wns_fast [format %.1f [sta::worst_slack -min -corner $fast]]" \
    "hold_wns_slow [format %.1f [sta::worst_slack -min -corner $slow]]"]
  if {$::clock_tree_built} {
    set arrivals [lsort -real [lmap entry [clock_arrivals $::main_clock] {lindex $entry 1}]]
    lappend lines "clock_insertion_slow [format %.1f [lindex $arrivals end]] (target $::clock_insertion_target)" \
      "clock_skew_slow [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] (target $::clock_skew_target)"
  }
  set summary [open $::stage_dir/summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
  report_design_area
  report_checks -path_delay max -corner $slow -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -corner $fast -group_path_count 5 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::stage_dir/electrical.rpt
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc instances_of {predicate} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[{*}$predicate $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_bank {inst} {
  expr {[[$inst getMaster] getName] eq $::bank_master}
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDefUnits])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDefUnits])}
}

proc is_port {object} {
  string match *dbBTerm $object
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the port or register behind a net, through buffers, inverters and clock gates
# the placer has left chains of 33 buffers on scan_en, so the walk goes deep
proc trace_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set clock [$inst findITerm CLK]
    set inputs [signal_inputs $inst]
    if {$clock ne "NULL" && [$master isSequential] && [$master getName] ne $::bank_master
        && [$inst findITerm GCLK] ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1 && ![$master isSequential]} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return $driver
    }
  }
  return NULL
}

proc clock_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set source [trace_source [$clock getNet]]
  if {$source eq "NULL" || ![is_port $source]} {
    return ""
  }
  return [$source getName]
}

# the clock network keeps its flavour. its cells time no data, so they read
# no slack and went back first, and 266 slower tree buffers widened the skew
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# cells of the fast flavour with the most slack go back to the slower one
# until the fast flavour's share of the cells is within its limit
proc limit_flavour {fast slow share margin} {
  set cells 0
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
      continue
    }
    incr cells
    set name [$master getName]
    if {![string match *_$fast $name] || [drives_clock $inst]} {
      continue
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $fast]]$slow]
    if {$twin eq "NULL"} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend candidates [list $inst $twin $slack]
  }
  set excess [expr {[llength $candidates] - int($share * $cells)}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate inst twin slack
    if {$swapped >= $excess || $slack < $margin} {
      break
    }
    $inst swapMaster $twin
    incr swapped
  }
  set count [expr {[llength $candidates] - $swapped}]
  puts [format "flavour: %d of %d cells in %s (%.1f%%), %d moved to %s" \
    $count $cells $fast [expr {100.0 * $count / max($cells, 1)}] $swapped $slow]
}

# register clock pins of a clock with their slow arrival
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $pin $arrival]
    }
  }
  return $arrivals
}

# the register clock pin nearest the mean arrival of its clock
proc mean_clock_pin {clock} {
  set arrivals [clock_arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
  }]] 0 0]
  return $nearest
}

# inputs that the port buffering left out or the repairs stripped, such as
# the resets, get a buffer of their own, and a lone port buffer is kept as it
# is, because the repairs after placement may otherwise remove it
proc buffer_bare_inputs {cell} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set net [get_nets -quiet -of_objects $port]
    if {$name in $clock_ports || $net eq ""} {
      continue
    }
    set bare 0
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach pin $loads {
      if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
        set bare 1
      }
    }
    if {!$bare && [llength $loads] == 1} {
      set_dont_touch [get_cells -of_objects $loads]
    }
    if {$bare} {
      set label input_[string map {[ _ ] _} $name]
      set_dont_touch [insert_buffer -net $net -buffer_cell $cell -buffer_name $label -net_name $label]
      puts "flow: input buffer on $name"
    }
  }
}
