# ============================================================
# macros.tcl  SRAM rows and their halos
# ============================================================

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
    set bbox [$inst getBBox]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set lx [expr {[$bbox xMin] / double($dbu) - $side_halo}]
    set ux [expr {[$bbox xMax] / double($dbu) + $side_halo}]
    if {$orient eq "R0"} {
        set ly [expr {[$bbox yMin] / double($dbu) - $pin_halo}]
        set uy [expr {[$bbox yMax] / double($dbu) + $side_halo}]
    } else {
        set ly [expr {[$bbox yMin] / double($dbu) - $side_halo}]
        set uy [expr {[$bbox yMax] / double($dbu) + $pin_halo}]
    }
    create_blockage -region [list [expr {max($lx, $core_lx)}] [expr {max($ly, $core_ly)}] \
                                  [expr {min($ux, $core_ux)}] [expr {min($uy, $core_uy)}]]
    puts [format "SRAM %-40s %-3s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

foreach bank [lsort -integer -index 0 $output_banks] slot $::floorplan(north_row) {
    place_sram [lindex $bank 1] $slot
}
foreach bank [lsort -integer -index 0 $feedback_banks] slot $::floorplan(south_row) {
    place_sram [lindex $bank 1] $slot
}
place_sram [lindex $store_banks 0 1] $::floorplan(coef)
