# ============================================================
# spares.tcl  Spare-cell groups, inserted after the scan stitch
# ============================================================

# Runs after the chains are stitched and before the resizer, the reset
# tree and the clock tree, so that both trees count the spare flops and
# clock gates among their sinks. flow/spares_plan.py places the groups
# from what this script reads of the database; this script then makes the
# cells, ties every logic input, flop data input and clock gate enable to
# a tie cell of its group, puts each clock gate's clock pin on its
# domain's clock net and the clock pin of the flop behind it on the gate's
# output, puts every other spare flop's clock pin on its domain's clock
# net and each reset pin on its domain's reset net, and fixes the cells
# where they stand. Logic cells and ties are held against repair; flops
# and clock gates are held by their fixed placement alone, since the tree
# builder stops on a held sink.

set ::spare_block [ord::get_db_block]
set ::spare_dbu   [$::spare_block getDbUnitsPerMicron]
set spare_plan    $::env(FLOW_HOOKS)/spares.json

proc spare_um {value} { expr {$value / double($::spare_dbu)} }

proc spare_box {box} {
    format {[%.3f, %.3f, %.3f, %.3f]} [spare_um [$box xMin]] [spare_um [$box yMin]] \
        [spare_um [$box xMax]] [spare_um [$box yMax]]
}

proc spare_json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# The clock port that drives a register's clock pin through buffers,
# inverters and clock gates, or an empty string.
proc spare_clock_port {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match "sg13g2_buf_*" $name] || [string match "sg13g2_inv_*" $name]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match "sg13g2_*lgcp_*" $name]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The output net of the reset synchronizer's test mux that a reset port
# reaches at A1 through its port buffers.
proc spare_reset_root {port} {
    set bterm [$::spare_block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 970 "Reset port $port has no net."
    }
    set found {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "sg13g2_buf_*" $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match "sg13g2_mux2_*" $master] && [[$iterm getMTerm] getName] eq "A1"} {
                lappend found $inst
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 971 "$port reaches [llength $found] reset muxes at A1, not one."
    }
    return [[[lindex $found 0] findITerm X] getNet]
}

# ------------------------------------------------------------
# Geometry for the plan
# ------------------------------------------------------------

set spare_masters {}
set plan_text [read [set in [open $spare_plan]]]
close $in
foreach master [regexp -all -inline {sg13g2_\w+} $plan_text] {
    if {$master ni $spare_masters} { lappend spare_masters $master }
}

set rows {}
set site_width 0
foreach row [$::spare_block getRows] {
    set site [$row getSite]
    set site_width [spare_um [$site getWidth]]
    set box [$row getBBox]
    lappend rows [format {[%.3f, %.3f, %.3f, %.3f, "%s"]} [spare_um [$box yMin]] [spare_um [$box xMin]] \
        [spare_um [$box xMax]] [spare_um [$site getHeight]] [$row getOrient]]
}

set macros {}
set fixed {}
set registers {}
set std_area 0.0
set macro_area 0.0
foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[spare_um [$box getDX]] * [spare_um [$box getDY]]}]
    if {[$master isBlock]} {
        lappend macros [spare_box $box]
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
        lappend fixed [spare_box $box]
    }
    if {[regexp {^sg13g2_(s?dfrbp|s?dfrbpq|s?lgcp|slgcp)_} [$master getName]]} {
        lappend registers [format {[%s, %.3f, %.3f, %s]} [spare_json_string [string map {\\ {}} [$inst getName]]] \
            [expr {[spare_um [$box xMin]] + [spare_um [$box getDX]] / 2}] \
            [expr {[spare_um [$box yMin]] + [spare_um [$box getDY]] / 2}] \
            [spare_json_string [spare_clock_port $inst]]]
    }
}

set blockages {}
foreach blockage [$::spare_block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [spare_box [$blockage getBBox]] }
}
set regions {}
foreach region [$::spare_block getRegions] {
    foreach box [$region getBoundaries] { lappend regions [spare_box $box] }
}

set widths {}
set pins {}
foreach name $spare_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 972 "No master $name in the libraries." }
    lappend widths "[spare_json_string $name]: [format %.3f [spare_um [$master getWidth]]]"
    set inputs {}
    set flop false
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend inputs [spare_json_string [$mterm getName]] }
        if {[$mterm getName] eq "CLK"} { set flop true }
    }
    lappend pins "[spare_json_string $name]: {\"inputs\": \[[join [lsort $inputs] {, }]\], \"flop\": $flop}"
}

