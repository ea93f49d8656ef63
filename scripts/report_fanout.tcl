source [file join [file dirname [info script]] report_common.tcl]

set def [required_file REPORT_DEF]
read_slow_libraries
set block [read_layout $def]
set limit 24
set listed_above 16

# buffers and inverters, as Liberty marks them, are looked through
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set repeaters [get_name $cell] 1
  }
}
puts "read  [dict size $repeaters] buffer and inverter masters from Liberty"

# the loads behind a net are input pins of anything but a repeater, and ports
proc count_loads {net visited} {
  upvar $visited seen
  set loads 0
  set scan 0
  if {$net eq "NULL" || [info exists seen($net)]} {
    return [list 0 0]
  }
  set seen($net) 1
  incr loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::repeaters [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [count_loads [$output getNet] seen] more more_scan
          incr loads $more
          incr scan $more_scan
        }
      }
    } else {
      incr loads
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr scan
      }
    }
  }
  return [list $loads $scan]
}

set results {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [is_clock_gate $master] || [$master isBlock]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    unset -nocomplain seen
    lassign [count_loads [$iterm getNet] seen] loads scan
    set name [string map {\\ {}} [$inst getName]]
    lappend results [list $name/[[$iterm getMTerm] getName] $loads $scan]
  }
}
if {$registers == 0} {
  report_fail fanout/registers "no register found in the layout"
  report_end "fanout"
}

set results [lsort -integer -decreasing -index 1 $results]
set listed {}
foreach item $results {
  if {[lindex $item 1] > $listed_above} {
    lappend listed $item
  }
}
set table [list "loads  scan  register output"]
foreach item $listed {
  lassign $item name loads scan
  lappend table [format "%5d  %4d  %s" $loads $scan $name]
}
puts "$registers registers, [llength $results] register outputs"
puts "[llength $listed] register outputs over $listed_above loads, counted through buffers and inverters"
puts [join $table \n]

# registers over the limit, by name with the bit indices taken off
set over 0
set groups [dict create]
foreach item $results {
  lassign $item name loads
  if {$loads > $limit} {
    incr over
    regsub -all {\[[0-9]+\]} [lindex [split $name {$}] 0] {[]} group
    dict lappend groups $group $loads
  }
}
if {$over > 0} {
  puts "outputs  largest  register group over $limit loads"
  foreach group [lsort [dict keys $groups]] {
    set counts [dict get $groups $group]
    puts [format "%7d  %7d  %s" [llength $counts] [tcl::mathfunc::max {*}$counts] $group]
  }
}
report_check fanout/registers [expr {$over == 0}] \
  "$over register outputs over $limit loads, the largest [lindex $results 0 1]"

set report_file [flow_env REPORT_FILE]
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel "Register fanout after routing\n"
  puts $channel "layout: $def"
  puts $channel "loads are input pins and ports behind a register output, counted through buffers and inverters"
  puts $channel "scan counts the loads that are scan inputs\n"
  puts $channel "$registers registers, [llength $results] register outputs, [llength $listed] over $listed_above loads\n"
  puts $channel [join $table \n]
  puts $channel "\nregister outputs over $limit loads: $over (none allowed)"
  puts $channel "result: [expr {$over == 0 ? {pass} : {FAIL}}]"
  close $channel
  puts "report written to $report_file"
}

report_end "fanout at [flow_env REPORT_STAGE final]"
