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

set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL"} {
  report_fail scan_enable/port "no port $scan_enable_port"
  report_end "scan enable tree"
}

# the shift constraints time scan_en from its port, so a path must exist
set worst {}
foreach kind {setup hold} delay {max min} {
  set path [lindex [find_timing_paths -from [get_ports $scan_enable_port] -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    report_fail scan_enable/timed "no timed $kind path from $scan_enable_port in $sdc"
    report_end "scan enable tree"
  }
  if {$kind eq "setup"} {
    set port_arrival [get_property [lindex [get_property $path points] 0] arrival]
  }
  lappend worst $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# the tree, level by level through single-input cells
set masters [dict create]
set depth 0
set loads {}
set nets [list [$port getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set inputs 0
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output $pin
        }
      }
      if {$inputs == 1 && $output ne "NULL" && ![$master isBlock] && [$output getNet] ne "NULL"} {
        dict incr masters [$master getName]
        lappend next [$output getNet]
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set nets $next
}

set cells 0
foreach master [lsort [dict keys $masters]] {
  puts [format "%-28s %6d" $master [dict get $masters $master]]
  incr cells [dict get $masters $master]
}
puts "$cells cells in $depth levels, [llength $loads] loads"
if {[llength $loads] == 0} {
  report_fail scan_enable/loads "the port reaches no load"
  report_end "scan enable tree"
}

# latest arrival at the loads, slow corner
set latest 0.0
set latest_pin ""
foreach name $loads {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    report_fail scan_enable/pin "no timing pin $name"
    continue
  }
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      report_fail scan_enable/arrival "$name has no arrival"
      break
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
  }
}
puts [format "latest arrival %.1f ps after the port at %s" [expr {$latest - $port_arrival}] $latest_pin]

# worst ends at the slow corner; sign-off times both corners
foreach {kind slack end} $worst {
  report_check scan_enable/$kind [expr {$slack >= 0}] [format "worst %s slack %.1f ps at %s" $kind $slack $end]
}
report_end "scan enable tree"
