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

# each bank clock pin gets a buffer of its own, fed from the net along the
# path of the nearest leaf that clocks the bank closest to its lead ahead of
# the registers beside it. its inputs need 50 ps of hold and its read path
# has time to spare
estimate_parasitics -placement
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
  set leaf_input [lindex [signal_inputs $nearest] 0]
  set register_arrival [rise_arrival $nearest $leaf_output]
  set stage_delay [expr {$register_arrival - [rise_arrival $nearest [[$leaf_input getMTerm] getName]]}]
  set target [expr {$register_arrival - $bank_clock_lead}]
  set feed [$leaf_input getNet]
  set arrival $register_arrival
  while 1 {
    set driver [net_driver $feed]
    if {$driver eq "NULL" || [is_port $driver]
        || [[[$driver getInst] getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
      break
    }
    set input [lindex [signal_inputs [$driver getInst]] 0]
    set above [expr {[rise_arrival [$driver getInst] [[$input getMTerm] getName]] + $stage_delay}]
    if {abs($above - $target) >= abs($arrival - $target)} {
      break
    }
    set feed [$input getNet]
    set arrival $above
  }
  set name "[string map {\\ {} [ _ ] _ . _} [$bank getName]]_clock"
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  set bank_net [odb::dbNet_create $block $name]
  $bank_net setSigType CLOCK
  [lindex [signal_inputs $buffer] 0] connect $feed
  foreach output [$buffer getITerms] {
    if {[$output isOutputSignal]} {
      $output connect $bank_net
    }
  }
  $pin connect $bank_net
  if {[$bank getOrient] eq "MY"} {
    set x [expr {$pin_x + [dbu 1.0]}]
  } else {
    set x [expr {$pin_x - [dbu 1.0] - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - [dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s fed from %s, about %.0f ps against %.0f ps at the leaf %s" \
    [$bank getName] [$feed getName] $arrival $register_arrival [$nearest getName]]
}
