set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]

# a patched layout comes in as its final DEF, which stays as it was spliced
if {[info exists ::env(FLOW_INPUT_DEF)]} {
  write_db $build/6_final.odb
} else {
  write_def $build/6_final.def
}
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef

# parasitics, then timing on them
extract_for_timing 6_final
write_sdc -no_timestamp $build/6_final.sdc

report_worst_slack -max -digits 3 > $build/reports/6_final_slack.rpt
report_tns -digits 3 >> $build/reports/6_final_slack.rpt
report_worst_slack -min -digits 3 >> $build/reports/6_final_slack.rpt
report_tns -min -digits 3 >> $build/reports/6_final_slack.rpt
report_design_area >> $build/reports/6_final_slack.rpt
