# ============================================================
# views_reference.tcl  Layout slack of one mode at one corner
# ============================================================

# The views are read back in static timing one corner a session, as the
# chip will read them. The layout's own slack that they are held to is
# timed the same way, from the final netlist and SPEF, since the router's
# session takes a reference pin's early arrival for an output's setup and
# static timing its late one. The constraints are the hand-off copy, whose
# port budgets count from the reference pin that the budget procedure
# picked with both corners loaded: in a session of one corner it would
# pick by that corner alone, another pin, and move the port budgets.
set kit    $::env(PLATFORM_DIR)
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach view [dict get $corner_views $corner] {
    read_liberty $kit/lib/$view.lib
}
read_verilog $::env(RESULTS_DIR)/6_final.v
link_design elmvale_dpd

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

set out [open $::env(VIEWS_REFERENCE) a]
puts $out [format "%-6s %-6s %9.4f %9.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
close $out
