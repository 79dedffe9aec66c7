# Lane power grid: Metal1 rails, Metal5 straps, TopMetal1 straps as the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cells
# The TopMetal1 straps carry the current north and south for the whole top, so
# each rail gets six 10 um straps over the full lane height.
# Metal1 and Metal5 both run east-west, and stacked vias from the rails straight
# up to TopMetal1 are refused beside every Metal5 strap. A 2 um Metal4 stripe
# under each TopMetal1 strap joins the rails to Metal5 instead.
set strap_pitch  [expr {floor($die_width / 6 / $site_width) * $site_width}]
set strap_offset [expr {$strap_pitch / 4 - 5.0}]
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer Metal4 -width 2.0 -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - 2.0}] -offset [expr {$strap_offset + 4.0}]
add_pdn_stripe -grid lane -layer Metal5 -width 2.0 -pitch [expr {10 * $row_height}] \
    -offset [expr {$row_height / 2}]
add_pdn_stripe -grid lane -layer TopMetal1 -width 10.0 -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - 10.0}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 Metal4}
add_pdn_connect -grid lane -layers {Metal4 Metal5}
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, and VDDARRAY! reaches only 18.9 um
# into the 64x64 macros from the pin edge. Straps every 10.8 um over each SRAM
# cross those pins with both rails.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
    -grid_over_boundary -voltage_domains CORE -halo {2 2 2 2} -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Untrimmed, the Metal5 straps run the full width beside the SRAM stack too
pdngen -skip_trim
