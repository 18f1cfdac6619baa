set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc srams_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# state SRAMs in name order: two a group, group 0 first
set state [srams_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $state] != 8} {
  error "expected 8 state SRAMs, found [llength $state]"
}
foreach slot $fit_state {
  lassign $slot group column x y orient
  set name [lindex $state [expr {2 * $group + $column}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# log SRAMs stacked, pins down
set log [srams_of $::env(LOG_MACRO)]
if {[llength $log] != 2} {
  error "expected 2 log SRAMs, found [llength $log]"
}
foreach slot $fit_log {
  lassign $slot index x y orient
  place_macro -macro_name [lindex $log $index] -location [list $x $y] -orientation $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# rows stop short of the macros
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
