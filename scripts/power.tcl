set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

# final netlist with its parasitics
read_verilog $::env(POWER_NETLIST)
link_design leveler
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# The timer counts every pin of a clock network at its clock's rate, over
# the activity file. The strobes run only during bursts, so with their clocks
# defined every strobe delay line would count as toggling at 50 MHz in the
# idle and one-group windows too; without them those pins take their
# simulated activity.
delete_clock [get_clocks dqs*]
set_propagated_clock [all_clocks]

# activity of one workload window
read_saif -scope leveler_tb/dut $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 4

# the SRAMs alone, against the report's macro group
report_power -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -digits 4
