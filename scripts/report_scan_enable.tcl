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

# scan_en is a constant in both modes. It is freed here and timed from the
# port at the clock edge, so the arrival at each SE pin is the tree's delay.
unset_case_analysis [get_ports $scan_enable_port]
set_input_delay 0 -clock $main_clock [get_ports $scan_enable_port]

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
puts [format "latest arrival %.1f ps at %s" $latest $latest_pin]
report_end "scan enable tree"
