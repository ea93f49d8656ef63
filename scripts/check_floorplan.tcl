set flow_root [file normalize [file join [file dirname [info script]] .. flow]]
set flow_stage check
source $flow_root/lib/flow.tcl
source $flow_root/[flow_env FLOW_DESIGN txs]/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def_file [flow_env FLOW_CHECK_DEF $build_dir/place/$design.def]
read_def $def_file
set block [ord::get_db_block]

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name  $detail"
  } else {
    incr ::failed
    puts "FAIL  $name  $detail"
  }
}
proc um {value} {
  format %.2f [microns $value]
}

# settings
check settings/utilization [expr {abs($target_utilization - 0.54) < 1e-6}] "target $target_utilization"
check settings/aspect [expr {$core_aspect >= 1.5 && $core_aspect <= 1.7}] "core aspect $core_aspect"
check settings/chains [expr {$scan_chains == 16}] "$scan_chains chains"
set layer_index [dict create]
set index 0
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  dict set layer_index $layer [incr index]
}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  check settings/${name}_layers [expr {[dict exists $layer_index $high] && [dict get $layer_index $high] <= 7
    && [dict exists $layer_index $low] && [dict get $layer_index $low] >= 1}] "$range"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
check outline/aspect [expr {$core_width / $core_height >= 1.5 && $core_width / $core_height <= 1.7}] \
  "core [format %.1f $core_width] x [format %.1f $core_height] um"
set site_master [[lindex [$block getRows] 0] getSite]
set frozen_width [expr {$core_sites * [microns [$site_master getWidth]]}]
set frozen_height [expr {$core_rows * [microns [$site_master getHeight]]}]
check outline/frozen [expr {abs($core_width - $frozen_width) < 1e-3 && abs($core_height - $frozen_height) < 1e-3}] \
  "core [format %.3f $core_width] x [format %.3f $core_height] um, frozen [format %.3f $frozen_width] x [format %.3f $frozen_height] um"
set area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $bank_master} {
    lappend banks $inst
  }
}
set utilization [expr {$area / ($core_width * $core_height)}]
check outline/utilization [expr {$utilization >= $target_utilization - 0.005 && $utilization <= $max_utilization}] \
  "[format %.1f [expr {100 * $utilization}]]% of the core, from [expr {100 * $target_utilization}]% to [expr {100 * $max_utilization}]%"

# banks
check banks/count [expr {[llength $banks] == 4}] "[llength $banks] $bank_master"
set cluster_x0 [lmap bank $banks {[$bank getBBox] xMin}]
set cluster_x1 [lmap bank $banks {[$bank getBBox] xMax}]
if {[llength $banks] == 4} {
  set by_x [lsort -integer -index 1 [lmap b $banks {list $b [[$b getBBox] xMin]}]]
  set west_x [lindex $by_x 1 1]
  set east_x [lindex $by_x 2 1]
  foreach pair $by_x {
    set bank [lindex $pair 0]
    set box [$bank getBBox]
    set expected [expr {[$box xMin] <= $west_x ? "MY" : "R0"}]
    check banks/orient/[$bank getName] [expr {[$bank getOrient] eq $expected}] "[$bank getOrient], expected $expected"
    check banks/fixed/[$bank getName] [expr {[$bank getPlacementStatus] in {FIRM LOCKED COVER}}] [$bank getPlacementStatus]
  }
  set tops [lsort -integer -unique [lmap b $banks {[$b getBBox] yMax}]]
  check banks/north [expr {[lindex $tops end] == [$core yMax]}] "top [um [lindex $tops end]] um, core top [um [$core yMax]] um"
  set x0 [lindex [lsort -integer $cluster_x0] 0]
  set x1 [lindex [lsort -integer $cluster_x1] end]
  check banks/span [expr {abs([microns $x0] - 30.0) <= 3.0 && abs([microns $x1] - 127.0) <= 3.0}] \
    "x = [um $x0] to [um $x1] um"
  set west_end [lindex [lsort -integer [lmap b $banks {expr {[[$b getBBox] xMin] <= $west_x ? [[$b getBBox] xMax] : 0}}]] end]
  set channel [microns [expr {$east_x - $west_end}]]
  check banks/channel [expr {abs($channel - 30.0) <= 3.0}] "[format %.2f $channel] um"
}

