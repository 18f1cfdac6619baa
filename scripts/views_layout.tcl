set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# physical cells: fill, the pad ring's spacers and corners, bond pads
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $views/leveler.v
write_verilog -include_pwr_gnd $views/leveler_pg.v
write_abstract_lef -bloat_occupied_layers $views/leveler.lef
