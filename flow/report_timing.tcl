# ============================================================
# report_timing.tcl  Placed timing at both corners
# ============================================================

set kit     $::env(PLATFORM_DIR)
set sram    RM_IHPSG13_1P_512x64_c2_bm_bist
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage   $::env(TIMING_STAGE)

define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/lib/${sram}_fast_1p32V_m55C.lib
read_db $results/$stage.odb
read_sdc $::env(TIMING_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------
# Summary and worst endpoints
# ------------------------------------------------------------

set out [open $reports/${stage}_timing.txt w]
puts $out [format "%-16s %s" stage $stage]
puts $out [format "%-16s %.3f" setup_wns [worst_slack -max]]
puts $out [format "%-16s %.3f" setup_tns [total_negative_slack -max]]
puts $out [format "%-16s %.3f" hold_wns  [worst_slack -min]]
puts $out [format "%-16s %.3f" hold_tns  [total_negative_slack -min]]
puts $out ""
# Worst setup slack by the module of the endpoint, then the worst
# endpoints themselves.
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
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

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/${stage}_hold_paths.txt
