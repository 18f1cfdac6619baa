set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# Clock gates next to their loads. The placer weighs a gate's enable and
# clock input against its one gated clock net, so a gate lands by its enable
# logic, up to a millimetre from the registers it clocks, and the tree below
# it then pays that distance again. Each gate goes to the median of the pins
# that it drives, gates that drive gates after those.
set block [ord::get_db_block]
proc gate_height {gate} {
  set height 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $gate && [string match sg13g2_slgcp* [[$load getMaster] getName]]} {
      set height [expr {max($height, [gate_height $load] + 1)}]
    }
  }
  return $height
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates [list [gate_height $inst] $inst]
  }
}
set moved 0.0
foreach item [lsort -integer -index 0 $gates] {
  set gate [lindex $item 1]
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] == 0} continue
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  lassign [$gate getLocation] x0 y0
  set moved [expr {$moved + (abs($x - $x0) + abs($y - $y0)) / 1000.0}]
  $gate setLocation $x $y
  # the tree builder may copy a gate whose loads lie apart
  $gate setDoNotTouch 0
}
puts "cts: [llength $gates] clock gates moved to their loads, [format %.0f $moved] um in all"
detailed_placement

# clk's tree by script; the tree builder then builds the strobe and ring
# clocks behind their muxes, with leaves of eight at most for the kit's
# fanout limit and a slew aim of 0.2 ns at the registers (slow corner)
source $flow_dir/clock_trunk.tcl
detailed_placement
clock_tree_synthesis -clk_nets $::trunk_builder_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -clone_clock_gates
set_propagated_clock [all_clocks]

# The status outputs are due 11.7 ns after the clock pad's edge, and the
# clock and output pads take 6.6 ns of it, so their flops are clocked at the
# root, about 2 ns ahead of the leaves.
set root_buffer ""
foreach iterm [[[[$block findInst u_pad_clk] findITerm p2c] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
set root_net [[$root_buffer findITerm X] getNet]

# They take a buffer of their own beside the root, fed from the pad as the
# root is: on the root's net, whose arms reach the hubs 1.4 mm away in the
# derivative's die, a status flop's clock slew came to about 0.23 ns at slow.
set status_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_CELL_STATUS)] clk_status]
[$status_buffer findITerm A] connect [[$root_buffer findITerm A] getNet]
set status_net [odb::dbNet_create $block clk_status_net]
$status_net setSigType CLOCK
[$status_buffer findITerm X] connect $status_net
$status_buffer setLocation [[$root_buffer getBBox] xMin] [[$root_buffer getBBox] yMin]
$status_buffer setPlacementStatus PLACED
foreach {port pad flop} [status_flops] {
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $status_net
  puts "cts: [$flop getName] on [$status_net getName]"
}
detailed_placement

# In scan shift the ring's registers take clk through the test clock mux,
# behind the ring's own short tree, and capture from the core's registers
# straight. With the mux on an early point of the clk tree they ran about
# 3 ns ahead of the core and shift hold took over 700 delay cells. The mux
# now takes clk from the buffer whose arrival plus the ring's tree comes
# closest to the core registers' mean arrival, the nearer of two alike.
estimate_parasitics -placement
proc late_arrival {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  return [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
}
# a net that takes one more clock pin must stay within the fanout limit of 8
proc has_room {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads < 8}]
}
proc clock_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_slgcp* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found [list tap $output]
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [list register $iterm]
      }
    }
  }
  return $found
}
set taps {}
set total 0.0
set registers 0
foreach item [clock_loads $root_net] {
  lassign $item kind iterm
  if {$kind eq "register"} {
    set total [expr {$total + [late_arrival $iterm]}]
    incr registers
  } elseif {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    lappend taps $iterm
  }
}
set core_latency [expr {$total / $registers}]
set mux [$block findInst u_core.u_ring.u_ring_clock_mux.u_mux]
set total 0.0
set registers 0
foreach item [clock_loads [[$mux findITerm X] getNet]] {
  lassign $item kind iterm
  if {$kind eq "register"} {
    set total [expr {$total + [late_arrival $iterm]}]
    incr registers
  }
}
set ring_tree [expr {$total / $registers - [late_arrival [$mux findITerm A0]]}]
lassign [$mux getLocation] mux_x mux_y
set best_cost 1e9
foreach tap $taps {
  if {![has_room [$tap getNet]]} continue
  lassign [[$tap getInst] getLocation] x y
  set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / 1000.0}]
  set cost [expr {abs([late_arrival $tap] + $ring_tree - $core_latency) + $distance * 0.0002}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best_tap $tap
  }
}
set mux_clock [$mux findITerm A1]
$mux setDoNotTouch 0
$mux_clock disconnect
$mux_clock connect [$best_tap getNet]
$mux setDoNotTouch 1
puts [format "cts: ring mux takes clk from %s at %.3f ns, ring tree %.3f ns, core registers %.3f ns" \
  [[$best_tap getNet] getName] [late_arrival $best_tap] $ring_tree $core_latency]