set core [$::spare_block getCoreArea]
set results $::env(RESULTS_DIR)
set geometry $results/spares_geometry.json
set out [open $geometry w]
puts $out "{"
puts $out "\"site_width\": [format %.3f $site_width],"
puts $out "\"core\": [spare_box $core],"
puts $out "\"core_area\": [format %.3f [expr {[spare_um [$core getDX]] * [spare_um [$core getDY]]}]],"
puts $out "\"std_area\": [format %.3f $std_area],"
puts $out "\"macro_area\": [format %.3f $macro_area],"
puts $out "\"rows\": \[[join $rows {, }]\],"
puts $out "\"macros\": \[[join $macros {, }]\],"
puts $out "\"blockages\": \[[join $blockages {, }]\],"
puts $out "\"regions\": \[[join $regions {, }]\],"
puts $out "\"fixed\": \[[join $fixed {, }]\],"
puts $out "\"registers\": \[[join $registers {, }]\],"
puts $out "\"master_widths\": {[join $widths {, }]},"
puts $out "\"master_pins\": {[join $pins {, }]}"
puts $out "}"
close $out

set plan_json $results/spares_plan.json
set plan_tcl  $results/spares_plan.tcl
if {[catch {exec python3 $::env(FLOW_HOOKS)/spares_plan.py --plan $spare_plan --geometry $geometry \
                --json $plan_json --tcl $plan_tcl --report $::env(REPORTS_DIR)/spares_plan.txt} message]} {
    utl::error FLW 973 "The spare plan failed: $message"
}
puts $message
source $plan_tcl

# ------------------------------------------------------------
# Cells, ties, clocks and resets
# ------------------------------------------------------------

set clock_net(clk)      [[$::spare_block findBTerm clk] getNet]
set clock_net(ring_clk) [[$::spare_block findBTerm ring_clk] getNet]
set reset_net(clk)      [spare_reset_root rst_n]
set reset_net(ring_clk) [spare_reset_root ring_rst_n]
foreach domain {clk ring_clk} {
    if {$clock_net($domain) eq "NULL"} { utl::error FLW 974 "Clock port $domain has no net." }
}

set held_cells {}
set tie_nets {}
set made 0
set flop_count 0
set gate_count 0
foreach group $::spare_groups {
    lassign $group name cells ties flops gates
    foreach cell $cells {
        lassign $cell cell_name master_name x y orient
        if {[$::spare_block findInst $cell_name] ne "NULL"} {
            utl::error FLW 975 "A cell named $cell_name already stands."
        }
        set inst [odb::dbInst_create $::spare_block [[ord::get_db] findMaster $master_name] $cell_name]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}]
        # FIRM is the database's fixed status; the DEF writes it as FIXED.
        $inst setPlacementStatus FIRM
        incr made
    }
    foreach tie $ties {
        lassign $tie tie_name loads
        set tie_inst [$::spare_block findInst $tie_name]
        set net [odb::dbNet_create $::spare_block "${tie_name}_net"]
        set output [lindex [lmap iterm [$tie_inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        $output connect $net
        foreach load $loads {
            lassign $load inst_name pin
            set iterm [[$::spare_block findInst $inst_name] findITerm $pin]
            if {$iterm eq "NULL"} { utl::error FLW 976 "No pin $pin on $inst_name." }
            $iterm connect $net
        }
        lappend tie_nets "${tie_name}_net"
    }
    set gated {}
    foreach gate $gates {
        lassign $gate gate_name domain gate_flops
        set inst [$::spare_block findInst $gate_name]
        set net [odb::dbNet_create $::spare_block "${gate_name}_net"]
        [$inst findITerm CLK] connect $clock_net($domain)
        [$inst findITerm GCLK] connect $net
        foreach flop_name $gate_flops {
            dict set gated $flop_name $net
        }
        incr gate_count
    }
    foreach flop $flops {
        lassign $flop flop_name domain
        set inst [$::spare_block findInst $flop_name]
        if {[dict exists $gated $flop_name]} {
            [$inst findITerm CLK] connect [dict get $gated $flop_name]
        } else {
            [$inst findITerm CLK] connect $clock_net($domain)
        }
        [$inst findITerm RESET_B] connect $reset_net($domain)
        incr flop_count
    }
    set sinks [concat [lmap flop $flops { lindex $flop 0 }] [lmap gate $gates { lindex $gate 0 }]]
    foreach cell $cells {
        set cell_name [lindex $cell 0]
        if {$cell_name ni $sinks} {
            lappend held_cells $cell_name
        }
    }
}
global_connect

# Repair must neither size, buffer nor remove the gates, ties and tie nets.
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $tie_nets]

utl::info FLW 977 "[llength $::spare_groups] spare groups: $made cells, $flop_count flops on their domains'\
    clock and reset nets, $gate_count of them behind a clock gate, [llength $tie_nets] tie nets;\
    plan in [file tail $plan_json]."
