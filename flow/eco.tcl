set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# last router markers
# The router stops with a few Metal1 spacing markers among the lanes' select
# flops and muxes. A further call starts from the routed wires and clears most
# of them; the rest go by the rounds of clear_markers.
set drc_report $build/reports/5_1_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
clear_markers $drc_report $::env(ECO_MARKER_ROUNDS)

# setup misses on delay cells
# Hold repair runs on global-route estimates and can pad a path far past its
# hold need: after routing, the command input took nine delay cells and then
# missed setup at slow while it met hold at fast by 1.7 ns. For each setup
# miss, the delay cells on its worst path are changed one at a time to the
# shortest delay cell of the same pins, each change kept only while every
# hold check stays at or above the hold margin, until the end meets setup.
# The changed cells are narrower and keep their places; their nets are
# routed again.
extract_for_timing 5_1_eco
set hold_margin $::env(HOLD_SLACK_MARGIN)
set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set changed {}
set ends [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set end_pin [get_pins [get_full_name [$end pin]]]
  foreach point [$end points] {
    if {[get_property $end_pin slack_max] >= 0.0} break
    set inst [[$point pin] instance]
    if {$inst eq "NULL"} continue
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![dict exists $shorter $master] || [dict exists $changed $name]} continue
    set hold_before [sta::worst_slack -min]
    replace_cell $inst [dict get $shorter $master]
    set hold_after [sta::worst_slack -min]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      replace_cell $inst $master
      continue
    }
    dict set changed $name $master
  }
  puts "eco: [get_full_name $end_pin] setup [format %.3f [get_property $end_pin slack_max]] hold [format %.3f [get_property $end_pin slack_min]]"
}
puts "eco: [dict size $changed] delay cells made shorter: [dict keys $changed]"

if {[dict size $changed] > 0} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  clear_markers $drc_report $::env(ECO_MARKER_ROUNDS)
}

# Functional hold on the routed wires, the first hold repair of the flow,
# with the margin that the timer correlation derives. New cells and their
# nets are routed as in the shift-mode repair.
extract_for_timing 5_1_eco
remove_fillers
set before [cell_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
detailed_placement
puts "eco: hold repair, [unroute_changed $before] cells new, resized or moved"
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
clear_markers $drc_report $::env(ECO_MARKER_ROUNDS)

# A second round on the routed wires where hold is still short. The first
# sizes its delay cells on estimates, and the derivative's log SRAM data
# inputs, which need 1.05 ns of hold at slow behind a clock that could be
# advanced only 0.12 ns, came out up to 0.56 ns short once routed.
extract_for_timing 5_1_eco
set hold_left [sta::worst_slack -min]
puts "eco: hold after the first round [format %.3f $hold_left] ns"
if {$hold_left < $::env(HOLD_SLACK_MARGIN)} {
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
  detailed_placement
  puts "eco: second hold round, [unroute_changed $before] cells new, resized or moved"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  clear_markers $drc_report $::env(ECO_MARKER_ROUNDS)
}

global_connect
source $flow_dir/checks.tcl

write_db $build/5_1_eco.odb
write_def $build/5_1_eco.def

# timing on extracted wires, after the database is written
extract_for_timing 5_1_eco
report_worst_slack -max -digits 3 > $build/reports/5_1_eco_slack.rpt
report_tns -digits 3 >> $build/reports/5_1_eco_slack.rpt
report_worst_slack -min -digits 3 >> $build/reports/5_1_eco_slack.rpt
report_tns -min -digits 3 >> $build/reports/5_1_eco_slack.rpt
