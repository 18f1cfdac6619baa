proc fail {reason} {
  puts "CLOCK_POWER FAIL $reason"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path] || [file size $path] == 0} {
      fail "$path is missing or empty"
    }
  }
  return $::env($name)
}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc listed {names} {
  if {[llength $names] == 0} {
    return -
  }
  return [join $names ,]
}

proc femto {farads} {
  return [format %.6f [expr {$farads * 1e15}]]
}

proc cell_class {inst master} {
  if {[string match sg13g2_buf_* $master]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $master]} {
    return inverter
  }
  if {[string match sg13g2_slgcp_* $master]} {
    if {[regexp {_copy[0-9]+$} $inst]} {
      return gate_copy
    }
    return gate
  }
  if {[string match sg13g2_mux* $master]} {
    return mux
  }
  if {[string match sg13g2_dlygate* $master]} {
    return delay
  }
  return other
}

proc cell_size {master} {
  if {[regexp {_([0-9]+)$} $master -> size]} {
    return $size
  }
  return -
}

set liberty [input CLOCK_POWER_LIBERTY]
set odb [input CLOCK_POWER_ODB]
set spef [input CLOCK_POWER_SPEF]
set ports [input CLOCK_POWER_PORTS]
set activity [input CLOCK_POWER_ACTIVITY]
set mode [input CLOCK_POWER_MODE]
if {![info exists ::env(CLOCK_POWER_TSV)]} {
  fail "CLOCK_POWER_TSV is not set"
}
set tsv $::env(CLOCK_POWER_TSV)

# the power session's setup: no clocks, every pin on its simulated activity
if {[catch {
  foreach lib $liberty {
    read_liberty $lib
  }
  read_db $odb
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $ports
  # sign-off's activity file keeps its table in this namespace
  namespace eval ::so {}
  source $activity
} message]} {
  fail "loading the run: $message"
}
set scene [sta::cmd_scene]

# every instance that drives a net must have a timing model
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst -filter "direction == output"]] > 0} {
    fail "[plain $inst] ([get_property $inst ref_name]) has no liberty cell"
  }
}

# activities as the power figures used them
array set density {}
array set duty {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  lassign [get_property $pin activity] density([plain $pin]) duty([plain $pin])
}

# Registers' own internal power with only the clock toggling. Every other
# pin's density is set to zero with its duty kept, so the state-dependent
# tables stay as they were. This runs before the clocks are defined because
# a pin on a defined clock takes its clock's activity in place of the
# simulated one.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [plain $pin] 1
}
set registers {}
set held {}
foreach register [all_registers -cells] {
  if {[string match RM_* [get_property $register ref_name]]} continue
  set clock_pin ""
  foreach pin [get_pins -of_objects $register] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[dict exists $clock_pins [plain $pin]]} {
      if {$clock_pin eq ""} {
        set clock_pin $pin
      }
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
  if {$clock_pin eq ""} {
    fail "register [plain $register] has no connected clock pin"
  }
  lappend registers [list $register $clock_pin]
}
# Every duty is read before any density is set, because the first query
# after a change propagates every activity again.
foreach {pin pin_duty} $held {
  sta::set_power_pin_activity $pin 0 $pin_duty
}
array set clock_internal {}
foreach entry $registers {
  set register [lindex $entry 0]
  set clock_internal([plain $register]) [lindex [sta::instance_power $register $scene] 0]
}

# functional mode's clocks and case values
if {[catch {source $mode} message]} {
  fail "reading $mode: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$mode defines no clock"
}

# Clock network as the power groups count it: every output pin of the
# instance carries a clock. Pads and macros have groups of their own.
set members [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match sg13g2_IOPad* $master] || [string match RM_* $master]} continue
  set outputs {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[$pin net] ne "NULL"} {
      lappend outputs $pin
    }
  }
  if {[llength $outputs] == 0} continue
  set clocked 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clocked 0
      break
    }
  }
  if {$clocked} {
    dict set members [plain $inst] [list $inst $outputs]
  }
}
if {[dict size $members] == 0} {
  fail "no instance is on a clock network"
}

