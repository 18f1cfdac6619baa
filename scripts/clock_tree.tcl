source [file dirname [file normalize [info script]]]/../flow/setup.tcl
set_propagated_clock [all_clocks]
# parasitics of the slow corner, then of the fast one
if {[info exists ::env(CLOCK_TREE_SPEF)]} {
  foreach corner {slow fast} spef $::env(CLOCK_TREE_SPEF) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

proc pin_of {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc gate_kind {name} {
  if {[string match *u_unit_gate* $name]} {
    return "unit gate"
  }
  if {[string match *group*u_group_gate* $name]} {
    return "group gate"
  }
  return "local gate"
}

# registers clocked apart from the tree for pin timing
proc offset_register {name} {
  return [string match u_core.u_status.level* $name]
}
set offset_registers {}
set advanced_late {}
set advanced_early {}

# Walk the tree of clk from its pad. Each step of a register's clock path is
# one row: the pad, the buffers between two gates (by the number of gates
# passed), each gate, and the wire into the register.
set block [ord::get_db_block]
set pad [$block findInst u_pad_clk]
set pad_out [$pad findITerm p2c]
set steps [list [list pad [get_property [pin_of $pad_out] arrival_max_rise] [get_property [pin_of $pad_out] arrival_min_rise]]]
set queue [list [list [$pad_out getNet] $steps 0 0]]
set registers 0
set late_list {}
set early_list {}
array set late_sum {}
array set early_sum {}
array set count {}
array set depth_registers {}
array set tree_cells {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net path gates advanced
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    set late_in [get_property [pin_of $iterm] arrival_max_rise]
    set early_in [get_property [pin_of $iterm] arrival_min_rise]
    if {$output ne "" && ([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
      set kind "buffers after $gates gates"
      set next $gates
      set tree_cells([$inst getName]) $master
    } elseif {$output ne "" && [string match sg13g2_slgcp* $master]} {
      set kind [gate_kind [$inst getName]]
      set next [expr {$gates + 1}]
      if {[string match *summary* [$inst getName]]} {
        set advanced 1
      }
    } elseif {[string match sg13g2_sdf* $master] && [offset_register [$inst getName]]} {
      lappend offset_registers [format "%s %.3f %.3f" [$inst getName] $late_in $early_in]
      continue
    } elseif {[string match sg13g2_sdf* $master] || [string match RM_IHPSG13_* $master]} {
      # a register: its path in rows
      incr registers
      incr depth_registers($gates)
      if {$advanced || [string match RM_IHPSG13_* $master]} {
        lappend advanced_late $late_in
        lappend advanced_early $early_in
      } else {
        lappend late_list $late_in
        lappend early_list $early_in
        set tree_register([string map {\\ {}} [$inst getName]]) [list $late_in $early_in]
      }
      set late_before 0.0
      set early_before 0.0
      foreach step [concat $path [list [list "wire into register" $late_in $early_in]]] {
        lassign $step kind late early
        if {![info exists late_sum($kind)]} {
          set late_sum($kind) 0.0
          set early_sum($kind) 0.0
          set count($kind) 0
        }
        set late_sum($kind) [expr {$late_sum($kind) + $late - $late_before}]
        set early_sum($kind) [expr {$early_sum($kind) + $early - $early_before}]
        incr count($kind)
        set late_before $late
        set early_before $early
      }
      continue
    } else {
      continue
    }
    set late_out [get_property [pin_of $output] arrival_max_rise]
    set early_out [get_property [pin_of $output] arrival_min_rise]
    lappend queue [list [$output getNet] [concat $path [list [list $kind $late_out $early_out]]] $next $advanced]
  }
}
if {$registers == 0} {
  error "no register found on the tree of clk"
}

set report [open $::env(CLOCK_TREE_REPORT) w]
puts $report "clock tree of clk: $registers registers and SRAMs"
puts $report [format "%-26s %10s %12s %12s" level "cells" "slow (ns)" "fast (ns)"]
foreach kind [lsort -dictionary [array names late_sum]] {
  puts $report [format "%-26s %10.2f %12.3f %12.3f" $kind [expr {double($count($kind)) / $registers}] \
    [expr {$late_sum($kind) / $registers}] [expr {$early_sum($kind) / $registers}]]
}
puts $report "registers and SRAMs clocked early on purpose (SRAMs, fail log summaries) are left out below"
set late_list [lsort -real $late_list]
set early_list [lsort -real $early_list]
set late_mean [expr {[tcl::mathop::+ {*}$late_list] / [llength $late_list]}]
set early_mean [expr {[tcl::mathop::+ {*}$early_list] / [llength $early_list]}]
puts $report [format "%-26s %10s %12.3f %12.3f" "mean latency" "" $late_mean $early_mean]
puts $report [format "%-26s %10s %12.3f %12.3f" "least latency" "" [lindex $late_list 0] [lindex $early_list 0]]
puts $report [format "%-26s %10s %12.3f %12.3f" "largest latency" "" [lindex $late_list end] [lindex $early_list end]]
puts $report [format "%-26s %10s %12.3f %12.3f" "spread" "" \
  [expr {[lindex $late_list end] - [lindex $late_list 0]}] [expr {[lindex $early_list end] - [lindex $early_list 0]}]]
if {[llength $advanced_late] > 0} {
  set advanced_late [lsort -real $advanced_late]
  set advanced_early [lsort -real $advanced_early]
  puts $report [format "%-26s %10d %12s %12s" "clocked early on purpose" [llength $advanced_late] \
    [format "%.3f-%.3f" [lindex $advanced_late 0] [lindex $advanced_late end]] \
    [format "%.3f-%.3f" [lindex $advanced_early 0] [lindex $advanced_early end]]]
}
foreach gates [lsort -integer [array names depth_registers]] {
  puts $report "registers behind $gates gates: $depth_registers($gates)"
}
# cells of the tree of clk by kind, the buffers and stand-ins for gates
# that the walk passed
array set by_cell {}
foreach {name master} [array get tree_cells] {
  incr by_cell($master)
}
puts $report "tree buffers: [array size tree_cells]"
foreach master [lsort [array names by_cell]] {
  puts $report "  $master $by_cell($master)"
}
# Skew between registers that a path joins: for the worst setup path into
# each register at slow and the worst hold path at fast, the capturing
# register's clock arrival less the launching one's, over the registers of
# the table (clock gates, SRAMs and the registers clocked early on purpose
# left out).
foreach {delay corner index what} {max slow 0 setup min fast 1 hold} {
  set skews {}
  set near {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {$launch eq $capture || ![info exists tree_register($launch)] || ![info exists tree_register($capture)]} continue
    set skew [expr {[lindex $tree_register($capture) $index] - [lindex $tree_register($launch) $index]}]
    lappend skews [list [expr {abs($skew)}] $skew [get_property $path slack] $launch $capture]
  }
  if {[llength $skews] == 0} {
    error "no $what path joins two registers of the tree"
  }
  set skews [lsort -real -index 0 $skews]
  set pairs [llength $skews]
  set within 0
  set tight 0.0
  foreach item $skews {
    if {[lindex $item 0] <= 0.25} {
      incr within
    }
    if {[lindex $item 2] < 2.0} {
      set tight [expr {max($tight, [lindex $item 0])}]
    }
  }
  puts $report [format "skew between joined registers, %s paths at %s: %d pairs, median %.3f, 95%% %.3f, largest %.3f ns, %.1f%% within 0.25 ns, largest on paths with under 2 ns of slack %.3f ns" \
    $what $corner $pairs [lindex $skews [expr {$pairs / 2}] 0] [lindex $skews [expr {$pairs * 95 / 100}] 0] \
    [lindex $skews end 0] [expr {100.0 * $within / $pairs}] $tight]
  foreach item [lrange [lreverse $skews] 0 4] {
    lassign $item size skew slack launch capture
    puts $report [format "  %+.3f ns, slack %.3f ns: %s to %s" $skew $slack $launch $capture]
  }
}
puts $report "registers clocked apart for pin timing, slow and fast arrival (ns):"
foreach line $offset_registers {
  puts $report "  $line"
}
close $report
