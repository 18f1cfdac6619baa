proc fail {reason} {
  puts "HOLD_CORRELATION FAIL $reason"
  exit 1
}

foreach variable {FLOW_INPUT_DB HOLD_STAGE_ESTIMATE HOLD_STAGE_OUT HOLD_STAGE_NETLIST} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
if {![file isfile $::env(FLOW_INPUT_DB)]} {
  fail "$::env(FLOW_INPUT_DB) is missing"
}
set estimate $::env(HOLD_STAGE_ESTIMATE)
if {$estimate ni {placement global_routing}} {
  fail "no estimate named $estimate"
}

# the stage's own session: both corners, its constraints and layers
if {[catch {source [file dirname [file normalize [info script]]]/../flow/setup.tcl} error]} {
  fail "setup: $error"
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# The routed database keeps the guides of its last global route, which
# the estimate needs; without them it would fall back silently.
if {$estimate eq "global_routing"} {
  set guides 0
  set routed_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set count [llength [$net getGuides]]
    if {$count > 0} {
      incr routed_nets
      incr guides $count
    }
  }
  puts "hold stage: $guides guides on $routed_nets nets"
  if {$guides == 0} {
    fail "$::env(FLOW_INPUT_DB) keeps no global route guides"
  }
}

# the stage's netlist, to find the cells changed after it
write_verilog $::env(HOLD_STAGE_NETLIST)

estimate_parasitics -$estimate
source [file dirname [file normalize [info script]]]/hold_endpoints.tcl
write_hold_endpoints $::env(HOLD_STAGE_OUT) fast
