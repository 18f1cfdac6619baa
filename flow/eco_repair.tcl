set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Repairs on the routed wires, timed in scan shift, where every flop runs on
# clk: the ring's frame flops then feed their request flops on the core side
# straight, with no logic between, and the routed tree clocks the capture
# flops later than the launch flops. The earlier stages time only the
# functional mode. The load limits get a margin, because sign-off's
# extraction reads a few percent more capacitance than this one.
extract_for_timing 5_2_eco
set block [ord::get_db_block]
puts "eco_repair: before, hold [format %.3f [sta::worst_slack -min]] ns in shift"

remove_fillers
set before [cell_snapshot]

global_route -start_incremental
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
detailed_placement

# every net of a cell that is new, resized or moved loses its wires
puts "eco_repair: [unroute_changed $before] cells new, resized or moved"
global_route -end_incremental

set drc_report $build/reports/5_2_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
clear_markers $drc_report $::env(ECO_MARKER_ROUNDS)

# The limits again, on the wires as now routed: the hold buffers and the
# router's rounds can lengthen a net past its limit, as they left one input
# pad driving 1.3 mm of wire to its first buffer (1.24 ns of slew against
# 1.2). Cells that this round adds or changes are routed as above.
extract_for_timing 5_2_eco
remove_fillers
set before [cell_snapshot]
global_route -start_incremental
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_CAP_MARGIN)
detailed_placement
set touched [unroute_changed $before]
puts "eco_repair: limits on the routed wires, $touched cells new, resized or moved"
global_route -end_incremental
if {$touched > 0} {
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
clear_markers $drc_report $::env(ECO_MARKER_ROUNDS)
global_connect
source $flow_dir/checks.tcl

write_db $build/5_2_eco.odb
write_def $build/5_2_eco.def

# shift timing on extracted wires, after the database is written
extract_for_timing 5_2_eco
report_worst_slack -max -digits 3 > $build/reports/5_2_eco_slack.rpt
report_worst_slack -min -digits 3 >> $build/reports/5_2_eco_slack.rpt
report_tns -min -digits 3 >> $build/reports/5_2_eco_slack.rpt
report_check_types -max_capacitance -violators >> $build/reports/5_2_eco_slack.rpt
