set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# cells, pads and SRAMs of each corner; the SRAMs have no -40 C view
array set view_suffix {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner_libraries {corner} {
  global kit view_suffix
  lassign $view_suffix($corner) cells pads srams
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$srams.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$srams.lib
}