# keep-outs
set halo [dbu $bank_halo]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach bank $banks {
    set keep [$bank getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check keepout/cells [expr {$intruders == 0}] "$intruders cells within $bank_halo um of a bank"
set short 0
set rows [$block getRows]
foreach row $rows {
  if {[microns [[$row getBBox] dx]] < 14.0} {
    incr short
  }
}
check keepout/rows [expr {[llength $rows] > 0 && $short == 0}] "[llength $rows] rows, $short under 14 um"

# pins
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]
set half [expr {($die_x0 + $die_x1) / 2}]
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= $::die_x0} {return west}
  if {[$box xMax] >= $::die_x1} {return east}
  if {[$box yMin] <= $::die_y0} {return south}
  if {[$box yMax] >= $::die_y1} {return north}
  return inside
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set rules {
  res_*       {west any}
  dec_*       {east any}
  cfg_*       {south east}
  scan_*      {south west}
  test_mode   {south west}
  clk_core    {south corner}
  rst_core_n  {south corner}
  clk_cfg     {south any}
  rst_cfg_n   {south any}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set rule ""
  foreach {pattern expected} $rules {
    if {[string match $pattern $name]} {
      set rule $expected
      break
    }
  }
  incr counted
  lassign $rule side part
  set x [pin_x $bterm]
  set ok [expr {$rule ne "" && [pin_side $bterm] eq $side}]
  if {$part eq "east" && $x < $half} {set ok 0}
  if {$part eq "west" && $x > $half} {set ok 0}
  if {$part eq "corner" && $x - $die_x0 > [dbu 10.0]} {set ok 0}
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {![dict exists $layer_index $layer] || [dict get $layer_index $layer] > 7} {set ok 0}
  if {!$ok} {
    lappend misplaced "$name ([pin_side $bterm] on $layer)"
  }
}
check pins/sides [expr {$counted > 0 && [llength $misplaced] == 0}] \
  "$counted pins, [llength $misplaced] off their edge: [lrange $misplaced 0 9]"

# scan chains, traced back from each scan output through buffers
proc is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}
set lockup_master [[ord::get_db] findMaster $scan_lockup]
set scan_flops 0
set previous [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    dict set previous $inst [trace_source [[$inst findITerm SI] getNet]]
  } elseif {[$inst getMaster] eq $lockup_master} {
    dict set previous $inst [trace_source [[$inst findITerm D] getNet]]
  }
}
set domain_of_net [dict create]
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::domain_of_net $net]} {
    dict set ::domain_of_net $net [clock_domain $inst]
  }
  dict get $::domain_of_net $net
}

set on_chain [dict create]
set lengths {}
set broken {}
set lockups 0
set crossings 0
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set source [expr {$port eq "NULL" ? "NULL" : [trace_source [$port getNet]]}]
  if {$source eq "NULL" || [is_port $source]} {
    lappend broken "$chain (scan_out driven by no chain)"
    continue
  }
  set inst [$source getInst]
  lappend chain_ends $chain $inst
  set length 0
  set domain ""
  set after ""
  while 1 {
    if {![dict exists $previous $inst]} {
      lappend broken "$chain (reaches [$inst getName], which is no scan cell)"
      break
    }
    if {[dict exists $on_chain $inst]} {
      lappend broken "$chain (meets [$inst getName] twice)"
      break
    }
    dict set on_chain $inst $chain
    if {[is_scan_flop $inst]} {
      incr length
      set flop_domain [domain_of $inst]
      if {$domain ne "" && $flop_domain ne $domain} {
        incr crossings
        if {$after ne "lockup"} {
          lappend broken "$chain (changes clock at [$inst getName] without a lockup latch)"
        }
      }
      set domain $flop_domain
      set after flop
    } else {
      incr lockups
      set after lockup
    }
    set source [dict get $previous $inst]
    if {$source eq "NULL"} {
      lappend broken "$chain (open ahead of [$inst getName])"
      break
    }
    if {[is_port $source]} {
      if {[$source getName] ne "scan_in\[$chain\]"} {
        lappend broken "$chain (starts at [$source getName])"
      }
      break
    }
    set inst [$source getInst]
  }
  lappend lengths $length
}
set chained 0
dict for {inst chain} $on_chain {
  if {[is_scan_flop $inst]} {
    incr chained
  }
}
check scan/chains [expr {[llength $lengths] == $scan_chains && [llength $broken] == 0}] \
  "[llength $lengths] traced, broken: [lrange $broken 0 5]"
set sorted [lsort -integer $lengths]
check scan/balance [expr {[llength $sorted] > 0 && [lindex $sorted end] - [lindex $sorted 0] <= 1}] \
  "lengths [lindex $sorted 0] to [lindex $sorted end]"
check scan/coverage [expr {$scan_flops > 0 && $chained == $scan_flops}] \
  "$chained of $scan_flops scan flops on chains"
check scan/lockups [expr {$lockups == $crossings && $crossings <= 1}] "$crossings clock changes, $lockups lockup latches"

# a chain must not end on the first stage of a synchronizer
set bad_ends {}
foreach {chain inst} $chain_ends {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [trace_source [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && ![is_port $source] && [[[$source getInst] getMaster] isSequential]} {
    set from [domain_of [$source getInst]]
    if {$from ne "" && $from ne [domain_of $inst]} {
      lappend bad_ends "$chain ([$inst getName])"
    }
  }
}
check scan/ends [expr {[llength $bad_ends] == 0}] "chains ending on a synchronizer: $bad_ends"

puts "floorplan check of $def_file: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
