source [file join [file dirname [info script]] report_common.tcl]

set def [required_file REPORT_DEF]
set sdc [required_file REPORT_SDC]
set spef [required_file REPORT_SPEF]
set corner [flow_env REPORT_CORNER slow]
set output [flow_env REPORT_OUT]
if {![dict exists $corner_libs $corner] || $output eq ""} {
  puts "FAIL  input  REPORT_CORNER '$corner' is not one of [dict keys $corner_libs], or REPORT_OUT is unset"
  exit 1
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
set block [read_layout $def]
read_timing $sdc $spef

# times of one path from report_checks: the port's own arrival, data
# arrival and required time, and whether a bank lies on it
proc path_times {args} {
  with_output_to_variable text [list report_checks {*}$args -digits 3 -fields input_pin]
  set port ""
  set arrival ""
  set required ""
  foreach line [split $text \n] {
    if {$port eq "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+\S+\s+\(in\)} $line -> delay time]} {
      set port $time
    }
    if {$arrival eq ""} {
      regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival
    }
    if {$required eq ""} {
      regexp {^\s*(-?[\d.]+)\s+data required time} $line -> required
    }
  }
  if {$arrival eq ""} {
    puts "FAIL  input  no path for report_checks $args"
    exit 1
  }
  return [list $port $arrival $required [string match "*($::bank_master)*" $text]]
}

# every arc with the constraints as they are, then without the derates and
# the clock uncertainty, which the timing model leaves to the parent
proc measure {} {
  set lines {}
  foreach port {dec_valid res_ready} {
    lassign [path_times -to [get_ports $port] -path_delay max] start late required late_bank
    lassign [path_times -to [get_ports $port] -path_delay min] start early required early_bank
    lappend lines [list clock_to_output $port clk_core $late $early [expr {$late_bank || $early_bank}]]
  }

  # setup at an input, against the clock edge at the clock port: the path
  # from the port less the time that the capture side gives it
  foreach {port clock} {res_data clk_core cfg_req clk_cfg} {
    set period [get_property [get_clocks $clock] period]
    lassign [path_times -from [get_ports $port*] -path_delay max] start arrival required on_bank
    if {$start eq "" || $required eq ""} {
      puts "FAIL  input  no input or required time on the path from $port"
      exit 1
    }
    set setup [format %.3f [expr {($arrival - $start) - ($required - $period)}]]
    lappend lines [list setup $port $clock $setup - $on_bank]
  }
  return $lines
}

set derated [measure]
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set nominal [measure]

set lines {}
foreach plain $nominal with $derated {
  lassign $plain kind port clock late early on_bank
  lassign $with - - - derated_late derated_early
  lappend lines [join [list $kind $port $clock $late $early $derated_late $derated_early $on_bank]]
}
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "arcs at $corner written to $output"
