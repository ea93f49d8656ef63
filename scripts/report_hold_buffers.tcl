source [file join [file dirname [info script]] report_common.tcl]

set def [required_file REPORT_DEF]
set block [read_layout $def]

# The hold repairs name their cells hold<N>. A chain of them is followed to
# the ends that it delays, and counted once under the class of those ends.
proc is_hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin in {wd_in w_mask_in} || [regexp {^(wd_in|w_mask_in)\[} $pin] ? "bank data" : "bank address and control"}]
  }
  if {[$master isSequential]} {
    return [expr {$pin eq "SI" ? "scan input" : "register data"}]
  }
  return "logic"
}

set classes [dict create]
set hold_cells 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master] || [is_tap $master]} {
    continue
  }
  incr cells
  if {![is_hold_cell $inst]} {
    continue
  }
  incr hold_cells
  set pending [list [output_net $inst]]
  set ends {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend ends "output port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_cell [$iterm getInst]]} {
        lappend pending [output_net [$iterm getInst]]
      } else {
        lappend ends [end_class $iterm]
      }
    }
  }
  set ends [lsort -unique $ends]
  dict incr classes [expr {[llength $ends] == 0 ? "no load" : [llength $ends] > 1 ? "mixed" : [lindex $ends 0]}]
}

if {$cells == 0} {
  report_fail hold/cells "no standard cell found"
  report_end "hold buffers"
}
puts [format "%-26s %7s %7s" class cells share]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "%-26s %7d %6.1f%%" $name $count [expr {100.0 * $count / max($hold_cells, 1)}]]
}
puts [format "%-26s %7d %6.1f%% of %d placed cells" "hold cells" $hold_cells [expr {100.0 * $hold_cells / $cells}] $cells]
report_check hold/unloaded [expr {![dict exists $classes "no load"]}] "hold cells without a load: [expr {[dict exists $classes {no load}] ? [dict get $classes {no load}] : 0}]"
report_end "hold buffers at [flow_env REPORT_STAGE final]"
