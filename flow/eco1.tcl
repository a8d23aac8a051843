# ============================================================
# eco1.tcl  ECO 1 on the routed 1.0 design
# ============================================================

# Reads the routed 1.0 database, adds the patch cells of
# ECO_PATCH_TCL (flow/eco1_insert.py), stitches the new flops into the
# nearest clk scan chains, places the new cells with every 1.0 cell
# locked, repairs what the patch loads and routes the touched nets again.
# Floorplan, grid and clock tree stay as they are.

set start   $::env(ECO_START)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set fill    sg13g2_fill_*

source $::env(FLOW_HOOKS)/libraries.tcl
read_db $start.odb

set ::clock_tree_built 1
source $::env(FLOW_HOOKS)/modes.tcl
source $::env(FLOW_HOOKS)/parasitics.tcl
source $::env(FLOW_HOOKS)/timing_report.tcl
read_modes
source $kit/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Liberty's fanout limit, which binds every net the patch joins.
set max_loads 8

# ------------------------------------------------------------
# Before
# ------------------------------------------------------------

proc ::figures {} {
    dict create \
        setup       [worst_slack -max -scene slow] \
        hold        [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}] \
        shift_setup [worst_slack -max -scene shift_slow] \
        shift_hold  [expr {min([worst_slack -min -scene shift_slow], [worst_slack -min -scene shift_fast])}]
}

foreach scene [sta::scenes] {
    set corner [expr {[string match *fast [$scene name]] ? "fast" : "slow"}]
    read_spef -corner [$scene name] ${start}_$corner.spef
}
set before [figures]
utl::info FLW 970 "Routed 1.0: [dict map {key value} $before { format %.3f $value }]"
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/eco1_before_setup.txt
timing_report eco1_before $reports

set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# ------------------------------------------------------------
# Helpers
# ------------------------------------------------------------

proc ::centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc ::loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc ::find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { utl::error FLW 971 "ECO: no net $name in the routed design." }
    return $net
}

proc ::new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Nets of one kind, each with the places of its loads.
proc ::nets_on_pins {pattern masters pin} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![llength [lmap form $masters { if {[string match $form $master]} { set form } else continue }]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return [dict values $nets]
}

# The distance from a point to a net's nearest load.
proc ::nearest_load {net x y} {
    set best 1e12
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] nx ny
        set best [expr {min($best, abs($nx - $x) + abs($ny - $y))}]
    }
    return $best
}

