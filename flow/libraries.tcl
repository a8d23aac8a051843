# ============================================================
# libraries.tcl  Cell and SRAM timing views by corner
# ============================================================

# TIMING_CORNERS names the corners of the session; both by default.
set kit $::env(PLATFORM_DIR)
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
set corners {slow fast}
if {[info exists ::env(TIMING_CORNERS)]} {
    set corners $::env(TIMING_CORNERS)
}

define_corners {*}$corners
foreach corner $corners {
    foreach view [dict get $corner_views $corner] {
        read_liberty -corner $corner $kit/lib/$view.lib
    }
}
