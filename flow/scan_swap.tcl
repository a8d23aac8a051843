# ============================================================
# scan_swap.tcl  Flops to scan flops, enable on scan_en
# ============================================================

# The kit's scan replacement crashes on IHP once the power grid exists,
# so the swap runs here, after the floorplan, as a plain database edit.
# Each flop is rebuilt under its own name with its scan twin, which has
# the same pins plus SCD and SCE, so the netlist keeps its registers.

set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "scan_en has no net."
}

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} { lappend flops $inst }
}

set swapped 0
foreach inst $flops {
    set name   [$inst getName]
    set twin   [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 911 "Swapped $swapped flops to scan flops."
