source [file dirname [info script]]/views_corners.tcl

# CORR_CORNERS is "slow fast" as the flow's sessions load them, or one
# corner as sign-off loads it, CORR_CELLS names whose standard-cell Liberty
# is read (kit or platform), and CORR_SPEF serves every corner loaded unless
# CORR_SPEF_SLOW and CORR_SPEF_FAST give one each.
set corners $::env(CORR_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner $::env(CORR_CELLS)] {
      read_liberty -corner $corner $library
    }
  }
} else {
  read_corner_libraries $corners $::env(CORR_CELLS)
}

read_verilog $::env(CORR_NETLIST)
link_design leveler

if {[info exists ::env(CORR_SPEF_SLOW)]} {
  read_spef -corner slow $::env(CORR_SPEF_SLOW)
  read_spef -corner fast $::env(CORR_SPEF_FAST)
} else {
  read_spef $::env(CORR_SPEF)
}

foreach sdc $::env(CORR_SDC) {
  read_sdc $sdc
}

# the flow's own additions to the constraints, as flow/setup.tcl makes them
if {[info exists ::env(CORR_FREE)] && $::env(CORR_FREE) ne ""} {
  foreach port $::env(CORR_FREE) {
    unset_case_analysis [get_ports $port]
  }
  if {"scan_en" in $::env(CORR_FREE)} {
    set_max_delay -ignore_clock_latency 25.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  }
}
set_propagated_clock [all_clocks]

# every endpoint's hold at fast in place of the worst paths
if {[info exists ::env(CORR_ENDPOINTS)]} {
  source [file dirname [file normalize [info script]]]/hold_endpoints.tcl
  write_hold_endpoints $::env(CORR_ENDPOINTS) [expr {[llength $corners] > 1 ? "fast" : ""}]
  exit 0
}

report_checks -path_delay max -digits 4 -fields {capacitance slew input_pin}
report_checks -path_delay min -digits 4 -fields {capacitance slew input_pin}
report_checks -path_delay max -group_path_count 10 -format end -digits 4
report_checks -path_delay min -group_path_count 10 -format end -digits 4
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [get_scenes $corner] : [get_scenes *]}]
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
    lappend slacks [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
  puts "correlation $::env(CORR_NAME) $corner setup [lindex $slacks 0] hold [lindex $slacks 2] at [lindex $slacks 1] and [lindex $slacks 3]"
}
