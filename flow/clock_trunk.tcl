proc trunk_log {text} { puts "trunk: $text" }

proc is_gate {inst} { string match sg13g2_slgcp* [[$inst getMaster] getName] }

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# a clock pin onto another net, dont_touch or not
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne ""} { $iterm connect $net }
  $inst setDoNotTouch $keep
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# items are {x y weight payload}; split at the median of the wider side
# until each part holds at most size items
proc split_groups {items size {span 0}} {
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {[llength $items] <= $size && ($span == 0 || $width <= $span || [llength $items] == 1)} {
    return [list $items]
  }
  if {[llength $items] <= $size} {
    set half [expr {[llength $items] / 2}]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
      [split_groups [lrange $sorted $half end] $size $span]]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  # cut on a multiple of size, so that the parts stay full
  set half [expr {[llength $items] / 2}]
  set cut [expr {max($size, (($half + $size / 2) / $size) * $size)}]
  if {$cut >= [llength $items]} { set cut $half }
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_groups [lrange $sorted $cut end] $size $span]]
}

proc group_centre {items} {
  set sx 0.0; set sy 0.0; set sw 0.0
  foreach item $items {
    lassign $item x y w
    set sx [expr {$sx + $x * $w}]; set sy [expr {$sy + $y * $w}]; set sw [expr {$sw + $w}]
  }
  return [list [expr {int($sx / $sw)}] [expr {int($sy / $sw)}]]
}

# weighted k-means, seeded from the points farthest apart
proc kmeans {points k} {
  set centres [list [lrange [lindex $points 0] 0 1]]
  while {[llength $centres] < $k} {
    set best -1
    foreach p $points {
      lassign $p x y
      set near 1e18
      foreach c $centres {
        lassign $c cx cy
        set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$near > $best} { set best $near; set far [list $x $y] }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 100} {incr round} {
    set assign {}
    foreach p $points {
      lassign $p x y
      set best 1e18
      set i 0
      foreach c $centres {
        lassign $c cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best} { set best $d; set pick $i }
        incr i
      }
      lappend assign $pick
    }
    set new {}
    for {set i 0} {$i < $k} {incr i} {
      set members {}
      foreach p $points a $assign { if {$a == $i} { lappend members $p } }
      lappend new [expr {[llength $members] ? [group_centre $members] : [lindex $centres $i]}]
    }
    if {$new eq $centres} break
    set centres $new
  }
  return [list $centres $assign]
}

set ::trunk_count 0
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre_of [$iterm getInst]] }
  }
  error "clock net [$net getName] has no driver"
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc new_cell {master_name x y} {
  set name "clk_tree_[incr ::trunk_count]"
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}
# a buffer at (x, y), fed from net, driving a new net
proc new_buffer {master_name x y net} {
  set inst [new_cell $master_name $x $y]
  [$inst findITerm A] connect $net
  # a net and a cell of one name would clash in a Verilog netlist
  set out [new_net "[$inst getName]_net"]
  [$inst findITerm X] connect $out
  return $out
}

# Two levels of fan-out buffers from net to its sinks ({x y weight iterm}),
# always two, so that a small gate's registers wait as long as a large one's
proc fan_out {net sinks} {
  # a buffer beside the gate or slot, which is a weak driver
  lassign [driver_place $net] dx dy
  set net [new_buffer $::env(CLOCK_CELL_UPPER) $dx $dy $net]
  # leaf groups of up to eight pins within CLOCK_LEAF_SPAN um
  set leaves {}
  foreach group [split_groups $sinks 8 [expr {$::env(CLOCK_LEAF_SPAN) * 1000}]] {
    lassign [group_centre $group] x y
    lappend leaves [list $x $y [llength $group] $group]
  }
  # upper groups within CLOCK_UPPER_SPAN um, where the buffer beside the
  # slot can still drive them all
  set uppers [split_groups $leaves 8 [expr {$::env(CLOCK_UPPER_SPAN) * 1000}]]
  if {[llength $uppers] > 8} {
    set uppers [split_groups $leaves 8]
  }
  foreach upper $uppers {
    lassign [group_centre $upper] x y
    set upper_net [new_buffer $::env(CLOCK_CELL_UPPER) $x $y $net]
    foreach leaf $upper {
      lassign $leaf lx ly w group
      set leaf_net [new_buffer $::env(CLOCK_CELL_LEAF) $lx $ly $upper_net]
      foreach sink $group {
        move_pin [lindex $sink 3] $leaf_net
      }
    }
  }
}

