set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# cells, pads and SRAMs of each corner; the SRAMs have no -40 C view
array set view_suffix {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Sign-off times the standard cells with the flow platform's copy of their
# Liberty (revision 0.1.3), while synthesis and layout read the kit's own
# (0.1.4), whose tables differ. The views follow sign-off.
proc corner_libraries {corner {cells platform}} {
  global kit platform view_suffix
  lassign $view_suffix($corner) cell_suffix pad_suffix sram_suffix
  set cell_folder [expr {$cells eq "kit" ? "$kit/sg13g2_stdcell/lib" : "$platform/lib"}]
  return [list $cell_folder/sg13g2_stdcell_$cell_suffix.lib \
    $kit/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_suffix.lib \
    $kit/sg13g2_sram/lib/$::env(LOG_MACRO)_$sram_suffix.lib]
}

proc read_corner_libraries {corner {cells platform}} {
  foreach library [corner_libraries $corner $cells] {
    read_liberty $library
  }
}