# The net of a list with room for one more load whose nearest load is
# closest to the point.
proc ::nearest_with_room {nets x y} {
    global max_loads
    set best ""
    set best_distance 1e12
    foreach net $nets {
        if {[loads_of $net] >= $max_loads} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [centre [$iterm getInst]] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# ------------------------------------------------------------
# Patch cells
# ------------------------------------------------------------

source $::env(ECO_PATCH_TCL)

remove_fillers
global_route -start_incremental

set new_insts {}
set deferred {}
set tied {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { utl::error FLW 973 "ECO: cannot add $name ($master)." }
    lappend new_insts $inst
    foreach {pin kind value} $connections {
        set iterm [$inst findITerm $pin]
        switch $kind {
            net     { $iterm connect [find_net $value]; dict lappend tied $value $iterm }
            new     { $iterm connect [new_net $value] }
            default { lappend deferred [list $iterm $kind $value] }
        }
    }
}
utl::info FLW 974 "ECO: [llength $new_insts] cells added, [llength $deferred] pins wait for a clock, reset or enable net."

# The read-back multiplexer's output now feeds the patch, and the patch
# drives the read-data registers.
foreach entry $eco_read_data {
    lassign $entry register net
    set iterm [[$block findInst $register] findITerm D]
    $iterm disconnect
    $iterm connect [find_net $net]
}

# ------------------------------------------------------------
# First places
# ------------------------------------------------------------

# A new cell starts at the centre of the 1.0 cells it connects to. Each
# lane's flag starts at the saturation logic that drives it, beside the
# lane's DAC word logic, and the counter, one
# unit, stands at the middle of the eight flags, on a grid of slots that
# the legalizer spreads. Cells tied to no 1.0 cell take the centre of
# their new neighbours, over a few rounds.
set standing_inst {}
foreach inst [$block getInsts] { dict set standing_inst $inst 1 }
foreach inst $new_insts { dict unset standing_inst $inst }

proc ::neighbour_centre {inst place standing_only} {
    global standing_inst
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[loads_of $net] > 20} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $standing_inst $peer]} {
                lassign [centre $peer] px py
            } elseif {!$standing_only && [dict exists $place $peer]} {
                lassign [dict get $place $peer] px py
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set place {}
set counter {}
set flags {}
foreach inst $new_insts {
    set name [$inst getName]
    if {[regexp {^u_lane\\?\[(\d)\\?\]\.u_unit\.clipped} $name]} {
        lappend flags $inst
    } elseif {[string match *u_clip_counter.* $name]} {
        lappend counter $inst
    } else {
        set spot [neighbour_centre $inst $place 1]
        if {[llength $spot]} { dict set place $inst $spot }
    }
}
if {[llength $flags] != 8} { utl::error FLW 982 "ECO: [llength $flags] lane flags, not 8." }
foreach inst $flags {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $place [$driver getInst]]} {
        utl::error FLW 985 "ECO: the flag [$inst getName] has no placed driver."
    }
    dict set place $inst [dict get $place [$driver getInst]]
}
set mean_x [expr {[tcl::mathop::+ {*}[lmap inst $flags { lindex [dict get $place $inst] 0 }]] / 8.0}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap inst $flags { lindex [dict get $place $inst] 1 }]] / 8.0}]
set side [expr {int(ceil(sqrt([llength $counter])))}]
set slot 0
foreach inst $counter {
    dict set place $inst [list [expr {$mean_x - 5.0 * ($slot % $side)}] [expr {$mean_y + 3.78 * ($slot / $side - $side / 2)}]]
    incr slot
}
set floating [lmap inst $new_insts { if {[dict exists $place $inst]} continue; set inst }]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $floating {
        set spot [neighbour_centre $inst $place 0]
        if {[llength $spot]} { dict set place $inst $spot }
    }
}
foreach inst $new_insts {
    if {![dict exists $place $inst]} { utl::error FLW 975 "ECO: [$inst getName] has no placed neighbour." }
    lassign [dict get $place $inst] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
# A 1.0 net that the patch reads from afar gets a buffer beside its
# driver for the new loads, so that the long new branch does not load the
# 1.0 path (modem_busy, for one, also drives its port).
set tie_buffer sg13g2_buf_4
set far 300.0
set count 0
dict for {name iterms} $tied {
    set net [find_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [centre [$driver getInst]] dx dy
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] lx ly
        set sum_x [expr {$sum_x + $lx}]
        set sum_y [expr {$sum_y + $ly}]
    }
    set lx [expr {$sum_x / [llength $iterms]}]
    set ly [expr {$sum_y / [llength $iterms]}]
    if {abs($lx - $dx) + abs($ly - $dy) < $far} continue
    set buffer [odb::dbInst_create $block [$db findMaster $tie_buffer] "eco1_tie_buffer_$count"]
    set branch [odb::dbNet_create $block "eco1_tie_$count"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
    }
    $buffer setLocation [expr {round($dx * $dbu)}] [expr {round($dy * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    incr count
}
utl::info FLW 983 "ECO: $count buffers beside far 1.0 drivers."

set spots [lmap inst $new_insts { centre $inst }]
utl::info FLW 981 "ECO: new cells from ([tcl::mathfunc::min {*}[lmap p $spots { lindex $p 0 }]],\
    [tcl::mathfunc::min {*}[lmap p $spots { lindex $p 1 }]]) to ([tcl::mathfunc::max {*}[lmap p $spots { lindex $p 0 }]],\
    [tcl::mathfunc::max {*}[lmap p $spots { lindex $p 1 }]]) um."

# ------------------------------------------------------------
# Clock, reset and test enable
# ------------------------------------------------------------

# A new pin joins the nearest net of its kind that has room for a load.
# Clocks: the DAC gate's leaf nets of the lane, and the nets that feed
# the clock gates of the clk units. Resets: the reset nets of clk
# registers, which the main reset drives (the ring node and the reset
# synchronizers aside). Test enable: the scan enable nets of the scan
# flops and gates.
set gate_masters  {sg13g2_slgcp_1}
set flop_masters  {sg13g2_sdfrbpq_* sg13g2_sdfrbp_*}
proc ::driven_nets {nets} {
    lmap net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set net
    }
}
proc ::standing_nets {pattern masters pin} {
    global standing
    lmap net [nets_on_pins $pattern $masters $pin] {
        set keep 0
        foreach iterm [$net getITerms] {
            if {[dict exists $standing [[$iterm getInst] getName]]} { set keep 1; break }
        }
        if {!$keep} continue
        set net
    }
}
proc ::main_domain {nets} {
    lmap net $nets {
        set ring 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[string match {u_ring_node.*} $name] || [string match {u_reset_sync_*} $name]} { set ring 1; break }
        }
        if {$ring} continue
        set net
    }
}
set clock_nets  [main_domain [standing_nets * $gate_masters CLK]]
set reset_nets  [main_domain [driven_nets [standing_nets * $flop_masters RESET_B]]]
set enable_nets [concat [standing_nets * $gate_masters SCE] [standing_nets * $flop_masters SCE]]
utl::info FLW 980 "ECO: [llength $clock_nets] gate clock nets, [llength $reset_nets] reset nets,\
    [llength $enable_nets] enable nets to join."

