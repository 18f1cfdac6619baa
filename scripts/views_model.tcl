source [file dirname [info script]]/views_ports.tcl

# the die's Liberty view as one instance under a top of the same ports
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design leveler_top
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

port_slacks
puts "model $::env(CHECK_CORNER) setup [format %.4f [sta::worst_slack -max]] hold [format %.4f [sta::worst_slack -min]]"
