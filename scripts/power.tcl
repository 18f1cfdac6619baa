set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# corner, typical unless POWER_CORNER says slow
set corner typ
if {[info exists ::env(POWER_CORNER)]} {
  set corner $::env(POWER_CORNER)
}
switch $corner {
  typ {
    set cells typ_1p20V_25C
    set pads typ_1p2V_3p3V_25C
  }
  slow {
    set cells slow_1p08V_125C
    set pads slow_1p08V_3p0V_125C
  }
  default {
    puts "POWER FAIL unknown corner $corner"
    exit 1
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$cells.lib
read_liberty $kit/sg13g2_sram/lib/$::env(LOG_MACRO)_$cells.lib

# final netlist with its parasitics
read_verilog $::env(POWER_NETLIST)
link_design leveler
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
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

# Each instance's power and group, for the split by unit. The group follows
# the timer's own order: macro, pad, clock network (every output a clock
# pin), register, logic.
if {[info exists ::env(POWER_INSTANCES)]} {
  set scene [sta::cmd_scene]
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }
  set out [open $::env(POWER_INSTANCES) w]
  puts $out "instance\tmaster\tgroup\tinternal\tswitching\tleakage\ttotal"
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[string match RM_* $master]} {
      set group macro
    } elseif {[string match sg13g2_IOPad* $master]} {
      set group pad
    } elseif {[llength $outputs] > 0 && [llength [lsearch -all -inline -not [lmap pin $outputs {sta::is_clock $pin}] 1]] == 0} {
      set group clock
    } elseif {[dict exists $registers $name]} {
      set group register
    } else {
      set group logic
    }
    set power [sta::instance_power $inst $scene]
    if {[lindex $power 3] != 0.0} {
      puts $out "$name\t$master\t$group\t[join $power \t]"
    }
  }
  close $out
  puts "instances: written to $::env(POWER_INSTANCES)"
}
