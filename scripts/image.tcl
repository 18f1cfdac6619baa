set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/$::env(LOG_MACRO).lef
read_def $::env(IMAGE_DEF)

# the picture shows cells and macros, so the grid is left out of it
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Instance names are left out because those of the macros are too long to fit,
# and the picture without nets is drawn only when IMAGE_BARE names it.
set die [$block getDieArea]
set dbu [[ord::get_db] getDbuPerMicron]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set resolution 2.0
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -area $area -resolution $resolution -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)

if {[info exists ::env(IMAGE_BARE)]} {
  save_image -area $area -resolution $resolution -display_option {Misc/Instances/Names false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    -display_option {Nets/Scan false} $::env(IMAGE_BARE)
}
