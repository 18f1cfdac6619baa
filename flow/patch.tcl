# set-up of the patched copy of release 1.2
source $::env(FLOW_SETUP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc patch_fail {message} {
  puts "PATCH FAIL: $message"
  exit 1
}

# register that drives a net, through buffers
proc source_register {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      patch_fail "nothing drives [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      return [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The edits name cells of the base layout, so each one checks the register
# behind the pin first and stops on a base that differs.
set report [open $build/reports/patch.txt w]
puts $report "cell pin register old_net tie tie_net distance_um"
set touched {}
set used {}
foreach {cell pin register} $::env(PATCH_TIES) {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    patch_fail "no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  set found [source_register $old_net]
  if {$found ne $register} {
    patch_fail "$cell/$pin is driven from $found, not $register"
  }

  # nearest spare tie cell not taken by an earlier edit
  set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ne "sg13g2_tielo" || ![string match spare_* [$tie getName]]} continue
    if {[$tie getName] in $used} continue
    set box [[$tie findITerm L_LO] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    patch_fail "no spare tie cell left for $cell/$pin"
  }
  lappend used [$best getName]
  set tie_net [[$best findITerm L_LO] getNet]

  # the spare tie nets are dont_touch, so that no repair takes them
  $iterm disconnect
  $tie_net setDoNotTouch 0
  $iterm connect $tie_net
  $tie_net setDoNotTouch 1
  lappend touched [$old_net getName] [$tie_net getName]
  puts $report [format "%s %s %s %s %s %s %.1f" $cell $pin $register [$old_net getName] [$best getName] \
    [$tie_net getName] [expr {$best_distance / double($dbu)}]]
}
close $report

# the touched nets lose their wires, and the router's own session lays them anew
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list_file [open $build/patch_nets.txt w]
puts $list_file [join $touched \n]
close $list_file
puts "patch: [llength $used] pins tied, [llength $touched] nets to route"

write_db $build/6_1_patch.odb
write_def $build/6_1_patch.def
