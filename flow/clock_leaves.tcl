# ============================================================
# clock_leaves.tcl  Leaf buffers of the clock tree one size down
# ============================================================

# A leaf drives at most eight register clock pins, about 25 fF of pins
# and 20 fF of wire, which a buf_4 drives within the clock slew aim. Every
# buf_8 that drives only sinks becomes a buf_4, all alike, so that the
# leaves' delays move together and the tree stays balanced.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match "sg13g2_buf_*" [$master getName]] || [string match "sg13g2_*lgcp_*" [$master getName]]} {
            set leaf 0
            break
        }
    }
    if {!$leaf} continue
    $inst swapMaster $leaf_master
    incr resized
}
utl::info FLW 954 "Clock tree: $resized leaf buffers from buf_8 to buf_4."
estimate_parasitics -placement
