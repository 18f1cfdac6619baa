set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# libraries
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/$::env(LOG_MACRO).lef

# The cells' Liberty is the platform's revision, which sign-off times with;
# the kit's newer one reads about 30 ps less setup at slow.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/$::env(LOG_MACRO)_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/$::env(LOG_MACRO)_fast_1p32V_m55C.lib

# design
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} elseif {[info exists ::env(FLOW_INPUT_DEF)]} {
  read_def $::env(FLOW_INPUT_DEF)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design leveler
}

# a constraint that matches nothing stops the flow
proc read_constraints {} {
  foreach query {get_ports get_pins get_nets get_cells get_clocks} {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [flow_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  foreach query {get_ports get_pins get_nets get_cells get_clocks} {
    rename ::$query {}
    rename ::flow_$query ::$query
  }

  # Scan enable and BIST mode stay free in layout, so that shift and BIST
  # paths are placed and repaired with the functional ones.
  foreach port $::env(FLOW_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
  }

  # Every sign-off mode holds scan enable by case analysis, so only the chain
  # paths that it opens are timed there. Its own fanout gets half a shift
  # cycle and no hold check here: held to the tester's 1 to 5 ns against a
  # 4 ns tree, repair delayed all 7,300 scan enable pins for hold and then
  # missed setup on them.
  if {"scan_en" in $::env(FLOW_FREE_PORTS)} {
    set_max_delay -ignore_clock_latency 25.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  }
}
read_constraints

# core side of a pad pin
proc pad_net {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      return [$pad findITerm $pin]
    }
  }
  error "no pad carries $port"
}

# status ports: port, pad and the flop behind any buffers or inverter pairs
proc status_flops {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {sts_done sts_fail sts_alert} {
    set pad ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad [$iterm getInst]
      }
    }
    set net [[$pad findITerm c2p] getNet]
    set flop ""
    while {$flop eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "nothing drives the pad of $port"
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        set flop $driver
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        error "$master drives the pad of $port"
      }
    }
    lappend found $port $pad $flop
  }
  return $found
}

source $platform/setRC.tcl
foreach hook [expr {[info exists ::env(FLOW_TOOL_HOOKS)] ? $::env(FLOW_TOOL_HOOKS) : {}}] {
  source $hook
}

# Extraction for timing: the platform's rules with wire resistance from the
# technology LEF, or the rules that a stage names in ::extraction_rules,
# capacitance scaled by 1.12 at slow and 0.88 at fast, and
# the port nets left out. The extractor puts 1.5 pF of bond pad and pad pin
# shapes on each port net, which sign-off does not count, and which added
# 1.5 ns to the clock's insertion and 3 ns to the command inputs. The whole
# extraction stays in NAME.spef, the timed one per corner in NAME_CORNER.spef.
proc extract_for_timing {name args} {
  global build platform
  if {[info exists ::extraction_rules]} {
    extract_parasitics -ext_model_file $::extraction_rules {*}$args
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res {*}$args
  }
  write_spef $build/$name.spef
  set block [ord::get_db_block]
  set port_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
      lappend port_nets [[$bterm getNet] getName]
    }
  }
  set timed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $port_nets} {
      lappend timed_nets [$net getName]
    }
  }
  write_spef -nets $timed_nets $build/${name}_timed.spef
  set spef_file [open $build/${name}_timed.spef]
  set spef_text [read $spef_file]
  close $spef_file
  file delete $build/${name}_timed.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set corner_file [open $build/${name}_$corner.spef w]
    puts -nonewline $corner_file [regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $scale PF"]
    close $corner_file
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

# Router markers left after a detailed route, as {nets cells box} each: the
# nets it names, and the cells it names or that stand on those nets within
# 2 um of its box.
proc router_markers {drc_report} {
  set block [ord::get_db_block]
  set markers {}
  if {![file exists $drc_report]} {
    return $markers
  }
  set marker_file [open $drc_report]
  set marker_text [read $marker_file]
  close $marker_file
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker_text] {
    set nets {}
    set cells {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets [string map {\\ {}} $name]
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        lappend cells [string map {\\ {}} $name]
      }
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box xMax] >= ($x0 - 2.0) * 1000 && [$box xMin] <= ($x1 + 2.0) * 1000 &&
            [$box yMax] >= ($y0 - 2.0) * 1000 && [$box yMin] <= ($y1 + 2.0) * 1000} {
          lappend cells [string map {\\ {}} [[$iterm getInst] getName]]
        }
      }
    }
    lappend markers [list [lsort -unique $nets] [lsort -unique $cells] [list $x0 $y0 $x1 $y1]]
  }
  return $markers
}