# The SRAMs need about 0.33 ns of hold on their inputs at the fast corner,
# against 0.1 ns for a flop, so each data and address pin took several delay
# cells. The fail log's summary registers copy the checkers' registers with
# no logic between. Each of these clock pins moves up its branch, behind the
# same clock gate, to the buffer whose arrival comes closest to
# CLOCK_ADVANCE_SRAM or CLOCK_ADVANCE (slow corner) ahead of its own. The
# SRAMs' read data and the summaries then leave that much earlier, and the
# SRAMs' write inputs, with 5 ns to spare, arrive that much later against it.
# A branch's buffer may stand far from the pin: a log SRAM's clock pin on
# the far side of its macro, hung on a buf_1 in the channel above it, came to
# a 1.66 ns slew at slow. CLOCK_ADVANCE_REACH bounds the distance.
set advanced {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    foreach port {A_CLK B_CLK} {
      lappend advanced [$inst findITerm $port] $::env(CLOCK_ADVANCE_SRAM)
    }
  } elseif {[string match u_core.u_fail_log.summary*u_summary_gate* [$inst getName]]} {
    lappend advanced [$inst findITerm CLK] $::env(CLOCK_ADVANCE)
  }
}
foreach {clock_pin advance} $advanced {
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set inst [$clock_pin getInst]
  set port [[$clock_pin getMTerm] getName]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set target [expr {[late_arrival $clock_pin] - $advance}]
  set best [$clock_pin getNet]
  set best_error $advance
  set net [$clock_pin getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set upstream ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream $iterm
      }
    }
    # a gate's own output is left to the buffer beside it: a clock pin there
    # would slow every register behind the gate
    if {$upstream eq "" || ![string match sg13g2_buf* [[[$upstream getInst] getMaster] getName]]} break
    set error [expr {abs([late_arrival $upstream] - $target)}]
    if {$error < $best_error && [has_room $net] && [within_reach [$upstream getInst] $clock_pin]} {
      set best_error $error
      set best $net
    }
  }
  if {$best ne [$clock_pin getNet]} {
    set from [late_arrival $clock_pin]
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "cts: %s/%s on %s, %.3f ns earlier" [$inst getName] $port [$best getName] \
      [expr {$from - [late_arrival $clock_pin]}]]
  }
  $inst setDoNotTouch $dont_touch
}

# port budgets follow the tree: read the constraints again before repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Setup alone: the placement estimates read hold up to 0.2 ns above sign-off
# at the fast corner (run record Timer correlation, Hold by endpoint), so
# hold is repaired on the routed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
source $flow_dir/checks.tcl

report_worst_slack -max -digits 3 > $build/reports/4_cts_slack.rpt
report_tns -digits 3 >> $build/reports/4_cts_slack.rpt
report_worst_slack -min -digits 3 >> $build/reports/4_cts_slack.rpt
report_clock_skew >> $build/reports/4_cts_slack.rpt

write_db $build/4_cts.odb
write_def $build/4_cts.def
