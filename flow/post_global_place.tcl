# ============================================================
# post_global_place.tcl  Scan chains, spares, revision pairs
# ============================================================

# The spares come after the stitch, so that no chain takes a spare flop,
# and before the resizer and both trees, which count them as sinks.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] revision.tcl]
