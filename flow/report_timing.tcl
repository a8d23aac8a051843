# ============================================================
# report_timing.tcl  Timing of a saved stage at both corners
# ============================================================

set results $::env(RESULTS_DIR)
set stage   $::env(TIMING_STAGE)

source $::env(FLOW_HOOKS)/libraries.tcl
read_db $results/$stage.odb

# Behind the tree the constraints measure port budgets from the clock
# arrival, and routed stages are extracted.
set ::clock_tree_built [expr {![string match {[0-3]_*} $stage]}]
source $::env(FLOW_HOOKS)/modes.tcl
source $::env(FLOW_HOOKS)/timing_report.tcl
source $::env(FLOW_HOOKS)/parasitics.tcl
read_modes
source $kit/setRC.tcl
if {[string match {[56]_*} $stage]} {
    read_routed_parasitics $::env(RESULTS_DIR)/$stage
} else {
    estimate_parasitics -placement
}

timing_report $stage $::env(REPORTS_DIR)
