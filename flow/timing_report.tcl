# ============================================================
# timing_report.tcl  Slack, clock tree and worst endpoints
# ============================================================

# Writes REPORTS/STAGE_timing.txt, and the worst paths beside it, from
# the timing of the session: slow setup and fast hold in function, fast
# hold in shift, and the clock tree's latency and skew at each corner.
proc ::timing_report {stage reports} {
    set out [open $reports/${stage}_timing.txt w]
    puts $out [format "%-16s %s" stage $stage]
    puts $out [format "%-16s %.3f" setup_wns [worst_slack -max -scene slow]]
    puts $out [format "%-16s %.3f" setup_tns [total_negative_slack -max -scene slow]]
    puts $out [format "%-16s %.3f" hold_wns  [worst_slack -min -scene fast]]
    puts $out [format "%-16s %.3f" hold_tns  [total_negative_slack -min -scene fast]]
    puts $out [format "%-16s %.3f" slow_hold_wns [worst_slack -min -scene slow]]
    puts $out [format "%-16s %.3f" shift_hold_wns [worst_slack -min -scene shift_fast]]
    puts $out [format "%-16s %.3f" shift_hold_tns [total_negative_slack -min -scene shift_fast]]
    puts $out [format "%-16s %.3f" shift_slow_hold [worst_slack -min -scene shift_slow]]
    set fill [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*"]
    puts $out [format "%-16s %d" cells [expr {[llength [get_cells *]] - [llength $fill]}]]
    puts $out ""

    # Worst setup slack by the module of the endpoint, then the worst
    # endpoints themselves.
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                   -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set module [lindex [split [string map {\\ {} / .} $endpoint] .] 0]
        if {![dict exists $worst $module]} {
            dict set worst $module [list [get_property $path slack] $endpoint]
        }
    }
    puts $out [format "%-9s %-20s %s" slack module endpoint]
    foreach {module entry} [lsort -stride 2 -index {1 0} -real $worst] {
        puts $out [format "%-9.3f %-20s %s" [lindex $entry 0] $module [lindex $entry 1]]
    }
    puts $out ""
    puts $out [format "%-9s %-60s %s" slack startpoint endpoint]
    foreach path [lrange $paths 0 59] {
        puts $out [format "%-9.3f %-60s %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $out

    # Clock latency and skew need a built tree; before it they read 0.
    close [open $reports/${stage}_clocks.txt w]
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -digits 3 >> $reports/${stage}_clocks.txt
        report_clock_skew -scenes $scene -digits 3    >> $reports/${stage}_clocks.txt
    }
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 \
        > $reports/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
        > $reports/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
        > $reports/${stage}_limits.txt
}
