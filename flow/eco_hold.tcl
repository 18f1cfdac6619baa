set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Functional hold once more, after the shift-mode repairs. Their load and
# slew repair can rebuffer a net that the functional rounds padded: the BIST
# address into a log SRAM's BIST pins took two buffers for its slew there
# and came out 0.148 ns short of hold at fast. New cells and their nets are
# routed as in the earlier rounds.
extract_for_timing 5_3_hold
set hold_before [sta::worst_slack -min]
puts "eco_hold: before, hold [format %.3f $hold_before] ns in the functional mode"
if {$hold_before < $::env(HOLD_SLACK_MARGIN)} {
  set drc_report $build/reports/5_3_hold_drc.rpt
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
  detailed_placement
  puts "eco_hold: [unroute_changed $before] cells new, resized or moved"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  clear_markers $drc_report $::env(ECO_MARKER_ROUNDS)
}

global_connect
source $flow_dir/checks.tcl

write_db $build/5_3_hold.odb
write_def $build/5_3_hold.def

# timing on extracted wires, after the database is written
extract_for_timing 5_3_hold
report_worst_slack -max -digits 3 > $build/reports/5_3_hold_slack.rpt
report_tns -digits 3 >> $build/reports/5_3_hold_slack.rpt
report_worst_slack -min -digits 3 >> $build/reports/5_3_hold_slack.rpt
report_tns -min -digits 3 >> $build/reports/5_3_hold_slack.rpt
