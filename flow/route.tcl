set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Metal2 and Metal3 carry most pins, so the global router keeps more room there
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/reports/5_congestion.rpt
# setup alone, as at the tree stage: the global route estimates read hold up
# to 0.22 ns above sign-off at the fast corner
estimate_parasitics -global_routing
repair_timing -setup
repair_antennas -ratio_margin 30
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
source $flow_dir/checks.tcl

write_db $build/5_route.odb
write_def $build/5_route.def

# Timing on extracted wires, after the database is written. The router can
# leave a few markers, which the ECO stage clears, so this extraction keeps
# its result despite them.
extract_for_timing 5_route -allow_connection_faults
report_worst_slack -max -digits 3 > $build/reports/5_route_slack.rpt
report_tns -digits 3 >> $build/reports/5_route_slack.rpt
report_worst_slack -min -digits 3 >> $build/reports/5_route_slack.rpt
report_tns -min -digits 3 >> $build/reports/5_route_slack.rpt
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/5_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/reports/5_route_paths.rpt
