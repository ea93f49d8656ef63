source [file join [file dirname [info script]] report_common.tcl]

set def [required_file REPORT_DEF]
set block [read_layout $def]

# standard cells by threshold flavour, with fill, decap and taps left out
set count [dict create L 0 SL 0 R 0]
set macros 0
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[is_physical_only $master]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr count $flavour
}
set cells [expr {[dict get $count L] + [dict get $count SL] + [dict get $count R]}]
puts "$cells standard cells, $macros macros, $left_out fill, decap and tap cells left out"
foreach {flavour name} {L LVT SL SLVT R RVT} {
  set share [expr {$cells > 0 ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
  puts [format "%-5s %7d  %5.1f%%" $name [dict get $count $flavour] $share]
}
if {[llength $unknown] > 0} {
  report_fail slvt/flavours "no threshold flavour in [lsort -unique $unknown]"
}
if {$cells == 0} {
  report_fail slvt/cells "no standard cell found"
  report_end "SLVT share"
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
report_check slvt/share [expr {$share <= 28.0}] [format "%.1f%% of cells, limit 28%%" $share]

report_end "SLVT share at [flow_env REPORT_STAGE final]"
