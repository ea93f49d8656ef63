# reorder each chain by clock leaf
# The chains keep their flops, their ends and their lockup latch. Inside the
# run between the two ends, the flops of one leaf of the tree follow each
# other, so a shift path crosses between leaves once a leaf and not at every
# few flops, and fewer shift paths need hold buffers.
set block [ord::get_db_block]
set moved 0
set runs 0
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

  # the run of flops after the lockup latch, or the whole chain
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
  if {[llength $run] < 4} {
    continue
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  set groups [dict create]
  foreach inst [lrange $run 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set inner [concat {*}[dict values $groups]]
  if {$inner eq [lrange $run 1 end-1]} {
    continue
  }

  set previous [[$first findITerm QN] getNet]
  foreach inst [concat $inner [list $last]] {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  incr moved [llength $inner]
  incr runs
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
puts "scan: $moved flops of $runs chains reordered by clock leaf, $removed idle buffers removed"
