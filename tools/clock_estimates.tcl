# The clk tree's sizing at the tree stage prices its wires by the platform's
# extraction rules, which laypnr's estimates then follow (its forecast model);
# every other estimate stays on the platform's wire values.
proc clock_estimates {on} {
  if {$on} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
  } else {
    set_estimate_model openroad
  }
}
