# ============================================================
# cts_repair.tcl  Timing repair behind the clock tree
# ============================================================

# Port budgets count from the registers' mean clock arrival, which the
# constraints can take only once the tree stands, so both modes are read
# again here before the repair.
set ::clock_tree_built 1
unset_dont_use sg13g2_buf_16
source $::env(FLOW_HOOKS)/modes.tcl
read_modes
estimate_parasitics -placement

source $::env(FLOW_HOOKS)/clock_leaves.tcl

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------

# Every input but the clocks enters through a buffer of its own, which
# sign-off asks for. ring_rst_n never had one, and the placement's repair
# took out that of scan_in[15]; these are kept from later repairs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} continue
    set loads [[$bterm getNet] getITerms]
    set master [[[[lindex $loads 0] getInst] getMaster] getName]
    if {[llength $loads] == 1 && [string match "sg13g2_buf_*" $master]} continue
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] \
                    -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch [get_cells [get_full_name $buffer]]
    utl::info FLW 953 "[$bterm getName] gets a port buffer."
}

# ------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------

# The builder clocks an SRAM's pin about 0.25 ns before its read
# registers, though the two share a gate and a subtree, and the read
# path allows 0.2 ns between them. Buffers at the SRAM's clock pin take
# up the difference, one for each step of delay it holds.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set step_buffer sg13g2_buf_2
set step_delay  0.12
foreach sram [get_cells -filter "ref_name == $sram_master"] {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/A_CLK]
    set arrivals {}
    foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
        set register [get_full_name [get_cells -of_objects $end]]
        lappend arrivals [get_property [get_pins $register/CLK] arrival_max_rise]
    }
    set lag [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [get_property $clock_pin arrival_max_rise]}]
    set steps [expr {int(round($lag / $step_delay))}]
    for {set index 0} {$index < $steps} {incr index} {
        insert_buffer -buffer_cell $step_buffer -load_pins $clock_pin \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
    }
    utl::info FLW 952 [format "%s: read registers %.3f ns after the clock pin, %d delay buffers." $name $lag $steps]
}
estimate_parasitics -placement

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# Setup and hold in both modes. The hold margin comes from the SRAMs:
# their data and address pins were met only with 0.1 ns in hand.
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
