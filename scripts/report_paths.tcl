# ============================================================
# report_paths.tcl  Ten worst paths of one mode and corner
# ============================================================

set kit    $::env(PLATFORM_DIR)
set run    $::env(PATHS_RUN)
set corner $::env(PATHS_CORNER)
set check  $::env(PATHS_CHECK)
set sram   RM_IHPSG13_1P_512x64_c2_bm_bist
set count  10

# The SRAM has no fast view at -40 C, so the fast corner takes the -55 C one.
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    fast_1p32V_m40C fast_1p32V_m55C
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

suppress_message STA 1212

read_liberty $kit/lib/sg13g2_stdcell_$corner.lib

# The kit's SRAM views give max_capacitance as a quoted string. The
# sign-off run keeps a mended copy of each, so read that copy to time
# exactly what sign-off timed.
set sram_view $run/liberty$kit/lib/${sram}_[dict get $sram_corners $corner].lib
if {![file exists $sram_view]} { error "no SRAM view $sram_view in the sign-off run" }
read_liberty $sram_view

read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
read_spef $spef

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The port budgets in the SDC are measured from the built tree.
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Nets reduced while the SDC measured the clock arrivals keep the loads
# they had then. Read the SPEF again, as sign-off does, or the slacks
# can drift from its own.
read_spef $spef

# ------------------------------------------------------------
# Paths
# ------------------------------------------------------------

set_cmd_units -time ns -capacitance fF -resistance kohm
set side [dict get {setup max hold min} $check]

# Ten per path group holds the ten worst endpoints of the whole design,
# whichever group each lies in. An endpoint of two groups counts once.
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set chosen {}
set seen {}
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    lappend chosen $end
    if {[llength $chosen] == $count} break
}
if {[llength $chosen] < $count} { error "only [llength $chosen] $check endpoints found" }

set options {-format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 4}
sta::parse_report_path_options report_checks options full 0
sta::redirect_file_begin $::env(PATHS_REPORT)
sta::report_path_ends $chosen
sta::redirect_file_end

puts [format "worst %s slack %.4f ns at %s" $check \
          [get_property [lindex $chosen 0] slack] [get_full_name [get_property [lindex $chosen 0] endpoint]]]

# ------------------------------------------------------------
# Named endpoints
# ------------------------------------------------------------

# The worst slack at each pin of PATHS_ENDPOINTS, one line a pin.
if {[info exists ::env(PATHS_ENDPOINTS)] && $::env(PATHS_ENDPOINTS) ne ""} {
    set out [open $::env(PATHS_REPORT).endpoints w]
    foreach pin $::env(PATHS_ENDPOINTS) {
        set ends [find_timing_paths -path_delay $side -to [get_pins $pin] -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} { error "no $check path to $pin" }
        set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
        puts $out [format "%-48s %9.4f" $pin $worst]
    }
    close $out
}