# A lane flag takes a leaf of its lane's DAC clock, so that it is clocked
# at the depth of the DAC registers. Where no leaf with room has a load
# within 50 um, a copy of the nearest leaf buffer whose input net has room
# drives a new leaf beside the flag, which keeps the clock's slew sharp.
proc ::lane_leaf {leaves x y} {
    global max_loads
    set net [nearest_with_room $leaves $x $y]
    if {$net ne "" && [nearest_load $net $x $y] < 50.0} { return $net }
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        set parent [[$buffer findITerm A] getNet]
        if {$parent eq "NULL" || [loads_of $parent] >= $max_loads} continue
        lassign [centre $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 984 "ECO: no leaf of the lane's DAC clock can take a flag near ($x, $y)." }
    set block [ord::get_db_block]
    set name "eco1_leaf_[string map {. _ \[ _ \] _} [$best getName]]"
    set copy [odb::dbInst_create $block [$best getMaster] $name]
    set leaf [odb::dbNet_create $block "${name}_out"]
    [$copy findITerm A] connect [[$best findITerm A] getNet]
    [$copy findITerm X] connect $leaf
    set dbu [$block getDbUnitsPerMicron]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    global new_insts
    lappend new_insts $copy
    return $leaf
}

proc ::join_deferred {iterm kind value} {
    global clock_nets reset_nets enable_nets eco_lane_clocks
    lassign [centre [$iterm getInst]] x y
    switch $kind {
        clock       { set nets $clock_nets }
        reset       { set nets $reset_nets }
        test_enable { set nets $enable_nets }
        lane_clock  {
            $iterm connect [lane_leaf [lmap name [lindex $eco_lane_clocks $value] { find_net $name }] $x $y]
            return
        }
        default     { utl::error FLW 976 "ECO: unknown pin kind $kind." }
    }
    set net [nearest_with_room $nets $x $y]
    if {$net eq ""} {
        utl::error FLW 972 "ECO: no $kind net with room near [[$iterm getInst] getName] ($x, $y)."
    }
    $iterm connect $net
}
foreach entry $deferred {
    join_deferred {*}$entry
}

# Under each of the patch's clock gates, two buffers in series and then
# one buffer for each group of at most eight flops, by place: the depth of
# the 1.0 gated branches, whose flops the counter's flops meet on paths
# from the lane flags and into the read-back.
set clock_buffer sg13g2_buf_8
set trunk_buffer sg13g2_buf_16
proc ::add_buffer {master name from to x y} {
    global db block dbu new_insts
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $to
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    return $inst
}
foreach gate [lmap inst $new_insts { if {[[$inst getMaster] getName] in $gate_masters} { set inst } else continue }] {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
    set stem "eco1_clock_buffer_[string map {. _} [$gate getName]]"
    lassign [centre $gate] gx gy
    set from $gated
    foreach level {0 1} {
        set to [odb::dbNet_create $block "${stem}_trunk_${level}_out"]
        add_buffer $trunk_buffer "${stem}_trunk_$level" $from $to $gx $gy
        set from $to
    }
    set sinks [lsort -real -index 2 [lsort -real -index 1 $sinks]]
    set group 0
    for {set at 0} {$at < [llength $sinks]} {incr at $max_loads} {
        set members [lrange $sinks $at [expr {$at + $max_loads - 1}]]
        set net [odb::dbNet_create $block "${stem}_${group}_out"]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign $member iterm mx my
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + $mx}]
            set sum_y [expr {$sum_y + $my}]
        }
        add_buffer $clock_buffer "${stem}_$group" $from $net \
            [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        incr group
    }
}

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