# Clear the router's last markers. A marker between two abutting cells comes
# back each time its net is routed again, so each round keeps a site free on
# both sides of the cells at each marker, legalizes, and routes anew every
# net of a cell that moved and every net at a marker. Once the router ends
# clean it also mends the antenna rules, which it leaves while markers stand.
proc clear_markers {drc_report rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set markers [router_markers $drc_report]
    if {[llength $markers] == 0} {
      puts "markers: none left"
      return 0
    }
    set nets {}
    set cells {}
    foreach marker $markers {
      lassign $marker marker_nets marker_cells box
      lappend nets {*}$marker_nets
      lassign [lmap value $box {expr {round($value * 1000)}}] x0 y0 x1 y1
      foreach name $marker_cells {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getType] ne "BLOCK"} {
          lappend cells $name
          continue
        }

        # A marker at a macro's pins comes back on the next pair of nets
        # there, so every net whose pin lies within 3 um is routed anew, and
        # within 12 and 27 um in the later rounds, when it came back again.
        set reach [expr {3000 * $round * $round}]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
          set pin [$iterm getBBox]
          if {[$pin xMax] >= $x0 - $reach && [$pin xMin] <= $x1 + $reach && [$pin yMax] >= $y0 - $reach && [$pin yMin] <= $y1 + $reach} {
            lappend nets [$net getName]
          }
        }
      }
    }
    set nets [lsort -unique $nets]
    set cells [lsort -unique $cells]
    puts "markers: round $round, [llength $markers] markers, nets $nets, cells $cells"
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [$inst getLocation]
    }
    set padded {}
    foreach name $cells {
      lappend padded [get_cells $name]
    }
    if {[llength $padded] > 0} {
      set_placement_padding -instances $padded -left 1 -right 1
    }
    global_route -start_incremental
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} continue
      incr moved
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "markers: $moved cells moved, [llength [lsort -unique $nets]] nets routed anew"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    if {[llength $padded] > 0} {
      set_placement_padding -instances $padded -left 0 -right 0
    }
  }
  set left [llength [router_markers $drc_report]]
  puts "markers: $left left after $rounds rounds"
  return $left
}

# The delay lines' cell is kept for the lines. The bench's delay model finds
# its lines by probing which of these cells reaches which, and a repair cell of
# the same kind on a logic path showed up there as a line that forks.
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd2_1}

# whether a clock pin may hang on a net driven from this cell: within
# CLOCK_ADVANCE_REACH um of it, or anywhere when that is empty
proc within_reach {driver clock_pin} {
  if {$::env(CLOCK_ADVANCE_REACH) eq ""} {
    return 1
  }
  set cell [$driver getBBox]
  set pin [$clock_pin getBBox]
  set distance [expr {abs([$cell xCenter] - [$pin xCenter]) + abs([$cell yCenter] - [$pin yCenter])}]
  return [expr {$distance <= $::env(CLOCK_ADVANCE_REACH) * 1000}]
}

# each cell's master and place, and the wires taken off every net of a cell
# that is new, resized or moved since such a snapshot
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
proc unroute_changed {before} {
  set touched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return $touched
}
