# ============================================================
# eco.tcl  Last repairs on the routed design
# ============================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
# The flow's fill cells, without the kit's decap cells.
set fill    sg13g2_fill_*

source $::env(FLOW_HOOKS)/libraries.tcl
read_db $results/5_route.odb

set ::clock_tree_built 1
source $::env(FLOW_HOOKS)/modes.tcl
source $::env(FLOW_HOOKS)/parasitics.tcl
read_modes
source $kit/setRC.tcl

# ------------------------------------------------------------
# What is left
# ------------------------------------------------------------

# Setup at the slow corner, hold at both corners in both modes (the
# SRAMs' hold time is longest at the slow one), the libraries' limits
# and the antenna rules, on extracted parasitics.
proc ::count_limit_violations {} {
    set file $::env(REPORTS_DIR)/6_eco_limits.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set count 0
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        # The SRAM's Liberty gives its outputs a load limit of 6.4e-14 pF,
        # which no wire meets; sign-off holds those pins to the SDC's.
        if {[string match {*/A_DOUT\[*} $line]} continue
        incr count
    }
    close $in
    return $count
}

proc ::eco_figures {} {
    dict create \
        setup      [worst_slack -max -scene slow] \
        hold       [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}] \
        shift_hold [expr {min([worst_slack -min -scene shift_slow], [worst_slack -min -scene shift_fast])}] \
        limits     [count_limit_violations] \
        antennas   [check_antennas]
}

read_routed_parasitics $results/5_route
set before [eco_figures]
utl::info FLW 960 "Routed: [dict map {key value} $before { format %.3f $value }]"

# Sign-off read hold about 15 ps below these figures; 0.05 ns leaves
# room for that.
set hold_target 0.05

# Sign-off extracts and times the layout in a tool of its own, and reads
# long nets behind weak cells slower than this session does: release 1.5's
# first layout read 0.253 ns here and 0.061 ns at sign-off on its worst
# path, a 2 mm read of the feedback bank into the register block. Setup is
# therefore repaired up to 0.3 ns here.
set setup_target 0.3
set needed [expr {[dict get $before setup] < $setup_target || [dict get $before hold] < $hold_target
                  || [dict get $before shift_hold] < $hold_target
                  || [dict get $before limits] > 0 || [dict get $before antennas] > 0}]

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

if {$needed} {
    set block [ord::get_db_block]

    # Cells as they stand, to find what the repair adds, moves or sizes.
    set standing {}
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    if {[dict get $before limits] > 0} {
        repair_design
    }
    if {[dict get $before setup] < $setup_target} {
        repair_timing -setup -setup_margin $setup_target
    }
    repair_timing -hold -hold_margin $hold_target
    detailed_placement

    # The wires of every net on a new, moved or resized cell are taken
    # up, and global routing then routes those nets again.
    set touched {}
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $standing [$inst getName]] && [dict get $standing [$inst getName]] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 961 "[dict size $touched] nets routed again."
    global_route -end_incremental

    set route_args [list -output_drc $reports/6_eco_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    if {[check_antennas] > 0} {
        repair_antennas
        detailed_route {*}$route_args
    }
    filler_placement $fill
    global_connect
    check_placement

    read_routed_parasitics $results/6_1_fill
    set after [eco_figures]
    utl::info FLW 962 "After the ECO: [dict map {key value} $after { format %.3f $value }]"
} else {
    set after $before
    utl::info FLW 963 "Nothing to repair; the routed design goes on unchanged."
}

# ------------------------------------------------------------
# Result
# ------------------------------------------------------------

set out [open $reports/6_eco.txt w]
puts $out [format "%-12s %10s %10s" figure routed eco]
dict for {key value} $before {
    puts $out [format "%-12s %10.3f %10.3f" $key $value [dict get $after $key]]
}
close $out

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
