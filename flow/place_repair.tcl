# ============================================================
# place_repair.tcl  Setup repair on the global placement
# ============================================================

# An SRAM's read registers sit across from its pins, but the timing-driven
# placement had already put repeaters on some read nets, and one buf_1
# stayed 300 um away (-1.0 ns at TAPS = 3). Repeaters that an A_DOUT pin
# drives alone are taken out; the repair below adds what the nets need.
set repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell ne $inst && [string match "sg13g2_buf_*" [[$cell getMaster] getName]]} {
                lappend repeaters [$cell getName]
            }
        }
    }
}
# remove_buffers with no names strips every buffer of the design.
if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
}
utl::info FLW 940 "[llength $repeaters] repeaters taken off SRAM read nets."

source $::env(FLOW_HOOKS)/reset_tree.tcl

# The flow repairs timing only after the clock tree. A high-fanout select
# in the update engine was left on minimum cells at -2.0 ns after the
# resizer, so setup is repaired here once, before legalization, with
# 0.1 ns in hand for what legalization costs. Hold waits for the tree.
# Ahead of it, every wire over 500 um gets repeaters: the read-back's
# choice of a gain-table entry crosses the die, and it was left on
# minimum gates that drove 100 to 200 fF of wire in 1.1 to 1.9 ns each,
# with slack to spare, so no timing repair touched them.
estimate_parasitics -placement
repair_design -max_wire_length 500
repair_timing_helper -setup -skip_last_gasp -setup_margin 0.1

# The legalizer keeps cells out of regions they do not belong to, so a
# repeater that the repair puts on a read net joins its register's group;
# outside it, one landed 300 um away beyond the store's read band.
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pending [list [$iterm getNet]]
        set chain {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $inst || [$load isOutputSignal]} continue
                if {[string match "sg13g2_buf_*" [[$cell getMaster] getName]]} {
                    lappend chain $cell
                    lappend pending [[$cell findITerm X] getNet]
                } elseif {[$cell getGroup] ne "NULL"} {
                    foreach repeater $chain {
                        if {[$repeater getGroup] eq "NULL"} {
                            [$cell getGroup] addInst $repeater
                            incr joined
                        }
                    }
                }
            }
        }
    }
}
utl::info FLW 941 "$joined repeaters on SRAM read nets joined their register's group."
