set block [ord::get_db_block]
set db [ord::get_db]
set chains 2

# the clock root and edge of a flop: buffers and clock gates are passed,
# inverters flip the edge, anything else is the root
proc clock_root {iterm} {
  set parity 0
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      set parity [expr {1 - $parity}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $parity]
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the clock gate or root whose branch clocks a flop
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Scan flops by clock root, then by the clock gate that feeds them, each
# branch in rows of 100 um that alternate in x. A chain that stays on one
# gate's branch joins flops that share most of their clock path, so shift
# paths need little hold repair. Branches follow each other in the same rows
# by their middle.
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root [$inst findITerm CLK]]
  set branch [clock_branch [$inst findITerm CLK]]
  dict lappend branch_x $branch $x
  dict lappend branch_y $branch $y
  lappend flops [list $root $branch $x $y $inst]
}
foreach branch [dict keys $branch_x] {
  set xs [lsort -integer [dict get $branch_x $branch]]
  set ys [lsort -integer [dict get $branch_y $branch]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_band [expr {[lindex $ys [expr {[llength $ys] / 2}]] / 100000}]
  dict set branch_order $branch [expr {$middle_band * 100000000 + ($middle_band % 2 ? -$middle_x : $middle_x)}]
}
set keyed {}
foreach flop $flops {
  lassign $flop root branch x y inst
  set band [expr {$y / 100000}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $root [dict get $branch_order $branch] $band $along $inst $branch]
}
set flops [lsort -index 3 -integer $keyed]
set flops [lsort -index 2 -integer $flops]
set flops [lsort -index 1 -integer $flops]
set flops [lsort -index 0 $flops]
set total [llength $flops]
if {$total == 0} {
  error "no scan flops"
}

# Each chain ends on a flop that holds still in the functional mode, the one
# of SCAN_CHAIN_END nearest to its scan output pad, wherever it stands in the
# order, since the last flop drives that pad in every mode. A chain never
# ends on the first stage of a synchronizer.
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad_box [[[pad_net scan_out\[$chain\] c2p] getInst] getBBox]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set name [[lindex $flops $index 4] getName]
    if {[string match $::env(SCAN_SYNC_FIRST) $name]} continue
    set quiet 0
    foreach pattern $::env(SCAN_CHAIN_END) {
      if {[string match $pattern $name]} {
        set quiet 1
      }
    }
    if {!$quiet} continue
    set box [[lindex $flops $index 4] getBBox]
    set distance [expr {abs([$box xCenter] - [$pad_box xCenter]) + abs([$box yCenter] - [$pad_box yCenter])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "no flop of SCAN_CHAIN_END ($::env(SCAN_CHAIN_END)) is left for chain $chain to end on"
  }
  lappend ends [lindex $flops $best]
  set flops [lreplace $flops $best $best]
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set part [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  lappend ordered [concat $part [list [lindex $ends $chain]]]
}

# Where a chain changes clock, the flop before the change feeds a lockup
# latch. A synchronizer's first stage may feed its second stage alone, so
# it trades places with the flop ahead of it.
for {set chain 0} {$chain < $chains} {incr chain} {
  set entries [lindex $ordered $chain]
  for {set index 1} {$index < [llength $entries] - 1} {incr index} {
    set entry [lindex $entries $index]
    set next [lindex $entries [expr {$index + 1}]]
    set before [lindex $entries [expr {$index - 1}]]
    if {[lindex $entry 0] ne [lindex $next 0] && [string match $::env(SCAN_SYNC_FIRST) [[lindex $entry 4] getName]]
        && [lindex $before 0] eq [lindex $entry 0]} {
      set entries [lreplace $entries [expr {$index - 1}] $index $entry $before]
      puts "scan: [[lindex $entry 4] getName] moved ahead of [[lindex $before 4] getName], off a change of clock"
    }
  }
  lset ordered $chain $entries
}

set tie_high [$db findMaster sg13g2_tiehi]
set lockup [$db findMaster sg13g2_dllrq_1]
set lockups 0
set branch_changes 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous ""
  set source [[pad_net scan_in\[$chain\] p2c] getNet]
  foreach entry [lindex $ordered $chain] {
    lassign $entry root order band along inst branch
    if {$previous ne "" && [lindex $previous 5] ne $branch} {
      incr branch_changes
    }
    if {$previous ne "" && [lindex $previous 0] ne $root} {
      # lockup latch, open while the launching flop's clock is low
      set launch [lindex $previous 4]
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup $name]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      lassign [$launch getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set source [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SCD] connect $source
    set source [output_net $inst Q]
    set previous $entry
  }

  # the last flop drives the scan output pad in place of the RTL's tie
  set pad_pin [pad_net scan_out\[$chain\] c2p]
  $pad_pin disconnect
  $pad_pin connect $source
  puts "scan: chain $chain, [llength [lindex $ordered $chain]] flops, ends at [[lindex $previous 4] getName]"
}
puts "scan: $lockups lockup latches, $branch_changes changes of clock branch"

# tie cells that lost every load
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tiehi" || $master eq "sg13g2_tielo"} {
    set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
