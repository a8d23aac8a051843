# ============================================================
# check_views.tcl  Hand-off views read back in OpenROAD and OpenSTA
# ============================================================

# VIEWS_STEP abstract runs in openroad: the abstract and both models
# around the test top. VIEWS_STEP timing runs in sta: one mode at one
# corner from the netlist, SPEF and hand-off constraints.
set views  $::env(VIEWS_DIR)
set out    $::env(VIEWS_OUT)
set kit    $::env(PLATFORM_DIR)
set design elmvale_dpd

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}

switch $::env(VIEWS_STEP) {
    abstract {
        # ------------------------------------------------------------
        # Test top with the block placed
        # ------------------------------------------------------------

        read_lef $kit/lef/sg13g2_tech.lef
        read_lef $views/$design.lef
        define_corners slow fast
        read_liberty -corner slow $views/${design}_slow.lib
        read_liberty -corner fast $views/${design}_fast.lib
        read_verilog $out/views_top.v
        link_design views_top

        set block [ord::get_db_block]
        $block setDieArea [odb::new_Rect 0 0 3000000 2400000]
        set inst [$block findInst u_block]
        $inst setOrient R0
        $inst setOrigin 200000 200000
        $inst setPlacementStatus FIRM

        set report [open $out/abstract.txt w]
        set box [$inst getBBox]
        puts $report "instance [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus]"

        # ------------------------------------------------------------
        # Pins and obstructions
        # ------------------------------------------------------------

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
            set box [$iterm getBBox]
            set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
            puts $report [format "pin %s %s %s %s %d %d %d %d %s" [$mterm getName] [$mterm getIoType] \
                [$mterm getSigType] [join [lsort -unique $layers] ,] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
        }
        foreach shape [[$inst getMaster] getObstructions] {
            puts $report "obstruction [[$shape getTechLayer] getName]"
        }

        # ------------------------------------------------------------
        # Liberty ports
        # ------------------------------------------------------------

        set models [sta::liberty_library_iterator]
        while {[$models has_next]} {
            set library [$models next]
            set cell [$library find_liberty_cell $design]
            if {$cell eq "NULL"} {
                puts $report "liberty [$library name] - -"
                continue
            }
            set ports [$cell liberty_port_iterator]
            while {[$ports has_next]} {
                set port [$ports next]
                set bits [list $port]
                if {[$port is_bus]} {
                    set bits {}
                    set members [$port member_iterator]
                    while {[$members has_next]} {
                        lappend bits [$members next]
                    }
                    $members finish
                }
                foreach bit $bits {
                    puts $report "liberty [$library name] [$bit name] [expr {[$bit is_pwr_gnd] ? "supply" : "signal"}]"
                }
            }
            $ports finish
        }
        $models finish
        close $report
    }

    timing {
        # ------------------------------------------------------------
        # One mode at one corner
        # ------------------------------------------------------------

        set mode   $::env(VIEWS_MODE)
        set corner $::env(VIEWS_CORNER)
        foreach library [dict get $libraries $corner] {
            read_liberty $kit/lib/$library.lib
        }
        read_verilog $views/$design.v
        link_design $design
        read_sdc $views/${design}_$mode.sdc
        read_spef $views/${design}_$corner.spef

        set report [open $out/timing_${mode}_$corner.txt w]
        puts $report [format "slack setup %.4f" [worst_slack -max]]
        puts $report [format "slack hold %.4f" [worst_slack -min]]
        foreach port [get_ports *] {
            puts $report "port [get_full_name $port] [get_property $port direction]"
        }
        close $report
    }
}