set block [ord::get_db_block]
set pad [$block findInst u_pad_clk]
set clk_net [[$pad findITerm p2c] getNet]
set ::trunk_cells {}
set ::trunk_pass {}

# Every clock pin of clk with its two gate slots: {iterm first second},
# a slot empty where no gate stands
set status {}
foreach {port pad_inst flop} [status_flops] { lappend status $flop }
set paths {}
set clock_muxes {}
foreach iterm [loads_of $clk_net] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} { lappend clock_muxes $inst }
  if {[$inst getName] eq "u_core.u_ring.u_ring_clock_mux.u_mux" || [lsearch -exact $status $inst] >= 0} continue
  if {![is_gate $inst]} {
    lappend paths [list $iterm "" ""]
    continue
  }
  set below [loads_of [[$inst findITerm GCLK] getNet]]
  set upper 0
  foreach load $below { if {[is_gate [$load getInst]]} { set upper 1 } }
  foreach load $below {
    set load_inst [$load getInst]
    if {$upper && [is_gate $load_inst]} {
      foreach sink [loads_of [[$load_inst findITerm GCLK] getNet]] {
        lappend paths [list $sink $inst $load_inst]
      }
    } elseif {$upper} {
      lappend paths [list $load $inst ""]
    } else {
      lappend paths [list $load "" $inst]
    }
  }
}

# the pins' regions, by their registers' places
set points {}
foreach path $paths {
  lappend points [concat [centre_of [[lindex $path 0] getInst]] 1]
}
lassign [kmeans $points $::env(CLOCK_REGIONS)] regions region_of

# second slots: each local gate, and per first slot and region one group of
# the pins with no local gate
array set second {}
foreach path $paths point $points region $region_of {
  lassign $path iterm first local
  set key [expr {$local eq "" ? "pass,$first,$region" : "gate,$local"}]
  lappend second($key) [concat $point [list $iterm]]
  set second_region($key) $region
  set second_first($key) $first
}

# first slots: each upper gate's copy in each region, and a buffer in each
# region for the paths without one
array set first_slot {}
foreach key [array names second] {
  lappend first_slot($second_first($key),$second_region($key)) $key
}

# hubs and taps
set root_y [expr {[[$pad getBBox] yMin] - $::env(CLOCK_ROOT_DROP) * 1000}]
lassign [centre_of $pad] pad_x
set root [new_cell $::env(CLOCK_CELL_TRUNK) $pad_x $root_y]
foreach iterm [loads_of $clk_net] {
  if {[[$iterm getInst] getName] ne "u_core.u_ring.u_ring_clock_mux.u_mux"} { move_pin $iterm "" }
}
[$root findITerm A] connect $clk_net
set root_net [new_net clk_tree_root]
[$root findITerm X] connect $root_net
set tap_points {}
set k [llength $regions]
for {set r 0} {$r < $k} {incr r} {
  set count 0
  foreach region $region_of { if {$region == $r} { incr count } }
  lappend tap_points [concat [lindex $regions $r] $count]
}
lassign [kmeans $tap_points [expr {($k + $::env(CLOCK_HUB_FANOUT) - 1) / $::env(CLOCK_HUB_FANOUT)}]] hubs hub_of
set hub_nets {}
foreach hub $hubs {
  lassign $hub x y
  lappend hub_nets [new_buffer $::env(CLOCK_CELL_TRUNK) $x $y $root_net]
  trunk_log "hub at ([expr {$x / 1000}], [expr {$y / 1000}]) um"
}
set tap_nets {}
foreach tap $tap_points hub $hub_of {
  lassign $tap x y count
  lappend tap_nets [new_buffer $::env(CLOCK_CELL_TAP) $x $y [lindex $hub_nets $hub]]
  trunk_log "tap at ([expr {$x / 1000}], [expr {$y / 1000}]) um over $count clock pins"
}

