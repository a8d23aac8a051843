# ============================================================
# synth.tcl  gatesyn synthesis of elmvale_dpd
# ============================================================

set platform $::env(PLATFORM_DIR)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

# ------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# Scan flops are swapped in after the floorplan, and the kit's clock
# gates stay reserved for the instances that the RTL places.
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------
# Design rules
# ------------------------------------------------------------

# Registers keep their names, values and polarity, so that the netlist
# pairs register by register with the RTL in the sign-off checks.
set_register_policy keep
set_keep_registers

# Logic is optimized across module borders but keeps its module's path
# in its name, which placement guidance and timing reports go by.
set_keep_hierarchy -all -across
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------

set sources [split [string trim $::env(SYNTH_RTL_FILES)]]
read_rtl -top $::env(DESIGN_NAME) -parameter TAPS=$::env(TAPS) {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Layout loses time that the estimate does not see: a late derate 5%
# above the layout's gives synthesis that room, for about 1% of area.
set_timing_derate -late 1.10 -cell_delay

# An always-enabled gate would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The revision's tie pairs keep both cells, their names and the bit nets,
# so that a metal-only fix can move a bit between the cells of its pair;
# the revision is never folded into the read-back logic.
set revision_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie* && full_name =~ *u_revision*"]
if {[llength $revision_ties] != 16} {
    error "found [llength $revision_ties] revision tie cells, not 16"
}
set_dont_touch $revision_ties

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

# Power has the weight of area (-power 1), judged on the workload's own
# activity at the top's ports from the RTL run that make writes before
# this step. gatesyn runs the design on it and estimates glitches, and
# picks the structures of the lanes' products and sums by what switches.
# Clock gating that the weight would turn on finds no gate cell, since
# the kit's gates are barred above. The inner stages guide the
# equivalence check and leave the netlist as it is.
read_activity -scope elmvale_dpd_power_tb/bench/dut $::env(SYNTH_ACTIVITY)
synthesize -effort medium -power 1 -stages $reports/stages

report_results                > $reports/synth_results.txt
report_cell_usage -flat       > $reports/synth_cells.txt
report_checks -path_count 20  > $reports/synth_paths.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)

# ------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------

set cells     [get_cells *]
set buffers   [get_cells -filter "is_buffer == true"]
set inverters [get_cells -filter "is_inverter == true"]
set macros    [get_cells -filter "is_macro == true"]
set registers [all_registers -cells]

set out [open $reports/synth_counts.txt w]
puts $out [format "%-28s %s" taps $::env(TAPS)]
puts $out [format "%-28s %d" cells [llength $cells]]
puts $out [format "%-28s %d" cells_without_buffers [expr {[llength $cells] - [llength $buffers]}]]
puts $out [format "%-28s %d" buffers [llength $buffers]]
puts $out [format "%-28s %d" inverters [llength $inverters]]
puts $out [format "%-28s %d" registers [llength $registers]]
puts $out [format "%-28s %d" macros [llength $macros]]
close $out
