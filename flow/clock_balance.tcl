set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# The tree of clk below its root buffer: every buffer and gate, its parent,
# and the registers that it drives. The SRAMs, the fail log's summaries and
# the status flops are clocked early on purpose and left out of the balance.
proc clock_tree_walk {{root_name clk_tree_1}} {
  global block tree_parent tree_children tree_registers tree_order tree_depth
  array unset tree_parent
  array unset tree_children
  array unset tree_registers
  array unset tree_depth
  set tree_order {}
  set root [$block findInst $root_name]
  set queue [list [list $root "" 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] inst parent depth
    set queue [lrange $queue 1 end]
    set name [$inst getName]
    lappend tree_order $name
    set tree_parent($name) $parent
    set tree_depth($name) $depth
    set tree_children($name) {}
    set tree_registers($name) {}
    foreach iterm [[[output_of $inst] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set load_name [$load getName]
      if {[regexp {^sg13g2_(buf|slgcp|dlygate)} $master] && [output_of $load] ne ""} {
        lappend tree_children($name) $load_name
        # a trim cell keeps its branch at its depth
        lappend queue [list $load $name [expr {[string match clk_trim_* $load_name] ? $depth : $depth + 1}]]
      } elseif {[string match sg13g2_sdf* $master] && ![string match *summary* $load_name] &&
                ![string match u_core.u_status.level* $load_name]} {
        lappend tree_registers($name) [pin_name $iterm]
      }
    }
  }
}

# the registers below a cell of the tree
proc registers_below {name} {
  global tree_children tree_registers
  set found $tree_registers($name)
  foreach child $tree_children($name) {
    lappend found {*}[registers_below $child]
  }
  return $found
}

proc arrivals {pins} {
  set late {}
  set early {}
  foreach name $pins {
    set pin [get_pins $name]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

proc spread_of {values} {
  set sorted [lsort -real $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

proc quantile_of {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# how far a group of registers lies from the aims, the fast corner weighed
# by the ratio of the spread targets
proc balance_cost {pins late_aim early_aim} {
  lassign [arrivals $pins] late early
  set cost 0.0
  set worst 0.0
  foreach slow $late fast $early {
    set error [expr {($slow - $late_aim) ** 2 + ($::env(CLOCK_BALANCE_FAST_WEIGHT) * ($fast - $early_aim)) ** 2}]
    set cost [expr {$cost + $error}]
    set worst [expr {max($worst, $error)}]
  }
  return [expr {$cost / [llength $pins] + $worst}]
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max_rise])}]
  }
  return $worst
}

# a delay cell ahead of a tree cell's clock input, beside it
set ::trim_count 0
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc insert_delay {inst master} {
  global block
  set input [clock_input $inst]
  set net [$input getNet]
  set name "clk_trim_[incr ::trim_count]"
  set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$inst getLocation] x y
  $trim setLocation $x $y
  $trim setPlacementStatus PLACED
  set trim_net [odb::dbNet_create $block "${name}_net"]
  $trim_net setSigType CLOCK
  [$trim findITerm A] connect $net
  [$trim findITerm X] connect $trim_net
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $trim_net
  $inst setDoNotTouch $keep
  lappend ::round_trims [list $inst $trim]
  return $trim
}
proc remove_delay {inst trim} {
  set input [clock_input $inst]
  set net [[$trim findITerm A] getNet]
  set trim_net [$input getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $net
  $inst setDoNotTouch $keep
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $trim_net
  set ::round_trims [lsearch -all -inline -not -exact $::round_trims [list $inst $trim]]
}

proc arrival_of {inst} {
  return [get_property [get_pins [pin_name [output_of $inst]]] arrival_max_rise]
}

# One round. The taps are trimmed first, by size or by a delay cell ahead of
# them, to the latest tap's arrival at slow. Then each cell below the taps,
# from the taps down, takes the size, and where its whole branch is early the
# delay cell ahead of it, that brings its registers closest to the mean
# arrival at slow and fast, within the slew aim at its loads. A parent moves
# the bulk of its branch, its children the rest. The returned cells are the
# resized and the new ones.
proc balance_round {round {root clk_tree_1} {trim_taps 1} {first_depth 3}} {
  global block tree_order tree_depth tree_children
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set delays {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set changed {}

  # taps
  clock_tree_walk $root
  set taps {}
  foreach name $tree_order {
    if {$tree_depth($name) == 2 && ![string match clk_trim_* $name]} { lappend taps [$block findInst $name] }
  }
  # the aims stay those of the first round, so that the rounds do not chase
  # their own trims
  if {![info exists ::tap_aim]} {
    set ::tap_aim 0.0
    foreach tap $taps { set ::tap_aim [expr {max($::tap_aim, [arrival_of $tap])}] }
  }
  set latest $::tap_aim
  if {!$trim_taps} { set taps {} }
  foreach tap $taps {
    set best_master [[$tap getMaster] getName]
    set best_error [expr {abs([arrival_of $tap] - $latest)}]
    if {$best_error <= $::env(CLOCK_TAP_WINDOW) / 2} continue
    set best_delay ""
    foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      foreach delay [concat [list ""] $sizes [lrange $delays 1 end]] {
        replace_cell [get_cells [$tap getName]] $size
        if {$delay ne ""} { set trim [insert_delay $tap $delay] }
        set error [expr {abs([arrival_of $tap] - $latest)}]
        set slew [worst_load_slew $tap]
        if {$delay ne ""} { remove_delay $tap $trim }
        if {$error < $best_error - 0.002 && $slew <= $::env(CLOCK_BALANCE_SLEW)} {
          set best_error $error
          set best_master $size
          set best_delay $delay
        }
      }
    }
    replace_cell [get_cells [$tap getName]] $best_master
    if {$best_delay ne ""} {
      lappend changed [[insert_delay $tap $best_delay] getName]
    }
    lappend changed [$tap getName]
    puts [format "balance: tap %s %s%s, %.3f ns from the latest" [$tap getName] $best_master \
      [expr {$best_delay eq "" ? "" : " behind $best_delay"}] [expr {[arrival_of $tap] - $latest}]]
  }

  # below the taps
  clock_tree_walk $root
  set all [registers_below $root]
  lassign [arrivals $all] late early
  if {![info exists ::late_aims($root)]} {
    set ::late_aims($root) [quantile_of $late $::env(CLOCK_BALANCE_AIM)]
    set ::early_aims($root) [quantile_of $early $::env(CLOCK_BALANCE_AIM)]
  }
  set late_aim $::late_aims($root)
  set early_aim $::early_aims($root)
  if {$root eq "clk_tree_1"} {
    set ::late_aim $late_aim
    set ::early_aim $early_aim
  }
  foreach name $tree_order {
    if {$tree_depth($name) < $first_depth || [string match clk_trim_* $name]} continue
    set inst [$block findInst $name]
    set pins [registers_below $name]
    if {[llength $pins] == 0} continue
    set best_cost [balance_cost $pins $late_aim $early_aim]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index >= 0} {
      set best_master $master
      # a cell whose loads see too slow an edge must change, whatever the cost
      if {[worst_load_slew $inst] > $::env(CLOCK_BALANCE_SLEW)} { set best_cost 1e9 }
      set largest [lsearch -exact $sizes $::env(CLOCK_BALANCE_LARGEST)]
      for {set trial 0} {$trial <= max($index, $largest)} {incr trial} {
        if {$trial == $index} continue
        replace_cell [get_cells $name] [lindex $sizes $trial]
        if {[worst_load_slew $inst] > $::env(CLOCK_BALANCE_SLEW)} continue
        set cost [balance_cost $pins $late_aim $early_aim]
        # a smaller cell wins a near tie, and a larger one must cut the
        # error by a tenth, for power
        if {$trial < $index ? $cost < $best_cost + 1e-5 : $cost < 0.9 * $best_cost} {
          set best_cost $cost
          set best_master [lindex $sizes $trial]
        }
      }
      replace_cell [get_cells $name] $best_master
      if {$best_master ne $master} { lappend changed $name }
    }

    # a delay cell where the whole branch is early
    lassign [arrivals $pins] branch_late
    if {[lindex [lsort -real $branch_late] end] > $late_aim - $::env(CLOCK_BALANCE_EARLY)} continue
    set best_delay ""
    foreach delay $delays {
      set trim [insert_delay $inst $delay]
      set cost [balance_cost $pins $late_aim $early_aim]
      remove_delay $inst $trim
      if {$cost < 0.8 * $best_cost} {
        set best_cost $cost
        set best_delay $delay
      }
    }
    if {$best_delay ne ""} {
      lappend changed [[insert_delay $inst $best_delay] getName]
    }
  }
  return $changed
}

