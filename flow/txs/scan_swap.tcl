# swap plain flops for scan flops
set block [ord::get_db_block]
set scan_port [$block findBTerm $scan_enable_port]
if {$scan_port eq "NULL"} {
  error "scan: no port $scan_enable_port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block $scan_enable_port]
  $scan_port connect $scan_net
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {![dict exists $scan_swap $from]} {
    dict incr kept $from
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swap $from]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
dict for {master count} $kept {
  puts "scan: $count $master kept off the chains"
}
