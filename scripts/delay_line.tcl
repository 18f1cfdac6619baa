set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(DELAY_CORNER)
set span_limit 11.0
set step_limit 0.5
set pulse_high 4.0
set derate 0.05

# libraries of the corner
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/$::env(LOG_MACRO).lef

if {$corner eq "fast"} {
  set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $cell_lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $kit/sg13g2_sram/lib/$::env(LOG_MACRO)_fast_1p32V_m55C.lib
} elseif {$corner eq "slow"} {
  set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $cell_lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/$::env(LOG_MACRO)_slow_1p08V_125C.lib
} else {
  error "unknown corner $corner"
}

# a placed or routed DEF, or a netlist alone for the test cases
if {[info exists ::env(DELAY_NETLIST)] && $::env(DELAY_NETLIST) ne ""} {
  read_verilog $::env(DELAY_NETLIST)
  link_design leveler
  set design $::env(DELAY_NETLIST)
} else {
  read_def $::env(DELAY_DEF)
  set design $::env(DELAY_DEF)
}

# stimulus
# A strobe rise enters at 0 ns and a fall at 100 ns, so that every arrival at
# the detector tells which pad edge it comes from.
set edge_offset 100.0
create_clock -name stimulus -period 1000
set_input_transition 0.2 [all_inputs]
set_input_delay 0 -clock stimulus [get_ports {dq0[*] dq1[*] dq2[*] dq3[*]}]
set_input_delay 0 -rise -clock stimulus [get_ports {dqs0 dqs1 dqs2 dqs3}]
set_input_delay $edge_offset -fall -clock stimulus [get_ports {dqs0 dqs1 dqs2 dqs3}]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
if {$corner eq "slow"} {
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late [expr {1.0 + $derate}]
}

# parasitics
# Extracted wires reach timing only through a SPEF, so an extraction here is
# written to DELAY_SPEF and read back.
if {[info exists ::env(DELAY_EXTRACT)] && $::env(DELAY_EXTRACT) ne ""} {
  extract_parasitics -ext_model_file $::env(DELAY_EXTRACT)
  write_spef $::env(DELAY_SPEF)
  set parasitics "extracted here from the routed wires with [file tail $::env(DELAY_EXTRACT)]"
}
if {[info exists ::env(DELAY_SPEF)] && $::env(DELAY_SPEF) ne ""} {
  read_spef $::env(DELAY_SPEF)
  if {![info exists parasitics]} {
    set parasitics "extracted, read from [file tail $::env(DELAY_SPEF)]"
  }
} elseif {[info exists ::env(DELAY_NETLIST)] && $::env(DELAY_NETLIST) ne ""} {
  set parasitics "none, netlist only"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, not for sign-off"
}
puts "delay line: [file tail $design], $corner corner[expr {$corner eq "slow" ? ", OCV $derate" : ""}], parasitics $parasitics"