# first slots, their fan-out to the second slots, and the second slots
set copies 0
set used {}
foreach key [lsort [array names first_slot]] {
  lassign [split $key ,] upper region
  set tap_net [lindex $tap_nets $region]
  # the second slots' places: a gate where it stands, a group at its pins
  set items {}
  foreach second_key $first_slot($key) {
    if {[string match gate,* $second_key]} {
      set gate [string range $second_key 5 end]
      lappend items [concat [centre_of $gate] 1 [list $second_key]]
    } else {
      lappend items [concat [group_centre $second($second_key)] 1 [list $second_key]]
    }
  }
  lassign [group_centre $items] x y
  if {$upper eq ""} {
    set first_net [new_buffer $::env(CLOCK_CELL_PASS) $x $y $tap_net]
    lappend ::trunk_pass [lindex $::trunk_cells end]
  } else {
    if {[lsearch -exact $used $upper] < 0} {
      lappend used $upper
      set copy $upper
      foreach load [loads_of [[$upper findITerm GCLK] getNet]] { move_pin $load "" }
      [$upper findITerm CLK] disconnect
      set first_net [[$upper findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $block [$upper getMaster] "[$upper getName]_copy[incr copies]"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$upper findITerm $pin] getNet]
      }
      set first_net [new_net "[$copy getName]_gclk"]
      [$copy findITerm GCLK] connect $first_net
      $copy setPlacementStatus PLACED
    }
    $copy setLocation $x $y
    [$copy findITerm CLK] connect $tap_net
  }
  set first_net [new_buffer $::env(CLOCK_CELL_UPPER) $x $y $first_net]
  # fan-out buffers of up to eight second slots each
  foreach group [split_groups $items 8] {
    lassign [group_centre $group] gx gy
    set fan_net [new_buffer $::env(CLOCK_CELL_UPPER) $gx $gy $first_net]
    foreach item $group {
      set second_key [lindex $item 3]
      if {[string match gate,* $second_key]} {
        set gate [string range $second_key 5 end]
        foreach load [loads_of [[$gate findITerm GCLK] getNet]] { move_pin $load "" }
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $fan_net
        fan_out [[$gate findITerm GCLK] getNet] $second($second_key)
      } else {
        lassign [group_centre $second($second_key)] px py
        set pass_net [new_buffer $::env(CLOCK_CELL_PASS) $px $py $fan_net]
        lappend ::trunk_pass [lindex $::trunk_cells end]
        fan_out $pass_net $second($second_key)
      }
    }
  }
}
trunk_log "[llength $paths] clock pins in $k regions, [llength $::trunk_cells] buffers, $copies gate copies"

# the nets that the tree builder still builds: those of the strobes and the
# ring behind their clock muxes, through every buffer, inverter, mux and
# gate on their way to the registers
set ::trunk_builder_nets {}
set queue [lmap mux $clock_muxes { [$mux findITerm X] getNet }]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $::trunk_builder_nets [$net getName]] >= 0} continue
  lappend ::trunk_builder_nets [$net getName]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    set out ""
    if {[is_gate $inst] && $pin eq "CLK"} {
      set out [$inst findITerm GCLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] && $pin eq "A"} {
      set out [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
    } elseif {[string match sg13g2_mux2* $master] && $pin in {A0 A1}} {
      set out [$inst findITerm X]
    }
    if {$out ne "" && $out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
  }
}
trunk_log "[llength $::trunk_builder_nets] nets of the strobe and ring clocks left to the tree builder"

# Each buffer below the taps takes the smallest size whose loads see at most
# CLOCK_SLEW_TARGET at slow, leaves first, so that a driver is sized to its
# loads' final size; the trunk and the stand-ins for gates keep their size
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}
proc trunk_sizing {fixed} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set_propagated_clock [all_clocks]
  if {[info procs clock_estimates] ne ""} { clock_estimates 1 }
  estimate_parasitics -placement
  for {set round 0} {$round < 3} {incr round} {
    set swaps 0
    foreach inst [lreverse $::trunk_cells] {
      if {[lsearch -exact $::trunk_pass $inst] >= 0 || [lsearch -exact $fixed $inst] >= 0} continue
      set master [[$inst getMaster] getName]
      set chosen [lindex $sizes end]
      foreach size $sizes {
        replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $size
        if {[load_slew $inst] <= $::env(CLOCK_SLEW_TARGET)} {
          set chosen $size
          break
        }
      }
      replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $chosen
      if {$chosen ne $master} { incr swaps }
    }
    trunk_log "sizing round $round: $swaps buffers resized"
    if {$swaps == 0} break
  }
  if {[info procs clock_estimates] ne ""} { clock_estimates 0 }
  set count {}
  foreach inst $::trunk_cells { dict incr count [[$inst getMaster] getName] }
  trunk_log "tree cells by size: $count"
}
trunk_sizing [list $root {*}[lrange $::trunk_cells 1 [expr {[llength $hub_nets] + [llength $tap_nets]}]]]

# the trunk's nets at twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [list $root_net {*}$hub_nets {*}$tap_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
