# restitch the chains by clock leaf
# Every chain keeps its ports, its length, its first and last flop and the
# lockup latch. The flops in between are dealt out again leaf by leaf in the
# order of the tree, so that a hop between leaves mostly joins two leaves of
# one parent buffer, where the derated clock paths part late.
set block [ord::get_db_block]

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc flop_distance {inst x y} {
  lassign [$inst getLocation] flop_x flop_y
  expr {abs($flop_x - $x) + abs($flop_y - $y)}
}

# chains as they stand
set fixed {}
set inner_counts {}
set pool [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set source [trace_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set order {}
  while {$source ne "NULL" && ![is_port $source]} {
    set inst [$source getInst]
    set order [linsert $order 0 $inst]
    set input [$inst findITerm SI]
    if {$input eq "NULL"} {
      set input [$inst findITerm D]
    }
    set source [trace_source [$input getNet]]
  }
  set start 0
  foreach inst $order {
    incr start
    if {[$inst findITerm SI] eq "NULL"} {
      break
    }
  }
  if {$start == [llength $order]} {
    set start 0
  }
  set run [lrange $order $start end]
  if {[llength $run] < 3} {
    error "scan: chain $chain has [llength $run] flops after its head"
  }
  lappend fixed [lindex $run 0] [lindex $run end]
  lappend inner_counts [expr {[llength $run] - 2}]
  foreach inst [lrange $run 1 end-1] {
    dict set pool $inst 1
  }
}

# slow clock arrival of each pooled flop
set arrival [dict create]
foreach entry [clock_arrivals $main_clock] {
  lassign $entry pin value
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[dict exists $pool $inst]} {
    dict set arrival $inst $value
  }
}
if {[dict size $arrival] != [dict size $pool]} {
  error "scan: [dict size $arrival] of [dict size $pool] pooled flops have a clock arrival"
}

# the tree's nets from the root down, each with its pooled flops and the
# nets it feeds through buffers, inverters and clock gates
set clock_port [get_full_name [get_property [get_clocks $main_clock] sources]]
set root [[$block findBTerm $clock_port] getNet]
set flops_of [dict create]
set children_of [dict create]
set pending [list $root]
set nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  lappend nets $net
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register_clock $iterm]} {
      if {[dict exists $pool $inst]} {
        lappend flops $inst
      }
    } elseif {[$inst findITerm GCLK] ne "NULL" || ([llength [signal_inputs $inst]] == 1 && ![[$inst getMaster] isSequential])} {
      foreach output [output_nets $inst] {
        lappend children $output
        lappend pending $output
      }
    }
  }
  dict set flops_of $net $flops
  dict set children_of $net $children
}

# count, mean arrival and centroid of the pooled flops under each net
set weight [dict create]
set sums [dict create]
foreach net [lreverse $nets] {
  set count [llength [dict get $flops_of $net]]
  lassign {0.0 0.0 0.0} arrival_sum x_sum y_sum
  foreach inst [dict get $flops_of $net] {
    lassign [$inst getLocation] x y
    set arrival_sum [expr {$arrival_sum + [dict get $arrival $inst]}]
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  foreach child [dict get $children_of $net] {
    incr count [dict get $weight $child]
    lassign [dict get $sums $child] child_arrival child_x child_y
    set arrival_sum [expr {$arrival_sum + $child_arrival}]
    set x_sum [expr {$x_sum + $child_x}]
    set y_sum [expr {$y_sum + $child_y}]
  }
  dict set weight $net $count
  dict set sums $net [list $arrival_sum $x_sum $y_sum]
}
if {[dict get $weight $root] != [dict size $pool]} {
  error "scan: the tree of $main_clock reaches [dict get $weight $root] of [dict size $pool] pooled flops"
}

proc mean_arrival {net} {
  expr {[lindex [dict get $::sums $net] 0] / [dict get $::weight $net]}
}

proc by_arrival {a b} {
  set difference [expr {[mean_arrival $b] - [mean_arrival $a]}]
  expr {$difference < 0 ? -1 : $difference > 0 ? 1 : 0}
}

proc centroid_distance {net x y} {
  lassign [dict get $::sums $net] arrival_sum x_sum y_sum
  set count [dict get $::weight $net]
  expr {abs($x_sum / $count - $x) + abs($y_sum / $count - $y)}
}

proc nearest {candidates x y measure} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set length [{*}$measure $candidate $x $y]
    if {$best eq "" || $length < $best_distance} {
      set best $candidate
      set best_distance $length
    }
  }
  return $best
}