# The SRAM clocks and the fail log's summary gates hang on their branch
# where their arrival comes closest to their advance ahead of the registers'
# aim, as at the tree stage, because balancing moves the branches under them.
# The SRAMs' advance is set at fast, CLOCK_ADVANCE_SRAM_FAST, where their
# inputs' hold need of about 0.33 ns lies; 1.0 ns at slow left some of them
# only 0.13 ns ahead at fast. The summaries keep CLOCK_ADVANCE at slow.
# Candidates are the gate's output and the buffer and delay cell outputs
# below it with room for one more load. A pin on the gate's output slows
# the gate's branch a little, which the next round evens out.
proc advance_pins {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      foreach port {A_CLK B_CLK} {
        lappend pins [$inst findITerm $port] arrival_min_rise [expr {$::early_aim - $::env(CLOCK_ADVANCE_SRAM_FAST)}]
      }
    } elseif {[string match u_core.u_fail_log.summary*u_summary_gate* [$inst getName]]} {
      lappend pins [$inst findITerm CLK] arrival_max_rise [expr {$::late_aim - $::env(CLOCK_ADVANCE)}]
    }
  }
  set nets {}
  foreach {iterm property target} $pins {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    # up to the gate
    set gate ""
    set up $net
    while {$gate eq ""} {
      set driver ""
      foreach load [$up getITerms] { if {[$load isOutputSignal]} { set driver [$load getInst] } }
      if {$driver eq ""} break
      if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} { set gate $driver; break }
      if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
      set up [[$driver findITerm A] getNet]
    }
    if {$gate eq ""} continue
    set best $net
    set best_error 1e9
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
      set candidate [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver ""
      set loads 0
      foreach load [$candidate getITerms] {
        if {[$load isOutputSignal]} { set driver [$load getInst]; continue }
        incr loads
        set load_inst [$load getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$load_inst getMaster] getName]]} {
          lappend queue [[$load_inst findITerm X] getNet]
        }
      }
      if {$candidate ne $net && $loads >= 8} continue
      # a delay cell's output is too slow an edge for a clock pin
      if {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} continue
      if {$candidate ne $net && ![within_reach $driver $iterm]} continue
      set error [expr {abs([get_property [get_pins [pin_name [output_of $driver]]] $property] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    if {$best eq $net} continue
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $best
    if {[get_property [get_pins [pin_name $iterm]] slew_max_rise] > $::env(CLOCK_BALANCE_SLEW)} {
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $keep
      continue
    }
    $inst setDoNotTouch $keep
    lappend ::round_pins $iterm $net
    lappend nets [$net getName] [$best getName]
    puts [format "balance: %s/%s on %s, %.3f ns from its aim" [$inst getName] [[$iterm getMTerm] getName] [$best getName] $best_error]
  }
  return [lsort -unique $nets]
}

proc dump_registers {file} {
  global block tree_order tree_registers tree_parent
  set out [open $file w]
  foreach name $tree_order {
    foreach pin $tree_registers($name) {
      set chain {}
      set cell $name
      while {$cell ne ""} {
        set inst [$block findInst $cell]
        set driver [get_pins "[string map {\\ {}} $cell]/[[[output_of $inst] getMTerm] getName]"]
        set chain [linsert $chain 0 [format "%s:%s@%.3f/%.3f" $cell [[$inst getMaster] getName] \
          [get_property $driver arrival_max_rise] [get_property $driver arrival_min_rise]]]
        set cell $tree_parent($cell)
      }
      lassign [arrivals [list $pin]] late early
      puts $out [format "%s\t%.4f\t%.4f\t%s" $pin $late $early [join $chain " "]]
    }
  }
  close $out
}

proc clock_spread {label {root clk_tree_1}} {
  clock_tree_walk $root
  lassign [arrivals [registers_below $root]] late early
  set late_spread [spread_of $late]
  set early_spread [spread_of $early]
  puts [format "balance: %s, %s, %d registers, slow mean %.3f spread %.3f, fast mean %.3f spread %.3f" $label $root \
    [llength $late] [mean_of $late] $late_spread [mean_of $early] $early_spread]
  # the spreads at both corners in one figure, weighed as in the cost
  return [expr {$late_spread + $::env(CLOCK_BALANCE_FAST_WEIGHT) * $early_spread}]
}

# The balance reads the kit's extraction rules, with the technology LEF's
# cut resistances and the rules' own wire resistance, as sign-off extracts.
# The flow's extraction (the platform's rules, wire resistance from the LEF)
# reads the trunk's double-width arms faster: on the first candidate build
# the taps it had trimmed to within 12 ps stood 0.18 ns apart at slow in
# sign-off's parasitics.
set ::extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# the ring's registers, behind its clock mux, on the tree builder's tree
set ring_root u_core.u_ring.u_ring_clock_mux.u_mux
proc spread_all {label} {
  return [expr {[clock_spread $label] + [clock_spread $label $::ring_root]}]
}

# The router can leave a few markers here too, which the ECO stage clears.
extract_for_timing 5_0_balance -allow_connection_faults
set spread [spread_all "routed"]
if {[info exists ::env(CLOCK_BALANCE_DRY)]} {
  set resized [balance_round 1]
  clock_spread "sized, on the routed wires before routing again ([llength $resized] resized)"
  set resized [balance_round 2]
  advance_pins
  clock_spread "sized twice ([llength $resized] resized)"
  dump_registers $build/balance_registers.tsv
  exit
}
# Legalize the given cells alone, and route again the nets of every cell
# that changed since the snapshot and the nets named.
set drc_report $build/reports/5_0_balance_drc.rpt
proc reroute {before cells nets} {
  global block drc_report
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "balance: [unroute_changed $before] cells resized or moved, their nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  extract_for_timing 5_0_balance -allow_connection_faults
}

# A round that does not shrink the spread, slow plus weighed fast, is taken
# back: sizes, delay cells and early pins as they were, routed again.
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set before [cell_snapshot]
  set ::round_trims {}
  set ::round_pins {}
  set resized [concat [balance_round $round] [balance_round $round $ring_root 0 1]]
  set moved_nets [advance_pins]
  puts "balance: round $round, [llength $resized] cells resized or new, [llength $moved_nets] nets of early clock pins changed"
  if {[llength $resized] == 0 && [llength $moved_nets] == 0} break
  reroute $before $resized $moved_nets
  set new_spread [spread_all "round $round"]
  if {$new_spread < $spread} {
    set spread $new_spread
    continue
  }

  set changed [cell_snapshot]
  set nets {}
  foreach {iterm net} $::round_pins {
    set inst [$iterm getInst]
    lappend nets [[$iterm getNet] getName] [$net getName]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $keep
  }
  foreach pair [lreverse $::round_trims] {
    lassign $pair inst trim
    lappend nets [[[$trim findITerm A] getNet] getName]
    remove_delay $inst $trim
  }
  set restored {}
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict get $changed $name] eq $state} continue
    set master [lindex $state 0]
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells [string map {\\ {}} $name]] $master
      lappend restored $name
    }
  }
  reroute $changed $restored $nets
  spread_all "round $round taken back"
  break
}

global_connect
source $flow_dir/checks.tcl
write_db $build/5_0_balance.odb
write_def $build/5_0_balance.def
