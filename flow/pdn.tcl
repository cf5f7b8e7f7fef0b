# Power grid

source [file join [file dirname [info script]] plan.tcl]

# supply connections, cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails on the rows, Metal5 straps along them over the
# logic, TopMetal1 across and TopMetal2 along. The block's supply pins are
# the TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 pairs every 20 rows, each strap midway between two rails, so the
# rails' via stacks up to TopMetal1 pass beside the straps. A strap on a
# rail blocks those stacks and leaves rails near it unconnected.
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 2.78 -pitch 75.6 -offset 43.47
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across each macro join its Metal4 VDD!,
# VDDARRAY! and VSS! pins and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 18.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
