# ============================================================
# post_floorplan.tcl  Ports, then the scan swap before the grid
# ============================================================

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