# Each new flop enters the clk chain whose flop lies nearest, right after
# that flop. Chain 15 is the ring node's and takes none. No flop enters
# after a synchronizer's first stage or after a chain's last flop.
set chain_index 0
set links {}
foreach chain [lrange $eco_chains 0 end-1] {
    set count [llength $chain]
    for {set at 0} {$at < $count - 1} {incr at} {
        set flop [lindex $chain $at 0]
        if {[string match *stage1* $flop]} continue
        set inst [$block findInst $flop]
        set next [$block findInst [lindex $chain [expr {$at + 1}] 0]]
        lappend links [list $inst $next $chain_index {*}[centre $inst]]
    }
    incr chain_index
}

set added_to {}
foreach inst $new_insts {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e12
    foreach link $links {
        lassign $link previous next chain lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $link
            set best_distance $distance
        }
    }
    lassign $best previous next chain
    # previous -> inst -> next: the new flop takes the net that fed the
    # next flop's scan input, and the next flop takes the new one's Q.
    set scan_next [$next findITerm SCD]
    set hop [$scan_next getNet]
    $scan_next disconnect
    [$inst findITerm SCD] connect $hop
    set q [[$inst findITerm Q] getNet]
    $scan_next connect $q
    join_deferred [$inst findITerm SCE] test_enable {}
    dict incr added_to $chain
    # The new flop now leads the link to the next flop.
    set links [lmap link $links {
        if {[lindex $link 0] eq $previous} { lreplace $link 0 0 $inst } else { set link }
    }]
    lappend links [list $previous $inst $chain {*}[centre $previous]]
}

# The chain report of the routed design, with the new lengths.
set in [open $::env(ECO_CHAINS_IN)]
set out [open $reports/scan_chains.txt w]
foreach line [split [string trimright [read $in]] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) (.*)$} $line -> chain length rest] && [dict exists $added_to $chain]} {
        set line "chain $chain length [expr {$length + [dict get $added_to $chain]}] $rest"
    }
    puts $out $line
}
close $in
close $out
utl::info FLW 977 "ECO: new flops per chain: $added_to"

# A 1.0 net that the new loads take over the fanout limit gives them a
# copy of its driver, with the same inputs, beside it. A buffer would be
# one more load on the full net.
set count 0
set seen {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} continue
        if {[dict exists $seen [$net getName]] || [loads_of $net] <= $max_loads} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set original [$driver getInst]
        set copy [odb::dbInst_create $block [$original getMaster] "eco1_fanout_copy_$count"]
        foreach input [$original getITerms] {
            if {[$input isOutputSignal] || [$input getNet] eq "NULL" || [[$input getNet] isSpecial]} continue
            set input_net [$input getNet]
            [$copy findITerm [[$input getMTerm] getName]] connect $input_net
            if {[loads_of $input_net] > $max_loads} {
                utl::error FLW 988 "ECO: copying [$original getName] takes [$input_net getName] over the fanout limit."
            }
        }
        set branch [odb::dbNet_create $block "eco1_fanout_$count"]
        [$copy findITerm [[$driver getMTerm] getName]] connect $branch
        foreach other [$net getITerms] {
            if {![$other isOutputSignal] && [lsearch -exact $new_insts [$other getInst]] >= 0} {
                $other disconnect
                $other connect $branch
            }
        }
        $copy setLocation {*}[$original getLocation]
        $copy setPlacementStatus PLACED
        lappend new_insts $copy
        incr count
    }
}
utl::info FLW 987 "ECO: $count driver copies for 1.0 nets over the fanout limit."

global_connect

# The patched netlist before any repair: the equivalence check's reference
# for what placement, repair and routing do after the functional change.
write_verilog $results/eco1_patched.v

# ------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------

# Every cell of a snapshot is locked, so that only new and resized cells
# move into legal sites; fill cells come back at the end.
proc ::snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}
proc ::lock_cells {cells lock} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        if {$lock} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus [lindex [dict get $cells $name] 3]
        }
    }
}
proc ::legalize {cells} {
    lock_cells $cells 1
    detailed_placement
    lock_cells $cells 0
    check_placement
}
legalize $standing

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# New nets have no parasitics until they are routed, so the new scan
# hops read short and hold repair on them errs on the safe side.
# Setup is aimed at the worst slack of the routed 1.0 design in this
# session, so that no 1.0 path that the patch loads, the read-back
# multiplexer's above all, ends with less margin than release 1.0 had.
# The repair keeps to sizing and buffering: it moves no 1.0
# cell, sizes none down, rebuilds no 1.0 logic and leaves the clock tree
# alone.
timing_report eco1_placed $reports
set hold_target  0.05
set setup_target [expr {max(0.12, [dict get $before setup])}]
set keep_layout  {-skip_cell_moves -skip_placing_again -skip_size_down -skip_last_gasp -skip_remap -skip_gate_cloning
                  -skip_pin_swap}
