# set-up of the patched copy of release 1.2
source $::env(FLOW_SETUP)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set list_file [open $build/patch_nets.txt]
set touched [split [string trim [read $list_file]] \n]
close $list_file

# The router moves wires of nets next to the ones it routes, so every other
# routed net becomes a special net whose shapes it must keep clear of. The
# session starts from the patched DEF, and only the touched nets' wires are
# taken from it.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $touched} continue
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "patch: [llength $held] nets held, [llength $touched] to route"

global_route -congestion_report_file $build/reports/6_2_patch_congestion.rpt
detailed_route -output_drc $build/reports/6_2_patch_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
set markers [llength [router_markers $build/reports/6_2_patch_drc.rpt]]
if {$markers > 0} {
  puts "PATCH FAIL: the router left $markers markers"
  exit 1
}

# The held nets leave their special shapes here, some of which the DEF
# writer rejects, and are taken from the patched DEF instead.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $build/6_2_patch_routed.def
