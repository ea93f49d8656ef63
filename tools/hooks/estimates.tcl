# laypnr prices estimated wires by the extraction rules once they are named
if {$::estimate_by_rules} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}
