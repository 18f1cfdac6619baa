# worst setup and hold slack of the clocked paths from each input and to each output
proc port_slacks {} {
  foreach {direction pattern} {-from {cmd_valid cmd_pos[*] ring_en ring_in} -to {sts_done sts_fail sts_alert ring_out}} {
    foreach port [get_ports -quiet $pattern] {
      set slacks {}
      foreach delay {max min} {
        set paths [find_timing_paths $direction $port -path_delay $delay]
        if {[llength $paths] == 0} {
          lappend slacks none
        } else {
          lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
        }
      }
      puts "port [get_full_name $port] setup [lindex $slacks 0] hold [lindex $slacks 1]"
    }
  }
}
