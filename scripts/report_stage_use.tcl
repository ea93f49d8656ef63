source [file join [file dirname [info script]] report_common.tcl]

set def [required_file REPORT_DEF]
set sdc [required_file REPORT_SDC]
set spef [flow_env REPORT_SPEF]
if {$spef ne ""} {
  set spef [required_file REPORT_SPEF]
}
read_slow_libraries
set block [read_layout $def]
read_timing $sdc $spef

# stage registers by instance name, judged against the 70% target or, for
# the bank write and read stages, reported apart with the reason
set column {(g_lane(\[\d+\])?\.u_col_lane|u_surv_lane)\.}
set stages [list \
  judged row/1 {^u_row_unit\.(u_dct8\.g_eight\.b|u_dct4_(low|high)\.g_four\.b|u_adst8\.d|u_adst4_(low|high)\.(u0|u2|q|x2|x2_copy)|held_data)\[} {} \
  judged row/2 {^u_row_unit\.(u_dct8\.g_eight\.(d|even_y)|u_dct4_(low|high)\.g_four\.early_y|u_adst8\.f|u_adst4_(low|high)\.early_y|idt)\[} {} \
  judged row/3 {^u_row_unit\.(u_dct8|u_dct4_(low|high)|u_adst8|u_adst4_(low|high))\.y\[} {} \
  judged column/1 {^g_lane(\[\d+\])?\.u_col_lane\.(u_dct8\.g_eight\.b|u_(adst|flip)8\.d|u_(adst|flip)4\.(u0|u2|q|x2|x2_copy)|idt\[0\])\[} {} \
  judged column/2 {^g_lane(\[\d+\])?\.u_col_lane\.(u_dct8\.g_eight\.(d|even_y)|u_(adst|flip)8\.f|u_(adst|flip)4\.early_y|idt\[1\])\[} {} \
  judged column/3 {^g_lane(\[\d+\])?\.u_col_lane\.(u_dct8\.y|u_(adst|flip)8\.y|u_(adst|flip)4\.y|idt\[2\])\[} {} \
  judged column/register {^g_lane(\[\d+\])?\.u_col_lane\.(column_x|short_x|short_flip_x|identity_x)\[} {} \
  judged survivor/register {^u_surv_lane\.(column_x|short_x|identity_x)\[} {} \
  judged survivor/1 {^u_surv_lane\.(u_dct8\.g_eight\.b|u_adst8\.d|u_adst4\.(u0|u2|q|x2|x2_copy)|idt_stage1)\[} {} \
  judged survivor/2 {^u_surv_lane\.(u_dct8\.g_eight\.(d|even_y)|u_adst8\.f|u_adst4\.early_y|idt_stage2)\[} {} \
  judged survivor/3 {^u_surv_lane\.(u_dct8\.y|u_adst8\.y|u_adst4\.y|idt_stage3)\[} {} \
  judged quantize/1 {^u_quant_rate\.g_s1\[\d+\]\.(level|coef)\[} {} \
  judged quantize/2 {^u_quant_rate\.g_s2\[\d+\]\.(error|bits)\[} {} \
  judged quantize/3 {^u_quant_rate\.(g_s3\[\d+\]\.square|s3_bit_sum)\[} {} \
  judged quantize/4 {^u_quant_rate\.(distortion|bits)\[} {} \
  judged quantize/cost {^u_quant_rate\.(cost_weighted|cost_distortion|cost_bits)\[} {} \
  judged quantize/record {^u_quant_rate\.(rec_data|first_cost|first_bits)\[} {} \
  apart bank/write_register {^u_bank_if\.(lo|hi)_(dct|adst|idt|flip)\[} \
    "gathers two row outputs into one bank word, a copy with no logic" \
  apart bank/inputs {^u_bank_if\.(bank_wdata|g_bank\[\d+\]\.addr)\[} \
    "selects the write, column or survivor access, so that the bank pins are driven from a register" \
  apart bank/read_to_staging "^${column}g_tile\\\[\\d+\\\]\\.g_word\\\[\\d+\\\]\\.word\\\[" \
    "the bank's read cycle, from its read data into the staging tiles"]

# data pins of the registers of every stage
# the database keeps names with their brackets escaped, the form that a pin
# pattern needs
set members [dict create]
foreach {kind name pattern reason} $stages {
  dict set members $name {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [is_clock_gate $master] || [$master isBlock]} {
    continue
  }
  set inst_name [$inst getName]
  set plain_name [string map {\\ {}} $inst_name]
  foreach {kind name pattern reason} $stages {
    if {[regexp $pattern $plain_name]} {
      dict lappend members $name $inst_name
      break
    }
  }
}

# a path from a port starts at the clock edge
proc launch_arrival {pin} {
  if {[get_property $pin is_port]} {
    return 0.0
  }
  set inst [get_cells -of_objects $pin]
  set inst_name [get_full_name $inst]
  if {![info exists ::launch($inst_name)]} {
    set ::launch($inst_name) 0.0
    foreach candidate [get_pins -of_objects $inst] {
      if {[get_property $candidate lib_pin_name] in {CLK clk}} {
        set ::launch($inst_name) [get_property $candidate arrival_max_rise]
      }
    }
  }
  return $::launch($inst_name)
}

# the longest data path into each stage, as the data arrival at a
# register's data pin less the clock arrival at the register that launched it
set rows {}
foreach {kind name pattern reason} $stages {
  set registers [dict get $members $name]
  set pins {}
  foreach inst_name $registers {
    foreach pin [get_pins -quiet "$inst_name/D"] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    report_fail stage/$name "no register of this stage found in the layout"
    continue
  }
  # path ends are read out before any arrival query, which frees them
  set found {}
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained] || [get_name [$path_end target_clk]] ne "clk_core"} {
      continue
    }
    lappend found [list [get_property $path_end startpoint] [get_property $path_end endpoint] \
                     [sta::time_sta_ui [$path_end data_arrival_time]] [get_property $path_end slack]]
  }
  set timed [llength $found]
  set worst -1.0
  set worst_line ""
  set worst_bank 0
  foreach item $found {
    lassign $item start end arrival slack
    set delay [expr {$arrival - [launch_arrival $start]}]
    if {$delay > $worst} {
      set worst $delay
      set worst_line [format "slack %.1f ps, %s to %s" $slack [get_full_name $start] [get_full_name $end]]
      set worst_bank [expr {![get_property $start is_port]
                            && [get_property [get_cells -of_objects $start] ref_name] eq $bank_master}]
    }
  }
  if {$timed == 0} {
    report_fail stage/$name "none of [llength $pins] data pins has a clk_core setup path"
    continue
  }
  set share [expr {100.0 * $worst / $period_ps}]
  lappend rows [list $kind $name [llength $pins] $timed $worst $share $reason $worst_bank]
  puts [format "%-6s %-22s %5d registers, %5d timed, longest %6.1f ps, %5.1f%% of the period, %s" \
          $kind $name [llength $pins] $timed $worst $share $worst_line]
}

# stages judged against the target, then those reported apart
set table [list "stage                 registers  longest ps    use"]
foreach row $rows {
  lassign $row kind name registers timed worst share reason on_bank
  if {$kind eq "judged"} {
    lappend table [format "%-20s %10d %11.1f  %5.1f%%%s" $name $registers $worst $share \
                     [expr {$on_bank ? "  estimate, from a bank" : ""}]]
  }
}
lappend table "" "reported apart         registers  longest ps    use  reason"
foreach row $rows {
  lassign $row kind name registers timed worst share reason on_bank
  if {$kind eq "apart"} {
    lappend table [format "%-20s %10d %11.1f  %5.1f%%  %s%s" $name $registers $worst $share $reason \
                     [expr {$on_bank ? " (estimate, from a bank)" : ""}]]
  }
}
puts ""
puts [join $table \n]
puts ""

set judged 0
set low {}
foreach row $rows {
  lassign $row kind name registers timed worst share
  if {$kind eq "judged"} {
    incr judged
    report_check stage/$name [expr {$share >= 70.0}] [format "%.1f%% of 893 ps, target at least 70%%" $share]
    if {$share < 70.0} {
      lappend low $name
    }
  }
}

set report_file [flow_env REPORT_FILE]
if {$report_file ne ""} {
  set result [expr {$failures == 0 ? "pass" : "FAIL, $failures failed: [join $low {, }]"}]
  set channel [open $report_file w]
  puts $channel "Stage balance after routing, share of the 893 ps clk_core period\n"
  puts $channel "layout: $def"
  puts $channel "parasitics: [expr {$spef eq {} ? {estimated from placement} : $spef}]"
  puts $channel "longest data path into each stage's registers, from the launching register's clock pin\n"
  puts $channel [join $table \n]
  puts $channel "\n$judged stages judged, target at least 70% each\nresult: $result"
  close $channel
  puts "report written to $report_file"
}

report_end "stage use at [flow_env REPORT_STAGE final]"
