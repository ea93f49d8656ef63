# stitch the scan flops into balanced chains by location
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {[$inst findITerm SI] eq "NULL" || $enable eq "NULL"} {
    continue
  }
  set source [trace_source [$enable getNet]]
  if {$source eq "NULL" || ![is_port $source] || [$source getName] ne $scan_enable_port} {
    error "scan: [$inst getName] has no scan enable from $scan_enable_port"
  }
  lappend flops $inst
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "scan: $total scan flops for $scan_chains chains"
}

# domains, and the first stages of synchronizers
set domain [dict create]
set first_stage [dict create]
set clock_of_net [dict create]
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of_net $clock_net]} {
    dict set clock_of_net $clock_net [clock_domain $inst]
  }
  dict set domain $inst [dict get $clock_of_net $clock_net]
}
foreach inst $flops {
  set source [trace_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || [is_port $source]} {
    continue
  }
  set drivers [list [$source getInst]]

  # one gate deep as well, where a synchronizer's first stage has a clear
  if {![[[$source getInst] getMaster] isSequential]} {
    set drivers {}
    foreach input [signal_inputs [$source getInst]] {
      set next [trace_source [$input getNet]]
      if {$next ne "NULL" && ![is_port $next]} {
        lappend drivers [$next getInst]
      }
    }
  }
  foreach driver $drivers {
    if {[[$driver getMaster] isSequential] && [$driver findITerm CLK] ne "NULL"} {
      set driver_domain [clock_domain $driver]
      if {$driver_domain ne "" && $driver_domain ne [dict get $domain $inst]} {
        dict set first_stage $inst 1
      }
    }
  }
}
set domains [lsort -unique [dict values $domain]]
puts "scan: $total flops in domains $domains, [dict size $first_stage] synchronizer first stages"
if {[llength $domains] > 2 || "" in $domains} {
  error "scan: unexpected clock domains '$domains'"
}

# the register port's few clk_cfg flops all go to the head of one chain,
# ahead of a lockup latch, so exactly one chain changes clock
set counts [dict create]
foreach inst $flops {
  dict incr counts [dict get $domain $inst]
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set side {}
set main {}
foreach inst $flops {
  if {[dict get $domain $inst] eq $main_clock} {
    lappend main $inst
  } else {
    lappend side $inst
  }
}

proc location_x {inst} {
  lindex [$inst getLocation] 0
}
proc location_y {inst} {
  lindex [$inst getLocation] 1
}
proc by_x {a b} {
  expr {[location_x $a] - [location_x $b]}
}
proc by_y {a b} {
  expr {[location_y $a] - [location_y $b]}
}

# chains are vertical slabs of equal count, west to east; the side domain
# joins the slab over its centroid
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set main [lsort -command by_x $main]
set side_chain -1
if {[llength $side] > 0} {
  set sum 0
  foreach inst $side {
    incr sum [location_x $inst]
  }
  set centroid [expr {$sum / [llength $side]}]
  set count 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    incr count [expr {$base + ($chain < $extra)}]
    if {$count >= [llength $main] || [location_x [lindex $main [expr {$count - 1}]]] >= $centroid} {
      set side_chain $chain
      break
    }
  }
}

set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$base + ($chain < $extra)}]
  set members {}
  if {$chain == $side_chain} {
    set size [expr {$size - [llength $side]}]
    set members [lsort -command by_y $side]

    # the lockup latch follows the last of them, so it must not be a
    # synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0 && [dict exists $first_stage [lindex $members $index]]} {incr index -1} {}
    if {$index != $last} {
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
  }
  set slab [lrange $main $start [expr {$start + $size - 1}]]
  incr start $size

  # up the west half of the slab and down the east half, so both ends lie at
  # the south edge next to the scan pins
  set half [expr {[llength $slab] / 2}]
  set up [lsort -command by_y [lrange $slab 0 [expr {$half - 1}]]]
  set down [lreverse [lsort -command by_y [lrange $slab $half end]]]
  set order [concat $up $down]
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && [dict exists $first_stage [lindex $order $index]]} {incr index -1} {}
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  lappend chains [list $members $order]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists"
  }
  return $net
}

# stitch
set lengths {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $chains $chain] members order
  set previous [port_net $block "scan_in\[$chain\]"]
  set previous_inst ""
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
  }
  if {[llength $members] > 0} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup] "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
    set previous [new_net $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous
    $latch setLocation {*}[$previous_inst getLocation]
    $latch setPlacementStatus PLACED
    incr lockups
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the port's tie-off becomes the chain's output
  set port_net [port_net $block "scan_out\[$chain\]"]
  set driver [net_driver $port_net]
  set buffer NULL
  if {$driver ne "NULL" && ![is_port $driver]} {
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] == 1} {
      set buffer [lindex $inputs 0]
    } else {
      $driver disconnect
    }
  }
  if {$buffer eq "NULL"} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_out_buffer_$chain"]
    [$cell findITerm Y] connect $port_net
    $cell setLocation {*}[[lindex $order end] getLocation]
    $cell setPlacementStatus PLACED
    set buffer [$cell findITerm A]
  }
  $buffer connect $previous
  lappend lengths [expr {[llength $members] + [llength $order]}]
}

# ties left without loads
foreach inst [$block getInsts] {
  set outputs 0
  set loads 0
  set inputs [llength [signal_inputs $inst]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
  }
  if {$inputs == 0 && $outputs > 0 && $loads == 0 && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

puts "scan: $scan_chains chains of [join $lengths { }] flops, $lockups lockup latches"
