# the main clock's trunk, from the southwest pin towards the sinks, gets
# double width and spacing on its upper levels
create_ndr -name clock_trunk -width [list [string map {- :} $clock_layers] *2] -spacing [list [string map {- :} $clock_layers] *2]
set block [ord::get_db_block]
set level [list [[$block findBTerm $main_clock] getNet]]
set trunk_nets {}
for {set depth 0} {$depth <= $trunk_levels} {incr depth} {
  set next {}
  foreach net $level {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [llength [signal_inputs $inst]] == 1 && ![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set level $next
}
puts "route: [llength $trunk_nets] clock trunk nets"
