# ============================================================
# scan_stitch.tcl  Scan chains by location, scan_en tree
# ============================================================

# Runs after the first global placement. Chains 0 to 14 take the clk
# flops in a serpentine over the die, cut into equal pieces, so that each
# chain stays in one band. Chain 15 takes the ring_clk flops, which are
# the ring node's. Each synchronizer's second stage follows its first,
# so that no chain ends on a first stage.

set clk_chains  15
set strip       30.0
set port_buffer sg13g2_buf_2
set tree_buffer sg13g2_buf_4
set tree_fanout 8

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# ------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------

# The cell that drives a net through buffers and inverters, and the port
# if a port drives it.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {none {}} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match "sg13g2_*lgcp_*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {none {}}
}

proc clock_of {flop} {
    lassign [source_of [[$flop findITerm CLK] getNet]] kind name
    if {$kind ne "port" || $name ni {clk ring_clk}} {
        utl::error FLW 920 "[$flop getName] is clocked by no clock port."
    }
    return $name
}

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Items {object x y} in a serpentine over horizontal strips.
proc serpentine {items strip} {
    set keyed {}
    foreach item $items {
        lassign $item object x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# ------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------

set flops_of [dict create clk {} ring_clk {}]
set clock    [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set name [clock_of $inst]
    dict set clock $inst $name
    dict lappend flops_of $name [list $inst {*}[centre $inst]]
}

# A first stage is a flop whose D comes from an asynchronous reset pin or
# from a flop of the other clock, and whose Q feeds one flop and nothing
# else. Held data that crosses the same way feeds logic and is no stage.
set second_of [dict create]
set crossing_flops [dict create]
dict for {inst name} $clock {
    lassign [source_of [[$inst findITerm D] getNet]] kind from
    set crossing [expr {($kind eq "port" && $from in {rst_n ring_rst_n})
                        || ($kind eq "inst" && [dict exists $clock $from] && [dict get $clock $from] ne $name)}]
    if {!$crossing} continue
    dict set crossing_flops $inst 1
    set next {}
    set other 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [dict exists $clock [$iterm getInst]]} {
            lappend next [$iterm getInst]
        } elseif {$pin ne "SCD"} {
            incr other
        }
    }
    if {[llength $next] == 1 && !$other} {
        dict set second_of $inst [lindex $next 0]
    }
}
utl::info FLW 922 "[dict size $second_of] synchronizer first stages found."

# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------

set clk_order  [lmap item [serpentine [dict get $flops_of clk] $strip] { lindex $item 0 }]
set ring_order [lmap item [serpentine [dict get $flops_of ring_clk] $strip] { lindex $item 0 }]

proc pair_synchronizers {order second_of} {
    dict for {first second} $second_of {
        set at [lsearch -exact $order $first]
        if {$at < 0} continue
        set order [lsearch -all -inline -not -exact $order $second]
        set at [lsearch -exact $order $first]
        set order [linsert $order [expr {$at + 1}] $second]
    }
    return $order
}
set clk_order  [pair_synchronizers $clk_order $second_of]
set ring_order [pair_synchronizers $ring_order $second_of]

# A cut never falls between the two stages of a synchronizer, nor right
# after any flop that takes its data from the other clock or a reset pin:
# the sign-off checks count such a flop as a first stage too.
set chains {}
set length [expr {int(ceil([llength $clk_order] / double($clk_chains)))}]
set cursor 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set stop [expr {min([llength $clk_order], $cursor + $length)}]
    if {$chain == $clk_chains - 1} { set stop [llength $clk_order] }
    while {$stop < [llength $clk_order] && [dict exists $crossing_flops [lindex $clk_order [expr {$stop - 1}]]]} {
        incr stop
    }
    lappend chains [lrange $clk_order $cursor [expr {$stop - 1}]]
    set cursor $stop
}
lappend chains $ring_order

# ------------------------------------------------------------
# Stitching
# ------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 923 "No port $name." }
    return $bterm
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc add_buffer {master name from to x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $to
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
    set scan_in  [port_net "scan_in\[$chain\]"]
    set scan_out [port_net "scan_out\[$chain\]"]

    # scan_in drives the first flop through a port buffer.
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set first_net [odb::dbNet_create $block "scan_chain_${chain}_head"]
    lassign [centre [lindex $flops 0]] x y
    add_buffer $port_buffer "scan_in_buffer_$chain" $in_net $first_net $x $y
    [[lindex $flops 0] findITerm SCD] connect $first_net

    for {set at 1} {$at < [llength $flops]} {incr at} {
        set previous [lindex $flops [expr {$at - 1}]]
        [[lindex $flops $at] findITerm SCD] connect [output_net $previous Q]
    }

    # The RTL ties scan_out low; its tie cell gives way to a port buffer
    # after the last flop.
    set out_net [$scan_out getNet]
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
    } else {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $scan_out connect $out_net
    }
    set last [lindex $flops end]
    lassign [centre $last] x y
    add_buffer $port_buffer "scan_out_buffer_$chain" [output_net $last Q] $out_net $x $y

    puts $report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [$last getName]"
    incr chain
}
close $report
utl::info FLW 924 "Stitched [llength $chains] chains: [join [lmap flops $chains { llength $flops }] { }] flops."

# ------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------

# Case analysis holds scan_en in both modes, so repair leaves its net
# alone. Build the tree here, at most tree_fanout loads a buffer, each
# level grouped in the same serpentine.
set scan_enable [[port_net scan_en] getNet]
set level {}
foreach iterm [$scan_enable getITerms] {
    lappend level [list $iterm {*}[centre [$iterm getInst]]]
}
set depth 0
while {[llength $level] > $tree_fanout} {
    set next {}
    set group 0
    set ordered [serpentine $level $strip]
    for {set at 0} {$at < [llength $ordered]} {incr at $tree_fanout} {
        set members [lrange $ordered $at [expr {$at + $tree_fanout - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
        set net [odb::dbNet_create $block "scan_en_tree_${depth}_$group"]
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] "scan_en_buffer_${depth}_$group"]
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_enable
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr group
    }
    set level $next
    incr depth
}

# The port drives the tree through a buffer of its own.
set root [odb::dbNet_create $block "scan_en_root"]
foreach member $level {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $root
}
lassign [lindex $level 0] iterm x y
add_buffer $tree_buffer "scan_en_port_buffer" $scan_enable $root $x $y
utl::info FLW 925 "scan_en tree of [expr {$depth + 1}] levels."

# The buffers above came after the grid.
global_connect
