source flow/open.tcl

# supplies: the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails and TopMetal1 straps north to south, which are also the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOPMETAL1_WIDTH) -pitch $::env(PDN_TOPMETAL1_PITCH) \
    -offset $::env(PDN_TOPMETAL1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps east to west join their Metal4 supply pins to TopMetal1. VDD! covers only a third of the
# macro's height and VDDARRAY! the rest, so the strap pitch stays under the VDD! pins' 38.8 um, which puts VDD
# straps across both in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_METAL5_WIDTH) -pitch $::env(PDN_METAL5_PITCH) \
    -offset $::env(PDN_METAL5_OFFSET) -spacing [expr {$::env(PDN_METAL5_PITCH) / 2 - $::env(PDN_METAL5_WIDTH)}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(OUTPUT_ODB)
