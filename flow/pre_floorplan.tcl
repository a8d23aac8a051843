# ============================================================
# pre_floorplan.tcl  Hold the revision's tie pairs
# ============================================================

# Runs right after the synthesized netlist is loaded, ahead of the flow's
# tie repair in the same step. That repair gives each load a tie of its
# own and removes the original, and placement repair merges ties; held
# here, the sixteen cells of u_regs.u_revision keep their names, both
# cells of every pair stay, and each bit keeps its net on one cell of its
# pair. flow/revision.tcl places and fixes the pairs after the first
# global placement.

set revision_block [ord::get_db_block]
set revision_cells {}
foreach inst [$revision_block getInsts] {
    if {[regexp {^u_regs\.u_revision\.u_bit[0-7]_(high|low)$} [$inst getName]]} {
        lappend revision_cells $inst
    }
}
if {[llength $revision_cells] != 16} {
    utl::error FLW 960 "Found [llength $revision_cells] revision tie cells, not 16."
}
set revision_bits 0
foreach inst $revision_cells {
    $inst setDoNotTouch true
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { incr revision_bits }
        $net setDoNotTouch true
    }
}
if {$revision_bits != 8} {
    utl::error FLW 961 "The revision tie cells drive $revision_bits bit nets, not 8."
}
utl::info FLW 962 "Held 16 revision tie cells and their 8 bit nets before the tie repair."
