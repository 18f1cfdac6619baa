set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/$::env(LOG_MACRO).lef
read_def $::env(NETLIST_DEF)

# physical-only cells have no function to simulate
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match bondpad* $name] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]
        || [string match sg13g2_Filler* $name] || $name eq "sg13g2_Corner"} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
