# ============================================================
# reset_tree.tcl  Main reset tree by location
# ============================================================

# The main reset leaves u_reset_sync_main's test mux for some 12,000
# RESET_B pins of the lanes and the capture banks. The resizer buffers
# that net as chains, up to 28 buffers deep at placement, so the chains
# are taken out here and the net is built again as a tree of groups cut
# by location. Runs after the resizer, before setup repair.

set tree_fanout 8

# Repeaters break every wire from a buffer to a load that is longer than
# this. At 600 um the tree was 9 deep and at 800 um 7, and global routing
# found no net of either that neighbours could flip.
set tree_reach 800.0

# Largest load of each buffer size, an eighth of its Liberty limit, so
# that the levels of the tree have about the same delay. Neighbours could
# flip 400 um nets behind buf_2 by 0.63 of the supply, by the repair's
# crosstalk check, and a 740 um repeater net behind buf_8, so the levels
# above the leaves take buf_8 at least and the repeaters buf_16.
set buffer_sizes {
    sg13g2_buf_2  0.075
    sg13g2_buf_4  0.15
    sg13g2_buf_8  0.3
    sg13g2_buf_16 0.6
}
set upper_sizes    [lrange $buffer_sizes 4 end]
set repeater_sizes [lrange $buffer_sizes 6 end]

set db    [ord::get_db]
set block [ord::get_db_block]

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_buffer {inst} {
    string match "sg13g2_buf_*" [[$inst getMaster] getName]
}

# ------------------------------------------------------------
# Test mux
# ------------------------------------------------------------

# rst_n reaches this mux at A1 through its port buffers. The ring
# synchronizer's mux takes ring_rst_n instead.
set mux {}
set pending [list [[$block findBTerm rst_n] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend pending [[$inst findITerm X] getNet]
        } elseif {[string match "sg13g2_mux2_*" [[$inst getMaster] getName]]
                  && [[$iterm getMTerm] getName] eq "A1"} {
            lappend mux $inst
        }
    }
}
if {[llength $mux] != 1} {
    utl::error FLW 942 "rst_n reaches [llength $mux] muxes at A1, not one."
}
set root_net [[$mux findITerm X] getNet]

# ------------------------------------------------------------
# Present buffers
# ------------------------------------------------------------

set old_buffers {}
set sinks {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm X] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}

# Spare flops join the tree one level above the leaves (below). Cut with
# the registers, the few spares of a sparse area, such as the rows beside
# the feedback SRAMs' read bands, shared a leaf that spanned 1.1 mm.
set spare_sinks {}
set design_sinks {}
foreach iterm $sinks {
    if {[string match "spare_*" [[$iterm getInst] getName]]} {
        lappend spare_sinks $iterm
    } else {
        lappend design_sinks $iterm
    }
}
set sinks $design_sinks

foreach iterm [concat $sinks $spare_sinks] {
    $iterm disconnect
}
foreach buffer $old_buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------
# Tree
# ------------------------------------------------------------

# Points {iterm x y} cut into count groups of near equal size, each cut
# across the longer side of the points' box at the share of the groups
# on either side.
proc cut_points {points count} {
    if {$count == 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set low  [expr {$count / 2}]
    set size [expr {([llength $points] * $low + $count / 2) / $count}]
    concat [cut_points [lrange $sorted 0 [expr {$size - 1}]] $low] \
           [cut_points [lrange $sorted $size end] [expr {$count - $low}]]
}

proc centroid {members} {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    list $x $y
}

proc add_tree_buffer {name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A buffer at x y drives the members' pins through a new net, with
# evenly spaced repeaters on the way to a member beyond reach.
proc drive_points {name x y members reach} {
    set block [ord::get_db_block]
    set buffer [add_tree_buffer "main_reset_buffer_$name" $x $y]
    set net [odb::dbNet_create $block "main_reset_tree_$name"]
    [$buffer findITerm X] connect $net
    set member_index 0
    foreach member $members {
        lassign $member iterm to_x to_y
        set hops [expr {int(ceil((abs($to_x - $x) + abs($to_y - $y)) / $reach))}]
        set from $net
        for {set hop 1} {$hop < $hops} {incr hop} {
            set share [expr {double($hop) / $hops}]
            set repeater_name "main_reset_repeater_${name}_${member_index}_$hop"
            set repeater [add_tree_buffer $repeater_name \
                              [expr {$x + ($to_x - $x) * $share}] [expr {$y + ($to_y - $y) * $share}]]
            [$repeater findITerm A] connect $from
            set from [odb::dbNet_create $block "${repeater_name}_out"]
            [$repeater findITerm X] connect $from
        }
        $iterm connect $from
        incr member_index
    }
    return $buffer
}

# Registers held to a region get leaf buffers of their own that join the
# region, so that legalization keeps each buffer beside its registers.
set by_group [dict create]
foreach iterm $sinks {
    set group [[$iterm getInst] getGroup]
    dict lappend by_group $group [list $iterm {*}[inst_centre [$iterm getInst]]]
}

set level 1
set index 0
set points {}
dict for {group members} $by_group {
    set count [expr {([llength $members] + $tree_fanout - 1) / $tree_fanout}]
    foreach cluster [cut_points $members $count] {
        lassign [centroid $cluster] x y
        set buffer [drive_points "${level}_$index" $x $y $cluster $tree_reach]
        if {$group ne "NULL"} {
            $group addInst $buffer
        }
        lappend points [list [$buffer findITerm A] $x $y]
        incr index
    }
}

# Each spare flop's reset pin is a load of the level above the leaves,
# cut with the leaf buffers around it, so that it never shares a leaf with
# registers of the design and a strong buffer drives it.
foreach iterm $spare_sinks {
    lappend points [list $iterm {*}[inst_centre [$iterm getInst]]]
}

while {[llength $points] > $tree_fanout} {
    incr level
    set index 0
    set next {}
    set count [expr {([llength $points] + $tree_fanout - 1) / $tree_fanout}]
    foreach cluster [cut_points $points $count] {
        lassign [centroid $cluster] x y
        set buffer [drive_points "${level}_$index" $x $y $cluster $tree_reach]
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    set points $next
}

# The mux drives the top group through a root buffer at its side.
lassign [inst_centre $mux] x y
set root [drive_points root $x $y $points $tree_reach]
[$root findITerm A] connect $root_net

global_connect

# ------------------------------------------------------------
# Buffers by depth
# ------------------------------------------------------------

set depth_of [dict create]
set tree_nets [list $root_net]
set pending [list [list $root 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] buffer depth
    set pending [lrange $pending 1 end]
    dict set depth_of $buffer $depth
    set net [[$buffer findITerm X] getNet]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match "main_reset_*" [$inst getName]]} {
            lappend pending [list $inst [expr {$depth + 1}]]
        }
    }
}
set deepest [tcl::mathfunc::max {*}[dict values $depth_of]]

