# Spare cells for metal-only changes. One cluster stands at the centre of the
# registers of each unit in SPARE_UNITS, and more on a grid of SPARE_GRID um
# where no unit cluster is near. Inputs are tied low in groups of eight, and
# outputs stay open. The gates and ties keep dont_touch, the flops do not,
# since the tree builder stops on a flop under dont_touch.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round($::env(ROW_HEIGHT) * $dbu)}]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# places where a cluster may stand: on a row, clear of regions, blockages and
# the macros' channels
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts {}
set margin [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set macro_margin [expr {round(($::env(SPARE_KEEPOUT) + $::env(MACRO_HALO)) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
      [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
  }
}

proc spare_free {x y} {
  global rows keepouts taken spacing
  foreach point $taken {
    if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $spacing} {
      return 0
    }
  }
  set on_row 0
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# the nearest free place, searched outward in steps of 10 um
proc spare_site {x y} {
  global dbu
  set step [expr {10 * $dbu}]
  for {set ring 0} {$ring <= 60} {incr ring} {
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set px [expr {$x + $i * $step}]
        set py [expr {$y + $j * $step}]
        if {[spare_free $px $py]} {
          set distance [expr {hypot($i, $j)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "spares: no free place within 600 um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

# unit centres, from their registers, with clusters at least a quarter of the
# grid apart so that they do not share the same free sites
set taken {}
set spacing [expr {$::env(SPARE_GRID) * $dbu / 4.0}]
set targets {}
foreach prefix $::env(SPARE_UNITS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $inst_name] == 0 && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register under $prefix"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set site [spare_site $x $y]
  lappend targets [list $prefix {*}$site]
  lappend taken $site
}

# grid points far from every unit cluster
set pitch [expr {round($::env(SPARE_GRID) * $dbu)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![spare_free $x $y]} continue
    set near 0
    foreach target $targets {
      lassign $target name tx ty
      if {hypot($x - $tx, $y - $ty) < 0.6 * $pitch} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend targets [list grid $x $y]
      lappend taken [list $x $y]
    }
  }
}

# cells in three rows around each point, tie cells last
set tie [spare_master sg13g2_tielo]
set cluster 0
foreach target $targets {
  lassign $target unit tx ty
  set name [format spare_%02d $cluster]
  set cells {}
  foreach {kind count} $::env(SPARE_CLUSTER) {
    set master [spare_master $kind]
    for {set i 0} {$i < $count} {incr i} {
      set short [regsub {^sg13g2_} $kind {}]
      lappend cells [odb::dbInst_create $block $master ${name}_${short}_$i]
    }
  }
  set inputs {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set index [llength $ties]
    set cell [odb::dbInst_create $block $tie ${name}_tielo_$index]
    set net [odb::dbNet_create $block ${name}_low_$index]
    [$cell findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $cell
  }

  set row 0
  set offset 0
  set width [expr {[tcl::mathop::+ {*}[lmap cell [concat $cells $ties] {[$cell getMaster] getWidth}]] / 3}]
  foreach cell [concat $cells $ties] {
    $cell setLocation [expr {$tx - $width / 2 + $offset}] [expr {$ty + ($row - 1) * $row_height}]
    $cell setPlacementStatus PLACED
    set offset [expr {$offset + [[$cell getMaster] getWidth]}]
    if {$offset >= $width} {
      set offset 0
      incr row
    }
    if {![string match sg13g2_sdfrbpq* [[$cell getMaster] getName]]} {
      $cell setDoNotTouch 1
    }
  }
  puts [format "spares: %s at (%.1f, %.1f) for %s, %d cells and %d ties" $name \
    [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] $unit [llength $cells] [llength $ties]]
  incr cluster
}
puts "spares: $cluster clusters"
