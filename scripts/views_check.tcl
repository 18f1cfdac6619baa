source [file dirname [info script]]/views_corners.tcl
source [file dirname [info script]]/views_ports.tcl

# the hand-off netlist, parasitics and constraints, one mode at one corner
read_corner_libraries $::env(CHECK_CORNER)
read_verilog $::env(CHECK_NETLIST)
link_design leveler
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
# port paths, for the die's Liberty view to be compared with
if {$::env(CHECK_MODE) eq "func"} {
  port_slacks
}
puts "readback $::env(CHECK_MODE) $::env(CHECK_CORNER) setup [format %.4f [sta::worst_slack -max]] hold [format %.4f [sta::worst_slack -min]]"
