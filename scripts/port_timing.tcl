source [file dirname [info script]]/views_corners.tcl

# one corner a session, as sign-off reads it
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
read_corner_libraries $corner platform
read_verilog $::env(PORT_NETLIST)
link_design leveler
read_spef $::env(PORT_SPEF)
foreach sdc $::env(PORT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The constraints are read a second time in an interpreter of their own,
# whose timing commands only note what each names for a port, because the
# timer cannot give back an input delay, a load or a case value by port. A
# command that is not known there stops the session.
array set facts {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set facts($name) [dict create clock - max - min - load - case - bound - false_setup 0 false_hold 0 clock_source 0]
}

proc note {name key value} {
  global facts
  if {![info exists facts($name)]} {
    error "constraint on unknown port $name"
  }
  if {$key eq "clock" && [dict get $facts($name) clock] ne "-" && [dict get $facts($name) clock] ne $value} {
    set value [dict get $facts($name) clock],$value
  }
  dict set facts($name) $key $value
}

proc named_ports {objects} {
  set names {}
  foreach object $objects {
    if {[string match port:* $object]} {
      lappend names [string range $object 5 end]
    }
  }
  return $names
}

proc constraint_ports {args} {
  set names {}
  foreach port [get_ports {*}$args] {
    lappend names port:[get_full_name $port]
  }
  return $names
}

proc constraint_inputs {args} {
  set names {}
  foreach port [all_inputs] {
    lappend names port:[get_full_name $port]
  }
  return $names
}

proc constraint_objects {kind args} {
  set names {}
  foreach pattern [lsearch -all -inline -not -glob $args -*] {
    foreach name $pattern {
      lappend names $kind:$name
    }
  }
  return $names
}

set valued_options {-clock -from -to -through -name -period -waveform -lib_cell -pin -source}

proc record {command args} {
  global valued_options
  set options [dict create]
  set values {}
  while {[llength $args]} {
    set args [lassign $args word]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $valued_options} {
        set args [lassign $args value]
        dict set options $word $value
      } else {
        dict set options $word 1
      }
    } else {
      lappend values $word
    }
  }
  set objects [concat {*}[lrange $values 1 end]]
  set number [lindex $values 0]
  switch -- $command {
    create_clock {
      foreach name [named_ports [concat {*}$values]] {
        note $name clock_source 1
      }
    }
    set_input_delay - set_output_delay {
      set clock [string map {clock: ""} [dict get $options -clock]]
      foreach name [named_ports $objects] {
        note $name clock $clock
        foreach limit {max min} {
          if {[dict exists $options -$limit] || !([dict exists $options -max] || [dict exists $options -min])} {
            note $name $limit $number
          }
        }
      }
    }
    set_load {
      foreach name [named_ports $objects] {
        note $name load $number
      }
    }
    set_case_analysis {
      foreach name [named_ports $objects] {
        note $name case $number
      }
    }
    set_max_delay {
      foreach side {-from -to} {
        if {[dict exists $options $side]} {
          foreach name [named_ports [dict get $options $side]] {
            note $name bound $number
          }
        }
      }
    }
    set_false_path {
      set checks {}
      foreach check {setup hold} {
        if {[dict exists $options -$check] || !([dict exists $options -setup] || [dict exists $options -hold])} {
          lappend checks $check
        }
      }
      foreach side {-from -to} {
        if {[dict exists $options $side]} {
          foreach name [named_ports [dict get $options $side]] {
            foreach check $checks {
              note $name false_$check 1
            }
          }
        }
      }
    }
  }
}

interp create constraints
foreach command {create_clock set_input_delay set_output_delay set_load set_case_analysis set_max_delay set_false_path} {
  interp alias constraints $command {} record $command
}
# no port figure depends on these
foreach command {set_clock_uncertainty set_driving_cell set_timing_derate set_multicycle_path} {
  interp alias constraints $command {} list
}
interp alias constraints get_ports {} constraint_ports
interp alias constraints all_inputs {} constraint_inputs
interp alias constraints get_clocks {} constraint_objects clock
interp alias constraints get_cells {} constraint_objects cell
interp alias constraints get_pins {} constraint_objects pin
foreach sdc $::env(PORT_SDC) {
  constraints eval [list source $sdc]
}

puts "port_timing mode $mode corner $corner netlist $::env(PORT_NETLIST) spef $::env(PORT_SPEF) sdc [join $::env(PORT_SDC) ,]"

# worst slack of the paths from each input and to each output
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set side [expr {$direction eq "output" ? "-to" : "-from"}]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths $side $port -path_delay $delay -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend slacks none
    } else {
      lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
    }
  }
  puts "port $name dir $direction $facts($name) setup [lindex $slacks 0] hold [lindex $slacks 1]"
  incr count
}
puts "port_timing end ports $count"
