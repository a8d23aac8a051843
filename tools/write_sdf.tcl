# ============================================================
# write_sdf.tcl  Typical-corner delays of a layout as SDF
# ============================================================

set kit  $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# ------------------------------------------------------------
# Design at the power corner
# ------------------------------------------------------------

read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/lib/${sram}_typ_1p20V_25C.lib
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram.lef
read_def $::env(SDF_DEF)
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

if {$::env(SDF_SPEF) ne ""} {
    read_spef $::env(SDF_SPEF)
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

# ------------------------------------------------------------
# Delays
# ------------------------------------------------------------

# laypnr leaves the arcs that the timer skips (reset to output, arcs
# from tie cells) at zero unless -compute_unused_arcs is given. Each
# value is written as min:typ:max, since the simulator selects typ.
write_sdf -divider . -no_timestamp -digits 4 -include_typ -compute_unused_arcs $::env(SDF_OUT)
puts "SDF WRITTEN $::env(SDF_OUT)"
exit 0