# arrival of the stimulus alone, since unclocked arrivals also reach the strobe root
proc arrival {pin kind edge} {
  sta::redirect_string_begin
  sta::report_arrival -digits 5 [get_pins $pin]
  set report [sta::redirect_string_end]
  if {![regexp {\(stimulus \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $report -> \
      rise_min rise_max fall_min fall_max]} {
    error "no arrival at $pin"
  }
  return [set ${edge}_$kind]
}

# minimum pulse width of a Liberty pin, rise for a high pulse and fall for a low one
proc min_pulse_width {library cell pin edge slew} {
  set text [read [open $library]]
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} {
    set start [string first "cell ($cell)" $text]
  }
  set pin_start [string first "pin ($pin)" $text $start]
  set check [string first "timing_type : min_pulse_width" $text $pin_start]
  set next_pin [string first "pin (" $text [expr {$pin_start + 1}]]
  if {$start < 0 || $pin_start < 0 || $check < 0 || ($next_pin > 0 && $check > $next_pin)} {
    error "no minimum pulse width for $cell/$pin in $library"
  }
  set table [string range $text [string first "${edge}_constraint" $text $check] end]
  regexp {index_1 \("([^"]*)"\)} $table -> index
  regexp {values \(\s*\\?\s*"([^"]*)"} $table -> values
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == [llength $index] - 1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# cells of a chain, numbered from first up
proc chain_length {pattern first} {
  set index $first
  while {[llength [get_cells -quiet [format $pattern $index]]] == 1} {
    incr index
  }
  return [expr {$index - $first}]
}

set failures 0

# data lines
puts ""
puts [format "%-8s %5s %10s %10s %15s %15s" lane cells "span rise" "span fall" "step rise, tap" "step fall, tap"]
set lines 0
for {set group 0} {$group < 4} {incr group} {
  for {set lane 0} {$lane < 8} {incr lane} {
    set line "u_core.group\\\[$group\\\].lane\\\[$lane\\\].u_lane.u_delay"
    set cells [chain_length "$line\\\[%d\\\].u_cell.u_delay" 1]
    if {$cells == 0} {
      error "no delay cells in group $group lane $lane"
    }
    set result {}
    foreach edge {rise fall} {
      set kind [expr {$corner eq "fast" ? "min" : "max"}]
      set previous [arrival "$line\\\[1\\\].u_cell.u_delay/A" $kind $edge]
      set start $previous
      set worst 0.0
      set worst_tap 0
      for {set tap 1} {$tap <= $cells} {incr tap} {
        set now [arrival "$line\\\[$tap\\\].u_cell.u_delay/X" $kind $edge]
        if {$now - $previous > $worst} {
          set worst [expr {$now - $previous}]
          set worst_tap $tap
        }
        set previous $now
      }
      lappend result [expr {$previous - $start}] $worst $worst_tap
    }
    lassign $result span_rise worst_rise tap_rise span_fall worst_fall tap_fall
    set flag ""
    if {$corner eq "fast" && min($span_rise, $span_fall) < $span_limit} {
      set flag "  span under $span_limit ns"
    }
    if {$corner eq "slow" && max($worst_rise, $worst_fall) >= $step_limit} {
      set flag "  step not under [expr {$step_limit * 1000}] ps"
    }
    if {$flag ne ""} {
      incr failures
    }
    puts [format "%-8s %5d %10.3f %10.3f %10.3f %4d %10.3f %4d%s" "dq$group\[$lane\]" $cells \
      $span_rise $span_fall $worst_rise $tap_rise $worst_fall $tap_fall $flag]
    incr lines
  }
}
if {$lines != 32} {
  error "found $lines DQ lines, not 32"
}

# strobe lines and the detector's pulse
puts ""
puts [format "%-8s %5s %12s %12s %10s %10s" strobe cells "rise to clk" "fall to clk" "pulse" "min width"]
for {set group 0} {$group < 4} {incr group} {
  set cells [chain_length "u_core.group\\\[$group\\\].u_strobe.u_delay\\\[%d\\\].u_cell.u_delay" 0]
  set detector [get_cells -quiet -hier "*group?$group?.u_strobe.gate_open*"]
  if {$cells == 0 || [llength $detector] != 1} {
    error "no strobe line or detector in group $group"
  }
  set clock_pin "[get_full_name $detector]/CLK"

  # Each pin edge comes from the pad edge that its arrival shows. The trailing
  # edge is taken early and the leading edge late, so that OCV narrows the pulse.
  foreach edge {rise fall} {
    set early_arrival [arrival $clock_pin min $edge]
    set late_arrival [arrival $clock_pin max $edge]
    if {$late_arrival > $edge_offset / 2} {
      set from_fall [list $edge [expr {$early_arrival - $edge_offset}]]
    } else {
      set from_rise [list $edge $late_arrival]
    }
  }
  lassign $from_rise leading rise_delay
  lassign $from_fall trailing fall_delay
  set width [expr {$pulse_high + $fall_delay - $rise_delay}]

  set slew [get_property [get_pins $clock_pin] slew_max]
  set master [get_property $detector ref_name]
  set limit [min_pulse_width $cell_lib $master CLK $leading $slew]
  set flag ""
  if {$width <= $limit} {
    set flag "  pulse too narrow"
    incr failures
  }
  puts [format "%-8s %5d %12.3f %12.3f %10.3f %10.3f%s" "dqs$group" $cells $rise_delay $fall_delay \
    $width $limit $flag]
}
puts ""
puts "span at least $span_limit ns at fast, step under [expr {$step_limit * 1000}] ps at slow with OCV,\
  a [format %.1f $pulse_high] ns pulse above the detector's minimum width"
puts "DELAY [expr {$failures == 0 ? "PASS" : "FAIL"}] $corner, $failures failing lines, parasitics $parasitics"
if {$failures} {
  exit 1
}
