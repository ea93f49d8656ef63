# the banks leave the tree builder, which would give them a macro tree of
# their own well ahead of the registers, and are hung on the register tree
set block [ord::get_db_block]
set bank_clock_nets [dict create]
foreach bank [instances_of is_bank] {
  set pin [$bank findITerm clk]
  dict set bank_clock_nets $bank [$pin getNet]
  $pin disconnect
}

set cts_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -balance_levels -repair_clock_nets]
flow_hook cts
clock_tree_synthesis {*}$cts_options

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  expr {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL"
        && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"
        && [[$inst getMaster] isSequential]}
}

# leaf buffers under a net: buffers and inverters of the tree whose output
# reaches register clock pins
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register_clock $iterm]} {
        incr registers
      } elseif {[llength [signal_inputs $inst]] == 1 && ![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set driver [net_driver $net]
    if {$registers > 0 && $driver ne "NULL" && ![is_port $driver]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc rise_arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# a chain of buffers from a tree net to a bank clock pin, placed beside the pin
proc feed_bank {bank feed master stages} {
  set block [ord::get_db_block]
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name "[string map {\\ {} [ _ ] _ . _} [$bank getName]]_clock"
  set net $feed
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set suffix [expr {$stage == $stages ? "" : "_$stage"}]
    set buffer [odb::dbInst_create $block $master ${name}_buffer$suffix]
    [lindex [signal_inputs $buffer] 0] connect $net
    set net [odb::dbNet_create $block $name$suffix]
    $net setSigType CLOCK
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $net
      }
    }
    if {[$bank getOrient] eq "MY"} {
      set x [expr {$pin_x + [dbu 1.0] + ($stage - 1) * [$master getWidth]}]
    } else {
      set x [expr {$pin_x - [dbu 1.0] - $stage * [$master getWidth]}]
    }
    $buffer setLocation $x [expr {$pin_y - [dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  $pin connect $net
  return $chain
}

proc unfeed_bank {bank chain} {
  [$bank findITerm clk] disconnect
  foreach buffer $chain {
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
        $output disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $buffer
  }
}

# each bank clock pin gets one buffer of its own, or two in a row, fed from
# a net on the path of the nearest leaf. every such feed is built and timed
# in turn, and the one that clocks the bank closest to its lead ahead of the
# median register arrival is kept. the tree's levels lie 50 to 70 ps apart,
# so a single buffer alone cannot meet a lead in between. the leaves beside
# the banks are among the latest of the tree, and a bank matched to them was
# the latest sink of all, which the skew counts in full. the feeds are timed
# on the extraction rules, which foretold the routed bank arrivals within
# 6 ps. the constraints are read again after this script, which ends the rules
estimate_parasitics -placement
set register_arrivals [lsort -real [lmap entry [clock_arrivals $main_clock] {lindex $entry 1}]]
set target [expr {[lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]] - $bank_clock_lead}]
dict for {bank net} $bank_clock_nets {
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    $pin connect $net
    puts "clock: [$bank getName] stays on [$net getName]"
    continue
  }

  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_output [[$iterm getMTerm] getName]
    }
  }
  set register_arrival [rise_arrival $nearest $leaf_output]
  set feeds {}
  set feed [[lindex [signal_inputs $nearest] 0] getNet]
  while 1 {
    lappend feeds $feed
    set driver [net_driver $feed]
    if {$driver eq "NULL" || [is_port $driver]
        || [[[$driver getInst] getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
      break
    }
    set feed [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }

  set choice ""
  foreach feed $feeds {
    foreach stages {1 2} {
      set chain [feed_bank $bank $feed [$nearest getMaster] $stages]
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$bank getName]/clk] arrival_max_rise]
      unfeed_bank $bank $chain
      if {$choice eq "" || abs($arrival - $target) < abs([lindex $choice 2] - $target)} {
        set choice [list $feed $stages $arrival]
      }
    }
  }
  lassign $choice feed stages arrival
  feed_bank $bank $feed [$nearest getMaster] $stages
  puts [format "clock: %s fed from %s over %d buffer(s), %.0f ps for %.0f ps, %.0f ps at the leaf %s" \
    [$bank getName] [$feed getName] $stages $arrival $target $register_arrival [$nearest getName]]
}

# the latest sinks hang under leaves that are loaded heavier than the rest
# (in one tree, 107 column lane registers behind two BUFx8 leaves sat 20 ps
# after the bulk), which the repair leaves as they are. the buffers on the
# latest sink's path are sized up one step at a time, from the leaf upwards,
# and a step is kept only if it narrows the spread of the register arrivals
proc arrival_spread {} {
  estimate_parasitics -placement
  set arrivals [lsort -real -index 1 [clock_arrivals $::main_clock]]
  list [lindex $arrivals end 0] [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
}

proc trim_clock_tail {steps} {
  set ladder {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  lassign [arrival_spread] latest spread
  puts [format "clock tail: spread %.1f ps" $spread]
  for {set step 0} {$step < $steps} {incr step} {
    set net [sta::sta_to_db_net [get_nets -of_objects $latest]]
    set kept 0
    for {set level 0} {$level < 3 && !$kept} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [is_port $driver]} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set size [lsearch $ladder $master]
      if {$size >= 0 && $size < [llength $ladder] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$size + 1}]]]
        lassign [arrival_spread] new_latest new_spread
        if {$new_spread < $spread - 0.5} {
          puts [format "clock tail: %s to %s, spread %.1f ps" [$inst getName] [lindex $ladder [expr {$size + 1}]] $new_spread]
          set latest $new_latest
          set spread $new_spread
          set kept 1
        } else {
          $inst swapMaster [[ord::get_db] findMaster $master]
        }
      }
      if {[$inst findITerm GCLK] ne "NULL"} {
        break
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    if {!$kept} {
      break
    }
  }
  estimate_parasitics -placement
}
