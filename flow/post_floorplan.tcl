# ============================================================
# post_floorplan.tcl  Ports, scan swap, then the lane strips
# ============================================================

# The swap runs before the grid, where the kit's tools need it, and the
# strips come after it, since the swap rebuilds every flop.
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] regions.tcl]
