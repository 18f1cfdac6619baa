proc fail {reason} {
  puts "HOLD_CELLS FAIL $reason"
  exit 1
}

foreach variable {HOLD_CELLS_LIST HOLD_CELLS_MODE HOLD_CELLS_SPEF HOLD_CELLS_OUT FLOW_INPUT_DB} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(HOLD_CELLS_LIST) $::env(HOLD_CELLS_SPEF) $::env(FLOW_INPUT_DB)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
set mode $::env(HOLD_CELLS_MODE)

if {[catch {source [file dirname [file normalize [info script]]]/../flow/setup.tcl} error]} {
  fail "setup: $error"
}
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(HOLD_CELLS_SPEF)
set block [ord::get_db_block]

# cells of this mode's stages
set list_file [open $::env(HOLD_CELLS_LIST)]
gets $list_file header
set cells {}
while {[gets $list_file line] >= 0} {
  lassign [split $line \t] name stage cell_mode
  if {$cell_mode eq $mode} {
    lappend cells $name
  }
}
close $list_file
if {[llength $cells] == 0} {
  fail "no hold cells of mode $mode in $::env(HOLD_CELLS_LIST)"
}

proc sta_pin {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_register {master} {
  return [regexp {^sg13g2_(sdf|df|dll|dlh)} $master]
}

# endpoint class of one register, macro or pad pin
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return "SRAM input"
  }
  if {[string match sg13g2_IOPad* $master]} {
    return "output port"
  }
  if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
    return "clock gate enable"
  }
  if {$pin eq "RESET_B" || [string match *reset_sync* $name]} {
    return "reset"
  }
  if {[string match u_core.u_ring.* $name]} {
    return "ring"
  }
  if {$pin in {SCD SCE} || [string match scan_lockup* $name]} {
    return "scan input"
  }
  return "functional data"
}

# Follow a cell's output through buffers and logic to the register, macro
# and pad pins that it feeds; the visit limit stops a walk into a wide cone.
proc fed_classes {inst} {
  set found {}
  set nets [list [[output_of $inst] getNet]]
  set seen {}
  while {[llength $nets] > 0 && [dict size $seen] < 2000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[[$sink getMaster] getType] eq "BLOCK" || [is_register $master] || [string match sg13g2_IOPad* $master] ||
          [string match *lgcp* $master]} {
        dict set found [pin_class $iterm] 1
        continue
      }
      set output [output_of $sink]
      if {$output ne ""} {
        lappend nets [$output getNet]
      }
    }
  }
  set classes [dict keys $found]
  if {[llength $classes] == 0} {
    return {none}
  }
  return $classes
}

# The branch of a clock pin: its net's drivers up through buffers and
# inverters, to the first clock gate, clock mux or pad.
proc branch_of {iterm} {
  global branch_cache
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "unclocked"
  }
  set start [$net getName]
  if {[info exists branch_cache($start)]} {
    return $branch_cache($start)
  }
  set branch ""
  for {set depth 0} {$depth < 100 && $branch eq ""} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set branch "port [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_IOPad* $master]} {
      set pad_net [[$inst findITerm pad] getNet]
      set branch "pad [expr {$pad_net eq "NULL" ? [$inst getName] : [$pad_net getName]}]"
    } else {
      set branch [string map {\\ {}} [$inst getName]]
    }
  }
  set branch_cache($start) $branch
  return $branch
}

# clock pin of a launch or capture cell
proc clock_pin {inst data_pin} {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return [$inst findITerm "[string index $data_pin 0]_CLK"]
  }
  foreach pin {CLK GATE_N GATE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc arrival_ns {iterm} {
  if {[catch {get_property [sta_pin $iterm] arrival_min_rise} arrival] || $arrival eq ""} {
    return ""
  }
  return $arrival
}

# the repaired path through each cell, in this mode, at the fast corner
set out [open $::env(HOLD_CELLS_OUT).new w]
puts $out [join {cell mode class classes endpoint slack start launch_branch capture_branch skew} \t]
set traced 0
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is not in $::env(FLOW_INPUT_DB)"
  }
  set output [output_of $inst]
  if {$output eq ""} {
    fail "$name drives nothing"
  }
  set classes [fed_classes $inst]
  set class [lindex $classes 0]
  foreach candidate {reset ring {SRAM input} {scan input} {functional data} {clock gate enable} {output port}} {
    if {$candidate in $classes} {
      set class $candidate
      break
    }
  }

  set slack ""
  set endpoint ""
  set start ""
  set launch_branch ""
  set capture_branch ""
  set skew ""
  if {![catch {find_timing_paths -through [sta_pin $output] -path_delay min -corner fast -group_path_count 1} ends] &&
      [llength $ends] > 0} {
    set end [lindex $ends 0]
    set slack [format %.4f [expr {[$end slack] * 1e9}]]
    set end_pin [$end pin]
    set endpoint [get_full_name $end_pin]
    set start_pin [$end startpoint]
    set start [get_full_name $start_pin]
    set capture_inst [$block findInst [get_full_name [$end_pin instance]]]
    set launch_inst ""
    if {[$start_pin instance] ne "NULL" && [get_full_name [$start_pin instance]] ne ""} {
      set launch_inst [$block findInst [get_full_name [$start_pin instance]]]
      if {$launch_inst eq "NULL"} {
        set launch_inst ""
      }
    }
    if {$capture_inst ne "NULL"} {
      set capture_clock [clock_pin $capture_inst [lindex [split $endpoint /] end]]
      if {$capture_clock ne "NULL"} {
        set capture_branch [branch_of $capture_clock]
      }
    } else {
      set capture_branch "port $endpoint"
    }
    if {$launch_inst ne ""} {
      set launch_clock [clock_pin $launch_inst [lindex [split $start /] end]]
      if {$launch_clock ne "NULL"} {
        set launch_branch [branch_of $launch_clock]
        set launch_arrival [arrival_ns $launch_clock]

        # capture: late clock latency of the hold check; launch: early arrival
        if {$launch_arrival ne "" && ![$end is_output_delay]} {
          set skew [format %.4f [expr {[$end target_clk_delay] * 1e9 - $launch_arrival}]]
        }
      }
    } else {
      set launch_branch "port $start"
    }
    incr traced
  }
  puts $out [join [list $name $mode $class [llength $classes] $endpoint $slack $start $launch_branch $capture_branch $skew] \t]
}
close $out
file rename -force $::env(HOLD_CELLS_OUT).new $::env(HOLD_CELLS_OUT)
puts "hold_cells: $mode, [llength $cells] cells, $traced with a hold path"
