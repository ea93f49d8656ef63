source [file join [file dirname [info script]] report_common.tcl]

set def [required_file REPORT_DEF]
set sdc [required_file REPORT_SDC]
set spef [flow_env REPORT_SPEF]
if {$spef ne ""} {
  set spef [required_file REPORT_SPEF]
}
read_slow_libraries
set block [read_layout $def]
read_timing $sdc $spef

# register and latch clock pins, and the bank clock pins
proc clock_sinks {clock} {
  set sinks [all_registers -clock $clock -clock_pins]
  set banks [get_cells -quiet -hierarchical -filter "ref_name == $::bank_master" *]
  foreach pin [get_pins -quiet -of_objects $banks -filter "direction == input"] {
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {[get_property $pin lib_pin_name] eq "clk" && $clock in $clocks} {
      lappend sinks $pin
    }
  }
  return [lsort -unique $sinks]
}

# The latest late arrival is the insertion delay. Skew runs from the
# earliest early arrival, with the SDC's 5% derates under which the targets
# are stated, and the spread of the late arrivals is shown beside it.
proc measure {clock} {
  set late {}
  set early {}
  foreach pin [clock_sinks $clock] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    set earliest [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $earliest eq "" || abs($arrival) > 1e20 || abs($earliest) > 1e20} {
      puts "note  $name has no clock arrival"
      continue
    }
    lappend late [list $name $arrival]
    lappend early [list $name $earliest]
  }
  set late [lsort -real -index 1 $late]
  set early [lsort -real -index 1 $early]
  return [list $late $early]
}

foreach clock {clk_core clk_cfg} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    report_fail $clock/defined "the SDC defines no clock $clock"
    continue
  }
  lassign [measure $clock] late early
  set sinks [llength $late]
  if {$sinks == 0} {
    report_fail $clock/sinks "no sink of $clock has a clock arrival"
    continue
  }
  set banks 0
  foreach item $late {
    if {[string match */clk [lindex $item 0]]} {
      incr banks
    }
  }
  set latest [lindex $late end]
  set latest_early [lindex $early 0]
  set insertion [lindex $latest 1]
  set spread [expr {$insertion - [lindex $late 0 1]}]
  set skew [expr {$insertion - [lindex $latest_early 1]}]
  puts "$clock: $sinks sinks ($banks bank clock pins)"
  puts [format "  latest   %7.1f ps  %s" $insertion [lindex $latest 0]]
  puts [format "  earliest %7.1f ps  %s (late derate)" [lindex $late 0 1] [lindex $late 0 0]]
  puts [format "  earliest %7.1f ps  %s (early derate)" [lindex $latest_early 1] [lindex $latest_early 0]]
  foreach item $late {
    if {[string match */clk [lindex $item 0]]} {
      puts [format "  bank     %7.1f ps  %s" [lindex $item 1] [lindex $item 0]]
    }
  }
  puts [format "  spread of late arrivals %.1f ps, skew with OCV %.1f ps" $spread $skew]
  if {$clock eq "clk_core"} {
    report_check clk_core/insertion [expr {$insertion <= 350.0}] \
      [format "%.1f ps, limit 350 ps" $insertion]
    report_check clk_core/skew [expr {$skew <= 80.0}] \
      [format "%.1f ps with OCV (%.1f ps without), limit 80 ps" $skew $spread]
  }
}

report_end "clock at [flow_env REPORT_STAGE final]"
