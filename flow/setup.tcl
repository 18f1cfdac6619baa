set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# libraries
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# The cells' Liberty is the platform's revision, which sign-off times with;
# the kit's newer one reads about 30 ps less setup at slow.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib

# design
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design leveler
}

# a constraint that matches nothing stops the flow
proc read_constraints {} {
  foreach query {get_ports get_pins get_nets get_cells get_clocks} {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [flow_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  read_sdc $::env(FLOW_SDC)
  foreach query {get_ports get_pins get_nets get_cells get_clocks} {
    rename ::$query {}
    rename ::flow_$query ::$query
  }

  # Scan enable and BIST mode stay free in layout, so that shift and BIST
  # paths are placed and repaired with the functional ones.
  foreach port $::env(FLOW_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
  }

  # Every sign-off mode holds scan enable by case analysis, so only the chain
  # paths that it opens are timed there. Its own fanout gets half a shift
  # cycle and no hold check here: held to the tester's 1 to 5 ns against a
  # 4 ns tree, repair delayed all 7,300 scan enable pins for hold and then
  # missed setup on them.
  if {"scan_en" in $::env(FLOW_FREE_PORTS)} {
    set_max_delay -ignore_clock_latency 25.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  }
}
read_constraints

# core side of a pad pin
proc pad_net {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      return [$pad findITerm $pin]
    }
  }
  error "no pad carries $port"
}

# status ports: port, pad and the flop behind any buffers
proc status_flops {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {sts_done sts_fail sts_alert} {
    set pad ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad [$iterm getInst]
      }
    }
    set net [[$pad findITerm c2p] getNet]
    set flop ""
    while {$flop eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "nothing drives the pad of $port"
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        set flop $driver
      } elseif {[string match sg13g2_buf* $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        error "$master drives the pad of $port"
      }
    }
    lappend found $port $pad $flop
  }
  return $found
}

source $platform/setRC.tcl

# Extraction for timing, as sign-off extracts: wire resistance from the
# technology LEF, capacitance scaled by 1.12 at slow and 0.88 at fast, and
# the port nets left out. The extractor puts 1.5 pF of bond pad and pad pin
# shapes on each port net, which sign-off does not count, and which added
# 1.5 ns to the clock's insertion and 3 ns to the command inputs. The whole
# extraction stays in NAME.spef, the timed one per corner in NAME_CORNER.spef.
proc extract_for_timing {name args} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res {*}$args
  write_spef $build/$name.spef
  set block [ord::get_db_block]
  set port_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
      lappend port_nets [[$bterm getNet] getName]
    }
  }
  set timed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $port_nets} {
      lappend timed_nets [$net getName]
    }
  }
  write_spef -nets $timed_nets $build/${name}_timed.spef
  set spef_file [open $build/${name}_timed.spef]
  set spef_text [read $spef_file]
  close $spef_file
  file delete $build/${name}_timed.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set corner_file [open $build/${name}_$corner.spef w]
    puts -nonewline $corner_file [regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $scale PF"]
    close $corner_file
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
