# ============================================================
# revision.tcl  Revision tie pairs beside the read-back
# ============================================================

# Runs after the spare groups are made, on the first global placement.
# Each bit's two tie cells are abutted in one row, high then low, on the
# free sites nearest the read-back gate that the bit feeds, and fixed
# there. Both cells stay held from the floorplan step on, so a later
# metal-only fix can move the bit to the other cell of its pair with
# metal and vias alone.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc revision_overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# Obstacles
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Pairs and the gates they feed
set report [open $::env(REPORTS_DIR)/revision_pairs.txt w]
puts $report [format "%-4s %-6s %-26s %-8s %10s %10s %9s" bit drives load pin x_um y_um load_um]
set reach [expr {60 * $dbu}]

for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst u_regs.u_revision.u_bit${bit}_high]
    set low  [$block findInst u_regs.u_revision.u_bit${bit}_low]
    if {$high eq "NULL" || $low eq "NULL"} {
        utl::error FLW 963 "Revision bit $bit has lost a cell of its pair."
    }

    set loads {}
    set driver ""
    foreach inst [list $high $low] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] ne $inst} {
                    lappend loads $load
                    set driver [expr {$inst eq $high ? "high" : "low"}]
                }
            }
        }
    }
    if {[llength $loads] != 1} {
        utl::error FLW 964 "Revision bit $bit has [llength $loads] loads, not one."
    }
    set load [lindex $loads 0]
    set load_box [[$load getInst] getBBox]
    set target_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set target_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]

    set high_width [[$high getMaster] getWidth]
    set pair_width [expr {$high_width + [[$low getMaster] getWidth]}]

    # Nearest free pair of sites, by distance from the gate
    set near {}
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$x1 > $target_x - 2 * $reach && $x0 < $target_x + 2 * $reach \
                && $y1 > $target_y - 2 * $reach && $y0 < $target_y + 2 * $reach} {
            lappend near $obstacle
        }
    }
    set best ""
    set best_distance ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        set row_top [$row_box yMax]
        set dy [expr {abs(($row_y + $row_top) / 2 - $target_y)}]
        if {$dy > $reach} continue
        set site_width [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set first [expr {max($origin, $target_x - $reach)}]
        set first [expr {$origin + (($first - $origin) / $site_width) * $site_width}]
        set last [expr {min([$row_box xMax] - $pair_width, $target_x + $reach)}]
        for {set x $first} {$x <= $last} {incr x $site_width} {
            set distance [expr {abs($x + $pair_width / 2 - $target_x) + $dy}]
            if {$best ne "" && $distance >= $best_distance} continue
            set box [list $x $row_y [expr {$x + $pair_width}] $row_top]
            if {[revision_overlaps $box $near]} continue
            set best [list $x $row_y [$row getOrient] $box]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 965 "No free sites within 60 um of the gate that revision bit $bit feeds."
    }

    lassign $best x y orient box
    $high setOrient $orient
    $high setLocation $x $y
    $low setOrient $orient
    $low setLocation [expr {$x + $high_width}] $y
    # FIRM is the database's fixed status; the DEF writes it as FIXED.
    $high setPlacementStatus FIRM
    $low setPlacementStatus FIRM
    lappend obstacles $box

    puts $report [format "%-4d %-6s %-26s %-8s %10.3f %10.3f %9.3f" $bit $driver [[$load getInst] getName] \
        [[$load getMTerm] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$best_distance / double($dbu)}]]
}
close $report
utl::info FLW 966 "Placed and fixed 8 revision tie pairs beside the read-back."
