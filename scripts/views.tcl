source [file dirname [info script]]/views_corners.tcl

# Each view is written in a session with one corner loaded, because with
# several the fast view takes the slow corner's clock-to-output.
read_corner_libraries $::env(VIEW_CORNER)

# routed netlist with this corner's parasitics
read_verilog $::env(VIEW_NETLIST)
link_design leveler
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name leveler_$::env(VIEW_CORNER) -cell_name leveler $::env(VIEW_LIB)
