set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_OUT)

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/$::env(LOG_MACRO)_slow_1p08V_125C.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/$::env(LOG_MACRO).lef

set_thread_count $::env(SYNTH_THREADS)

# pads only where the top instantiates them
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*}

# the configuration's defines, such as the log's depth
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(SYNTH_TOP) -parameter TAPS=$::env(TAPS) {*}$defines {*}$::env(SYNTH_RTL)

# registers pair by name with the RTL for the sign-off check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# inferred gates beside the instantiated ones, test pin held in shift by the scan step
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
}

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# Delay line taps stay unbuffered: a buffer or inverter pair on a tap would
# change the load that sets the step, which the line is sized for.
set delay_cells [get_cells -filter "ref_name == sg13g2_dlygate4sd2_1" *]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $delay_cells -filter "direction == output"]]
puts "synth: [llength $delay_cells] delay cells with untouched outputs"

# The DQ lines and tap trees are instantiated cells, so synthesis has nothing
# to build on their paths; timed here, their 30 ns at the slow corner would
# count as a missed clock and relax every other path (FLOW-042). Layout and
# sign-off time them by the constraints' bound.
set_false_path -from [get_ports {dq0[*] dq1[*] dq2[*] dq3[*]}]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/leveler.v
