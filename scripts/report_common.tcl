set flow_root [file normalize [file join [file dirname [info script]] .. flow]]
set flow_stage reports
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

set period_ps 893.0
set failures 0

proc report_pass {name detail} {
  puts "pass  $name  $detail"
}

proc report_fail {name detail} {
  incr ::failures
  puts "FAIL  $name  $detail"
}

proc report_check {name ok detail} {
  if {$ok} {
    report_pass $name $detail
  } else {
    report_fail $name $detail
  }
}

proc report_end {title} {
  if {$::failures > 0} {
    puts "$title: $::failures failed"
    exit 1
  }
  puts "$title: passed"
  exit 0
}

proc required_file {variable} {
  set path [flow_env $variable]
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL  input  $variable names no readable file ('$path')"
    exit 1
  }
  puts "read  $variable = $path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}])"
  return $path
}

proc read_layout {def} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "FAIL  input  $def holds no placed design"
    exit 1
  }
  puts "read  [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
  return $block
}

# slow corner Liberty, read ahead of the layout
proc read_slow_libraries {} {
  foreach lib [dict get $::corner_libs slow] {
    read_liberty $lib
  }
}

# the SDC and the stage's own parasitics, or an estimate from placement
proc read_timing {sdc spef} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  if {$spef ne ""} {
    read_spef $spef
    puts "read  parasitics from $spef"
  } else {
    estimate_parasitics -placement
    puts "note  no extracted parasitics; estimated from placement"
  }
}

proc is_physical_only {master} {
  expr {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc is_tap {master} {
  expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}
}

proc is_clock_gate {master} {
  string match ICG* [$master getName]
}
