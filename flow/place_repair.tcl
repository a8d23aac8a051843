# ============================================================
# place_repair.tcl  Setup repair on the global placement
# ============================================================

# The flow repairs timing only after the clock tree. A high-fanout select
# in the update engine was left on minimum cells at -2.0 ns after the
# resizer, so setup is repaired here once, before legalization, with
# 0.1 ns in hand for what legalization costs. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -setup_margin 0.1