# Depth first. Sibling leaves go from the latest clock to the earliest, so
# that a hop between them launches late and the skew adds to hold. Larger
# subtrees, and the flops in a leaf, follow the nearest one from where the
# walk stands, to keep the hops short.
set sequence {}
set leaves 0
set here [[lindex $fixed 0] getLocation]
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set left [dict get $flops_of $net]
  if {[llength $left] > 0} {
    incr leaves
  }
  while {[llength $left] > 0} {
    set inst [nearest $left {*}$here flop_distance]
    lappend sequence $inst
    set here [$inst getLocation]
    set left [lsearch -all -inline -exact -not $left $inst]
  }

  set children {}
  set leaf_children 1
  foreach child [dict get $children_of $net] {
    if {[dict get $weight $child] > 0} {
      lappend children $child
      if {[llength [dict get $children_of $child]] > 0} {
        set leaf_children 0
      }
    }
  }
  if {$leaf_children} {
    set children [lsort -command by_arrival $children]
  } else {
    set ordered {}
    lassign $here x y
    while {[llength $children] > 0} {
      set child [nearest $children $x $y centroid_distance]
      lappend ordered $child
      lassign [dict get $sums $child] arrival_sum x_sum y_sum
      set x [expr {$x_sum / [dict get $weight $child]}]
      set y [expr {$y_sum / [dict get $weight $child]}]
      set children [lsearch -all -inline -exact -not $children $child]
    }
    set children $ordered
  }
  set pending [concat $children $pending]
}

# Each chain takes a run of the sequence as long as its old inner run. The
# runs are handed out greedily by the length of the two hops that join a run
# to the chain's own first and last flop, which lie beside the scan pins.
set runs {}
set start 0
foreach count [lsort -integer -decreasing $inner_counts] {
  lappend runs [list $start $count]
  incr start $count
}
set offers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [lindex $fixed [expr {2 * $chain}]]
  set last [lindex $fixed [expr {2 * $chain + 1}]]
  set run_index 0
  foreach run $runs {
    lassign $run start count
    set cost [expr {[flop_distance [lindex $sequence $start] {*}[$first getLocation]]
                    + [flop_distance [lindex $sequence [expr {$start + $count - 1}]] {*}[$last getLocation]]}]
    lappend offers [list $chain $run_index $cost]
    incr run_index
  }
}
set chain_run [dict create]
set taken [dict create]
foreach offer [lsort -integer -index 2 $offers] {
  lassign $offer chain run_index cost
  set count [lindex $runs $run_index 1]
  if {[dict exists $chain_run $chain] || [dict exists $taken $run_index]
      || $count != [lindex $inner_counts $chain]} {
    continue
  }
  dict set chain_run $chain $run_index
  dict set taken $run_index 1
}

# stitch
set hops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $runs [dict get $chain_run $chain]] start count
  set first [lindex $fixed [expr {2 * $chain}]]
  set last [lindex $fixed [expr {2 * $chain + 1}]]
  set previous [[$first findITerm QN] getNet]
  foreach inst [concat [lrange $sequence $start [expr {$start + $count - 1}]] [list $last]] {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr hops
  }
}

# hops by where their two clocks part
proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_port $driver]} {
    return NULL
  }
  set inst [$driver getInst]
  set clock [$inst findITerm CLK]
  if {[$inst findITerm GCLK] ne "NULL" && $clock ne "NULL"} {
    return [$clock getNet]
  }
  [lindex [signal_inputs $inst] 0] getNet
}
set same_leaf 0
set same_parent 0
set apart 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [lindex $fixed [expr {2 * $chain}]]
  set inst [lindex $fixed [expr {2 * $chain + 1}]]
  while {$inst ne $first} {
    set launch [[trace_source [[$inst findITerm SI] getNet]] getInst]
    set launch_leaf [[$launch findITerm CLK] getNet]
    set capture_leaf [[$inst findITerm CLK] getNet]
    if {$launch_leaf eq $capture_leaf} {
      incr same_leaf
    } elseif {[parent_net $launch_leaf] eq [parent_net $capture_leaf]} {
      incr same_parent
    } else {
      incr apart
    }
    set inst $launch
  }
}

# buffers that only fed a scan input before
set removed 0
set idle 1
while {$idle > 0} {
  set idle 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [signal_inputs $inst]] != 1} {
      continue
    }
    set loads -1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      set net [[lindex [$inst getITerms] 0] getNet]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr idle
      incr removed
    }
  }
}
puts "scan: [dict size $pool] flops restitched over $leaves leaves in $hops hops, $removed idle buffers removed"
puts "scan: hops within a leaf $same_leaf, between leaves of one parent $same_parent, between other leaves $apart"
