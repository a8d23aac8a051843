# ============================================================
# regions.tcl  Converter registers beside their pins
# ============================================================

# Left free, the placer drew lane 0's DAC registers 2.4 mm from their
# pins. The registers of the converter ports now stay in a narrow strip
# along the east edge, each in its lane's band; the lanes' logic is left
# free and follows them east. Holding whole lanes to their bands spread
# each lane along a 1.3 mm strip and cost 2 ns on the shaper's fan-out.

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set depth 40.0

# The register that a port feeds or that drives a port, with no logic
# between them.
proc port_register {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return {} }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        return [$driver getInst]
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend found [$iterm getInst] }
    }
    return $found
}

lassign $::floorplan(core) core_lx core_ly core_ux core_uy
set lane 0
foreach box $::floorplan(lane_regions) {
    set registers {}
    foreach bus {dac_i dac_q obs_i obs_q} {
        for {set bit [expr {12 * $lane}]} {$bit < 12 * ($lane + 1)} {incr bit} {
            lappend registers {*}[port_register [$block findBTerm "$bus\[$bit\]"]]
        }
    }
    if {[llength $registers] != 48} {
        utl::error FLW 930 "Lane $lane: [llength $registers] converter registers, not 48."
    }
    lassign $box lx ly ux uy
    set region [odb::dbRegion_create $block "converter_$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round(($core_ux - $depth) * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($core_ux * $dbu)}] [expr {round($uy * $dbu)}]
    set group [odb::dbGroup_create $region "converter_$lane"]
    foreach inst $registers { $group addInst $inst }
    incr lane
}
utl::info FLW 931 "Converter registers held to $lane lane bands along the east edge."
