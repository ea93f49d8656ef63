source [file join [file dirname [info script]] report_common.tcl]

set def [required_file REPORT_DEF]
set stage [flow_env REPORT_STAGE place]
set block [read_layout $def]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "die   %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
puts [format "core  %.2f x %.2f um (%.0f um2), aspect %.2f" [microns [$core dx]] [microns [$core dy]] \
  $core_area [expr {double([$core dx]) / [$core dy]}]]

# areas by kind, fill and decap left out of the utilization
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set count [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[is_tap $master]} {
    set kind taps
  } elseif {[is_physical_only $master]} {
    set kind fill
  } else {
    set kind cells
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set used 0.0
puts "kind     count        um2    of core"
foreach kind {cells taps macros fill} {
  set share [expr {100.0 * [dict get $area $kind] / $core_area}]
  puts [format "%-6s %7d %10.1f  %6.2f%%" $kind [dict get $count $kind] [dict get $area $kind] $share]
  if {$kind ne "fill"} {
    set used [expr {$used + [dict get $area $kind]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization  %.2f%% (cells, taps and macros over the core) at %s" $utilization $stage]

# the outline is sized for the specification's 54% starting utilization,
# less half a point for rounding the core to rows and sites
if {$stage eq "place"} {
  report_check utilization/start [expr {$utilization >= 53.5}] \
    [format "%.2f%%, the specification's starting utilization is 54%%" $utilization]
}
report_check utilization/fits [expr {$utilization < 100.0}] [format "%.2f%% of the core" $utilization]

report_end "utilization at $stage"
