set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

set_max_fanout 8 [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source $flow_dir/scan.tcl
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
write_db $build/3_1_place_global.odb
write_def $build/3_1_place_global.def

# The status outputs carry 8 ns of board delay and 10 pF, so the flop that
# drives each one stands just inside the core below its pad.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [expr {round($::env(ROW_HEIGHT) * [$block getDbUnitsPerMicron])}]
# Repair in a larger die can put inverter pairs between them, which move too.
foreach {port pad flop} [status_flops] {
  set x [[$pad getBBox] xCenter]
  set y [expr {[$core yMax] - 2 * $row_height}]
  $flop setLocation $x $y
  set net [[$pad findITerm c2p] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver eq $flop} break
    $driver setLocation $x $y
    set net [[$driver findITerm A] getNet]
  }
  puts "place: [$flop getName] below the pad of $port"
}

# The spare tap-mux inputs share the one tie cell that synthesis leaves, and
# their muxes are kept under dont_touch, so repair alone cannot split the net.
# The muxes are freed while every load gets a tie cell of its own.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$cell isDoNotTouch]} {
        $cell setDoNotTouch 0
        lappend held $cell
      }
    }
  }
}
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
foreach cell $held {
  $cell setDoNotTouch 1
}

# test_mode's pad drives muxes in every band, so a buffer beside the pad keeps
# the pad's own output within its slew limit
set pad [$block findInst u_pad_test_mode]
set pad_box [$pad getBBox]
set dbu [$block getDbUnitsPerMicron]
set buffer_x [expr {([$core xMax] - 10 * $row_height) / double($dbu)}]
set buffer_y [expr {[$pad_box yCenter] / double($dbu)}]
insert_buffer -buffer_cell sg13g2_buf_8 -net [[[$pad findITerm p2c] getNet] getName] \
  -location [list $buffer_x $buffer_y] -buffer_name test_mode_buffer -net_name test_mode_buffered

source $flow_dir/spares.tcl

# an endpoint without a constraint stops the flow
estimate_parasitics -placement
check_setup -unconstrained_endpoints > $build/reports/3_unconstrained.rpt
if {[file size $build/reports/3_unconstrained.rpt] > 0} {
  error "unconstrained endpoints, see reports/3_unconstrained.rpt"
}

repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source $flow_dir/checks.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $build/reports/3_place_slack.rpt
report_tns -digits 3 >> $build/reports/3_place_slack.rpt
report_worst_slack -min -digits 3 >> $build/reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/3_place_paths.rpt
report_design_area >> $build/reports/3_place_slack.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
