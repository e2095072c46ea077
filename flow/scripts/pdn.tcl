# Power grid

source $::env(CFM_ROOT)/flow/scripts/floorplan_plan.tcl

# supplies, with the SRAMs' array supply joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::cfm::strap_width -spacing $::cfm::strap_spacing \
  -pitch $::cfm::strap_pitch -offset $::cfm::strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 stripes across the macros' Metal4 supply pins
# Horizontal Metal5 straps over the standard cells are left out: in one grid
# with the rails, pdngen leaves the rails within about 10 um of each strap
# unconnected (PDN-0179).
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
# The closing pdngen of the flow builds both grids. The Metal5 stripes stay
# within the macros, so the pass-through channel has none.