# Every clock that reaches a net from its source through the network, case
# values aside. The clock muxes pass clk as well in test mode.
array set reached {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    # a port's pin gives no net, and the netlist names a port's net after it
    set net [get_nets -quiet [get_full_name $source]]
    if {[llength $net] != 1} {
      fail "no net of clock $name's source [get_full_name $source]"
    }
    lappend queue $net
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [plain $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    lappend reached($net_name) $name
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set inst_name [plain $inst]
      if {[dict exists $members $inst_name]} {
        set outputs [lindex [dict get $members $inst_name] 1]
      } elseif {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
        set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
      } else {
        continue
      }
      foreach output $outputs {
        if {[$output net] ne "NULL"} {
          lappend queue [$output net]
        }
      }
    }
  }
}

set out [open $tsv.new w]
puts $out [join {kind name master class size net driver clock clocks density duty total_ff register_ff sram_ff cell_ff \
  other_ff wire_ff register_pins sram_pins cell_pins other_pins internal_w} \t]

# cells
dict for {name entry} $members {
  lassign $entry inst outputs
  set master [get_property $inst ref_name]
  set nets [lmap pin $outputs {plain [$pin net]}]
  set clocks {}
  set all {}
  foreach pin $outputs {
    lappend clocks {*}[clock_names $pin]
    set net_name [plain [$pin net]]
    if {[info exists reached($net_name)]} {
      lappend all {*}$reached($net_name)
    }
  }
  puts $out [join [list cell $name $master [cell_class $name $master] [cell_size $master] [listed $nets] - \
    [listed [lsort -unique $clocks]] [listed [lsort -unique $all]] {*}[lrepeat 13 -]] \t]
}

# nets, each split into the load pins by kind and the wire
set net_count 0
dict for {name entry} $members {
  lassign $entry inst outputs
  set master [get_property $inst ref_name]
  foreach driver $outputs {
    set net [$driver net]
    set net_name [plain $net]
    set register_cap 0.0
    set sram_cap 0.0
    set cell_cap 0.0
    set register_pins 0
    set sram_pins 0
    set cell_pins 0
    set other_pins 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port eq "NULL"} {
        fail "load pin [plain $pin] has no liberty port"
      }
      set cap [$port capacitance $scene max]
      set load [$pin instance]
      set load_name [plain $load]
      if {[string match RM_IHPSG13_* [get_property $load ref_name]] && [string match *CLK [get_name $pin]]} {
        set sram_cap [expr {$sram_cap + $cap}]
        incr sram_pins
      } elseif {[dict exists $members $load_name]} {
        set cell_cap [expr {$cell_cap + $cap}]
        incr cell_pins
      } elseif {[dict exists $clock_pins [plain $pin]]} {
        set register_cap [expr {$register_cap + $cap}]
        incr register_pins
      } else {
        incr other_pins
      }
    }
    set total [$net capacitance $scene max]
    set pins [$net pin_capacitance $scene max]
    set other [expr {$pins - $register_cap - $sram_cap - $cell_cap}]
    if {abs($other) < 1e-21} {
      set other 0.0
    }
    set wire [expr {$total - $pins}]
    set all -
    if {[info exists reached($net_name)]} {
      set all [listed [lsort -unique $reached($net_name)]]
    }
    set pin_name [plain $driver]
    puts $out [join [list net $net_name $master - - - $pin_name [listed [clock_names $driver]] $all \
      $density($pin_name) $duty($pin_name) [femto $total] [femto $register_cap] [femto $sram_cap] [femto $cell_cap] \
      [femto $other] [femto $wire] $register_pins $sram_pins $cell_pins $other_pins -] \t]
    incr net_count
  }
}

# registers, with their clock net
foreach entry $registers {
  lassign $entry register clock_pin
  set name [plain $register]
  set master [get_property $register ref_name]
  puts $out [join [list register $name $master register [cell_size $master] [plain [$clock_pin net]] - \
    [listed [clock_names $clock_pin]] {*}[lrepeat 13 -] $clock_internal($name)] \t]
}
close $out
file rename -force $tsv.new $tsv
puts "clock_power: [dict size $members] cells, $net_count nets, [llength $registers] registers in $tsv"
