# supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the supply pads through a ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# state SRAM columns: their Metal4 pins run across the column, so TopMetal1
# straps reach them through single vias and leave Metal5 free for the wires
# that cross the column
define_pdn_grid -name state_sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid state_sram -layer TopMetal1 -width 2.2 -pitch 20.0 -offset 8.0
add_pdn_connect -grid state_sram -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 2
add_pdn_connect -grid state_sram -layers {TopMetal1 TopMetal2}

# log SRAMs: Metal5 straps across their upright Metal4 pins
define_pdn_grid -name log_sram -macro -cells $::env(LOG_MACRO) -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid log_sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 6.0
add_pdn_connect -grid log_sram -layers {Metal4 Metal5}
add_pdn_connect -grid log_sram -layers {Metal5 TopMetal1}

pdngen