repair_design
repair_timing -hold -hold_margin $hold_target -skip_cell_moves -skip_placing_again -skip_size_down
repair_timing -setup -setup_margin $setup_target {*}$keep_layout
legalize $standing

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# The wires of every net on a cell that is new, moved or resized since
# the snapshot are taken up, with those of the extra nets whose pins
# changed, and global routing routes them again.
set touched {}
proc ::route_changes {cells extra} {
    global touched reports fill
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $cells $name] && [lrange [dict get $cells $name] 0 2] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net $extra {
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name 1
    }
    utl::info FLW 978 "ECO: [dict size $nets] nets routed again."
    global_route -end_incremental

    set route_args [list -output_drc $reports/eco1_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
    filler_placement $fill
    global_connect
    check_placement
}
route_changes $standing [lmap entry $eco_read_data { find_net [lindex $entry 1] }]

# A round of repair on the extracted wires, where the routed ECO still
# reads below either slack target or over a slew, capacitance or fanout
# limit, then the changed nets routed again.
read_routed_parasitics $results/6_1_fill
proc ::routed_hold {} {
    tcl::mathfunc::min {*}[lmap scene {fast shift_fast} { worst_slack -min -scene $scene }]
}
# Slew, capacitance and fanout over their limits. The SRAM's Liberty gives
# its outputs a load limit that no wire meets; sign-off holds those pins
# to the SDC's, so they are not counted.
proc ::limit_violations {} {
    set file $::env(REPORTS_DIR)/eco1_limits.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set count 0
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[string match "*VIOLATED*" $line] && ![string match {*/A_DOUT\[*} $line]} { incr count }
    }
    close $in
    return $count
}
for {set round 0} {$round < 2 && ([worst_slack -max -scene slow] < $setup_target - 0.005
                                  || [routed_hold] < $hold_target - 0.005 || [limit_violations] > 0)} {incr round} {
    utl::info FLW 986 "ECO: routed setup [format %.3f [worst_slack -max -scene slow]],\
        hold [format %.3f [routed_hold]], [limit_violations] limits over, a round of repair."
    set cells [snapshot]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -hold -hold_margin $hold_target -skip_cell_moves -skip_placing_again -skip_size_down
    repair_timing -setup -setup_margin $setup_target {*}$keep_layout
    legalize $cells
    route_changes $cells {}
    read_routed_parasitics $results/6_1_fill
}

# ------------------------------------------------------------
# After
# ------------------------------------------------------------

set after [figures]
utl::info FLW 979 "After ECO 1: [dict map {key value} $after { format %.3f $value }]"
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/eco1_after_setup.txt
timing_report eco1_after $reports

# Every cell that the ECO adds carries its mark: repair's buffers too.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {[string match eco1_* $name] || [string match u_clip_counter.* $name]
        || [regexp {^u_lane\\?\[\d\\?\]\.u_unit\.clipped} $name]} continue
    $inst rename "eco1_$name"
}

# Counts for the record and the sign-off's frozen table.
set added {}
set removed {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set present $name 1
    if {![dict exists $standing $name]} { lappend added $name; continue }
    lassign [dict get $standing $name] master x y
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[lrange [$inst getLocation] 0 1] ne [list $x $y]} { lappend moved $name }
}
dict for {name entry} $standing {
    if {[string match sg13g2_fill_* [lindex $entry 0]]} continue
    if {![dict exists $present $name]} { lappend removed $name }
}
set out [open $reports/eco1.txt w]
puts $out [format "%-14s %10s %10s" figure "1.0" eco1]
dict for {key value} $before {
    puts $out [format "%-14s %10.3f %10.3f" $key $value [dict get $after $key]]
}
puts $out ""
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
    puts $out [format "%-14s %d" cells_$label [llength $names]]
}
puts $out [format "%-14s %d" nets_rerouted [dict size $touched]]
puts $out [format "%-14s %d" repair_rounds $round]
foreach {label names} [list removed $removed resized $resized moved $moved] {
    foreach name $names { puts $out "$label $name" }
}
close $out

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
