# Worst hold slack of every timed endpoint at one corner, with its
# startpoint, as a tab-separated file. A two-corner session names the corner,
# a one-corner session passes "".
proc write_hold_endpoints {file_name corner} {
  if {$corner eq ""} {
    set scope {}
  } elseif {[llength [info commands get_scenes]] > 0} {
    set scope [list -scenes [get_scenes $corner]]
  } else {
    set scope [list -corner $corner]
  }
  set paths [find_timing_paths -path_delay min {*}$scope -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack]
  set out [open $file_name.new w]
  puts $out "endpoint\tslack\tstartpoint"
  set written 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    puts $out [format "%s\t%.4f\t%s" [get_full_name [get_property $path endpoint]] $slack \
      [get_full_name [get_property $path startpoint]]]
    incr written
  }
  close $out
  if {$written == 0} {
    puts "HOLD_CORRELATION FAIL no timed hold endpoint for $file_name"
    exit 1
  }
  file rename -force $file_name.new $file_name
  puts "hold endpoints: $written written to $file_name"
}
