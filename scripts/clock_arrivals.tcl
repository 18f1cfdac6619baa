source [file dirname [file normalize [info script]]]/../flow/setup.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_ARRIVALS_SPEF)]} {
  foreach corner {slow fast} spef $::env(CLOCK_ARRIVALS_SPEF) {
    read_spef -corner $corner $spef
  }
} else {
  # the tree stage's estimates, or the platform's wire values alone
  if {$::env(CLOCK_ARRIVALS_MODEL) eq "tree" && [info procs clock_estimates] ne ""} {
    clock_estimates 1
  }
  estimate_parasitics -placement
}

proc pin_of {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# every pin on the tree of clk from its pad, with its depth in cells
set out [open $::env(CLOCK_ARRIVALS_OUT) w]
puts $out "pin\tmaster\tdepth\tfanout\tslow_late\tfast_early\tslow_slew\tdriver"
set pad_out [[[ord::get_db_block] findInst u_pad_clk] findITerm p2c]
set queue [list [list [$pad_out getNet] 1 u_pad_clk/p2c]]
set pins 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth driver
  set queue [lrange $queue 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr fanout }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [pin_of $iterm]
    puts $out [format "%s\t%s\t%d\t%d\t%.4f\t%.4f\t%.4f\t%s" [get_full_name $pin] $master $depth $fanout \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise] $driver]
    incr pins
    if {![regexp {^sg13g2_(buf|dlygate|slgcp)} $master]} continue
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set pin [pin_of $candidate]
        puts $out [format "%s\t%s\t%d\t%d\t%.4f\t%.4f\t%.4f\t-" [get_full_name $pin] $master $depth 0 \
          [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
        lappend queue [list [$candidate getNet] [expr {$depth + 1}] [get_full_name $pin]]
      }
    }
  }
}
close $out
puts "clock_arrivals: $pins clock pins"