# ------------------------------------------------------------
# SRAM halos
# ------------------------------------------------------------

# A centre or a repeater that fell on an SRAM or its halo moves to the
# nearest edge of that hard blockage inside the core. Estimates lead the
# wires round the SRAMs, which made a 190 um net look 640 um long.
proc clear_of {x y boxes core margin} {
    lassign $core core_lx core_ly core_ux core_uy
    for {set pass 0} {$pass < [llength $boxes]} {incr pass} {
        set inside {}
        foreach box $boxes {
            lassign $box lx ly ux uy
            if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
                set inside $box
                break
            }
        }
        if {$inside eq ""} break
        lassign $inside lx ly ux uy
        set ways {}
        if {$lx - $margin > $core_lx} { lappend ways [list [expr {$x - $lx}] [expr {$lx - $margin}] $y] }
        if {$ux + $margin < $core_ux} { lappend ways [list [expr {$ux - $x}] [expr {$ux + $margin}] $y] }
        if {$ly - $margin > $core_ly} { lappend ways [list [expr {$y - $ly}] $x [expr {$ly - $margin}]] }
        if {$uy + $margin < $core_uy} { lappend ways [list [expr {$uy - $y}] $x [expr {$uy + $margin}]] }
        if {![llength $ways]} break
        lassign [lindex [lsort -integer -index 0 $ways] 0] distance x y
    }
    list $x $y
}

set dbu  [$block getDbUnitsPerMicron]
set area [$block getCoreArea]
set core [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
set keep_out {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set moved 0
dict for {buffer depth} $depth_of {
    set box [$buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [clear_of $x $y $keep_out $core [expr {2 * $dbu}]] to_x to_y
    if {$to_x != $x || $to_y != $y} {
        $buffer setLocation [expr {[$box xMin] + $to_x - $x}] [expr {[$box yMin] + $to_y - $y}]
        incr moved
    }
}

# ------------------------------------------------------------
# Sizes
# ------------------------------------------------------------

# Deepest buffers first, so that each is sized on the inputs of those it
# drives.
for {set depth $deepest} {$depth >= 0} {incr depth -1} {
    estimate_parasitics -placement
    dict for {buffer at} $depth_of {
        if {$at != $depth} continue
        set choices $upper_sizes
        if {[string match "main_reset_buffer_1_*" [$buffer getName]]} {
            set choices $buffer_sizes
        } elseif {[string match "main_reset_repeater_*" [$buffer getName]]} {
            set choices $repeater_sizes
        }
        set load [get_property [get_nets [[[$buffer findITerm X] getNet] getName]] capacitance]
        set master [lindex $choices end-1]
        foreach {name limit} $choices {
            if {$load <= $limit} {
                set master $name
                break
            }
        }
        $buffer swapMaster [$db findMaster $master]
    }
}
estimate_parasitics -placement

# ------------------------------------------------------------
# Marks
# ------------------------------------------------------------

# Repairs must neither chain nor rebuffer the tree, nor size down its
# upper levels. The leaves stay free, so that repair can still size them
# for recovery and removal.
set fixed {}
set sizes [dict create]
set repeater_count 0
dict for {buffer depth} $depth_of {
    dict incr sizes [[$buffer getMaster] getName]
    if {![string match "main_reset_buffer_1_*" [$buffer getName]]} {
        lappend fixed [$buffer getName]
    }
    if {[string match "main_reset_repeater_*" [$buffer getName]]} {
        incr repeater_count
    }
}
set_dont_touch [get_nets [lmap net $tree_nets { $net getName }]]
set_dont_touch [get_cells $fixed]

utl::info FLW 943 "Main reset: [llength $old_buffers] buffers out, [llength $sinks] sinks and\
    [llength $spare_sinks] spare flops on a tree of\
    [dict size $depth_of] buffers ($repeater_count repeaters; $sizes), [expr {$deepest + 1}] deep at most,\
    $moved moved off SRAM halos."
