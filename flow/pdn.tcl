# ============================================================
# pdn.tcl  Power grid: Metal1 rails, Metal5 and TopMetal1 straps
# ============================================================

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------

# TopMetal1 straps carry the block's supply pins and run to the die
# edge. TopMetal2 is the chip's: its straps cross these at the feed
# points, so the block draws nothing there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 34.8 -pitch 75.6 -offset 13.6 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------

# The supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4, so
# horizontal Metal5 straps cross them all and meet TopMetal1 above. VDD!
# is drawn only in the periphery band along the pin edge (the lowest
# 39 um unturned), which the first strap of every 40 um falls into in
# either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 40.0 -offset 8.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
