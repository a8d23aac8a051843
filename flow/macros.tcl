# ============================================================
# macros.tcl  SRAM rows and their halos
# ============================================================

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]

# ------------------------------------------------------------
# SRAMs by master and role
# ------------------------------------------------------------

# Banks are told apart by the role in their instance path and ordered by
# the first index in it; what is left is the coefficient store.
set output_banks   {}
set feedback_banks {}
set store_banks    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::floorplan(sram_master)} continue
    set name [string map {\\ {}} [$inst getName]]
    set index 0
    regexp {\[(\d+)\]} $name -> index
    if {[string match "*u_out_bank*" $name]} {
        lappend output_banks [list $index $inst]
    } elseif {[string match "*u_obs_bank*" $name]} {
        lappend feedback_banks [list $index $inst]
    } else {
        lappend store_banks [list 0 $inst]
    }
}
if {[llength $output_banks] != 3 || [llength $feedback_banks] != 3 || [llength $store_banks] != 1} {
    utl::error FLW 901 "SRAMs found: [llength $output_banks] output, [llength $feedback_banks] feedback, [llength $store_banks] store; the plan wants 3, 3 and 1."
}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# A halo blocks cells from the pin edge, which faces the core, and keeps
# a narrow clearance on the other edges.
proc place_sram {inst slot} {
    lassign $slot x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    lassign $::floorplan(core) core_lx core_ly core_ux core_uy
    set pin_halo  $::floorplan(pin_halo)
    set side_halo $::floorplan(side_halo)
    set far_halo  $side_halo
    lassign [box_of $inst] lx ly ux uy
    if {$orient eq "R0"} {
        set halo [list [expr {$lx - $side_halo}] [expr {$ly - $pin_halo}] [expr {$ux + $side_halo}] [expr {$uy + $far_halo}]]
        set band [list $lx [expr {$ly - $pin_halo - $::floorplan(read_band)}] $ux [expr {$ly - $pin_halo}]]
    } else {
        set halo [list [expr {$lx - $side_halo}] [expr {$ly - $far_halo}] [expr {$ux + $side_halo}] [expr {$uy + $pin_halo}]]
        set band [list $lx [expr {$uy + $pin_halo}] $ux [expr {$uy + $pin_halo + $::floorplan(read_band)}]]
    }
    create_blockage -region [clip $halo]
    hold_read_registers $inst [clip $band]
    puts [format "SRAM %-40s %-3s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

proc box_of {inst} {
    set bbox [$inst getBBox]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {$value / double($dbu)} }
}

proc clip {box} {
    lassign $::floorplan(core) core_lx core_ly core_ux core_uy
    lassign $box lx ly ux uy
    list [expr {max($lx, $core_lx)}] [expr {max($ly, $core_ly)}] [expr {min($ux, $core_ux)}] [expr {min($uy, $core_uy)}]
}

# The registers that take an SRAM's read data, straight from A_DOUT or
# through one gate, stay beyond the halo right across from their pins:
# the clock-to-output leaves about 0.6 ns at the slow corner, and a band
# along the whole SRAM let one register stray 370 um from its pin (-0.52
# ns). The band is cut into equal windows that do not overlap, and each
# register goes to the window over its pin. They also share the SRAM's
# clock gate and leaf.
proc hold_read_registers {inst box} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign $box band_lx band_ly band_ux band_uy
    set count [expr {max(1, int(($band_ux - $band_lx) / $::floorplan(read_window)))}]
    set width [expr {($band_ux - $band_lx) / $count}]

    set windows {}
    foreach iterm [$inst getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_x [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
        set window [expr {min($count - 1, max(0, int(($pin_x - $band_lx) / $width)))}]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal] || [$load getInst] eq $inst} continue
            set cell [$load getInst]
            if {[[$load getMTerm] getName] in {D SCD}} {
                dict lappend windows $window $cell
                continue
            }
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach next [[$output getNet] getITerms] {
                    if {[[$next getMTerm] getName] eq "D"} { dict lappend windows $window [$next getInst] }
                }
            }
        }
    }
    if {![dict size $windows]} {
        utl::error FLW 904 "No read registers of [$inst getName]."
    }

    set held 0
    dict for {window registers} $windows {
        set lx [expr {$band_lx + $window * $width}]
        set ux [expr {$lx + $width}]
        set name "read_[llength [$block getRegions]]"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($band_ly * $dbu)}] \
            [expr {round($ux * $dbu)}] [expr {round($band_uy * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        foreach register [lsort -unique $registers] {
            if {[$register getGroup] eq "NULL"} {
                $group addInst $register
                incr held
            }
        }
    }
    utl::info FLW 905 "$held read registers of [$inst getName] held across from their pins."
}

foreach bank [lsort -integer -index 0 $output_banks] slot $::floorplan(north_row) {
    place_sram [lindex $bank 1] $slot
}
foreach bank [lsort -integer -index 0 $feedback_banks] slot $::floorplan(south_row) {
    place_sram [lindex $bank 1] $slot
}
place_sram [lindex $store_banks 0 1] $::floorplan(coef)

# The channel between the store and the feedback row is for the feedback
# SRAM's wires beyond its read band, and logic in the pocket west of that
# row had its nets wind round the store along the die edge. Soft
# blockages keep the global placer's logic out of both; repair and clock
# buffers may still go there.
set store [lindex $store_banks 0 1]
lassign [box_of $store] store_lx store_ly store_ux store_uy
set feedback [lindex [lsort -integer -index 0 $feedback_banks] 0 1]
set room_ly [expr {[lindex [box_of $feedback] 3] + $::floorplan(pin_halo) + $::floorplan(read_band)}]
set room_uy [expr {$store_ly - $::floorplan(side_halo)}]
if {$room_uy > $room_ly} {
    create_blockage -region [clip [list $store_lx $room_ly $store_ux $room_uy]] -soft
    utl::info FLW 906 [format "Routing room under the store from y = %.2f to %.2f um." $room_ly $room_uy]
}
set pocket_ux [expr {[lindex [box_of $feedback] 0] - $::floorplan(side_halo)}]
if {$pocket_ux > $store_lx} {
    create_blockage -region [clip [list $store_lx 0 $pocket_ux $room_uy]] -soft
    utl::info FLW 907 [format "Pocket west of the feedback row kept free up to x = %.2f um." $pocket_ux]
}
