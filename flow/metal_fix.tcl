# ============================================================
# metal_fix.tcl  Metal-only fix on a routed layout
# ============================================================

set start   $::env(FIX_START)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $::env(FLOW_HOOKS)/libraries.tcl
read_db $start.odb

# ------------------------------------------------------------
# Base layers before
# ------------------------------------------------------------

# Every cell by name, master, place, orientation and status, fill and
# ties included; the fix may change none of them.
proc ::base_layers {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# Taken before anything else runs, the edits included.
set standing [base_layers]

# ------------------------------------------------------------
# Wires before
# ------------------------------------------------------------

# Every routed net as its wire length and its sorted shapes, so that a
# net the router rewrote in another order but the same place is equal.
proc ::wires {} {
    set walk [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes {}
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list [$via getName] [$shape xMin] [$shape yMin]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
        dict set wires [$net getName] [list [$wire getLength] [lsort $shapes]]
    }
    return $wires
}

set wires_before [wires]

set ::clock_tree_built 1
source $::env(FLOW_HOOKS)/modes.tcl
source $::env(FLOW_HOOKS)/parasitics.tcl
read_modes
source $kit/setRC.tcl

set block [ord::get_db_block]

source $::env(FIX_EDITS)

# ------------------------------------------------------------
# Timing before
# ------------------------------------------------------------

proc ::figures {} {
    dict create \
        setup       [worst_slack -max -scene slow] \
        hold        [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}] \
        shift_setup [worst_slack -max -scene shift_slow] \
        shift_hold  [expr {min([worst_slack -min -scene shift_slow], [worst_slack -min -scene shift_fast])}] \
        antennas    [check_antennas]
}

proc ::find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { utl::error FLW 980 "Metal fix: no net $name in the routed design." }
    return $net
}

proc ::find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 981 "Metal fix: no cell $name in the routed design." }
    return $inst
}

proc ::net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# The worst slack at a pin in one scene, setup (max) or hold (min)
proc ::pin_slack {pin scene delay} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -scenes $scene -to [get_pins $pin] -group_path_count 1 -digits 3
    set text [sta::redirect_string_end]
    set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] { set value }]
    if {![llength $slacks]} {
        utl::error FLW 990 "Metal fix: no $delay path to $pin in $scene."
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc ::pin_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        dict set slacks $pin [list [pin_slack $pin slow max] [pin_slack $pin slow min] [pin_slack $pin fast min]]
    }
    return $slacks
}

foreach scene [sta::scenes] {
    set corner [expr {[string match *fast [$scene name]] ? "fast" : "slow"}]
    read_spef -corner [$scene name] ${start}_$corner.spef
}
set before [figures]
utl::info FLW 982 "Start: [dict map {key value} $before { format %.3f $value }]"
set watched_before [pin_slacks $fix_watched]

# ------------------------------------------------------------
# Connections
# ------------------------------------------------------------

global_route -start_incremental

# The spares and the nets that gain or lose a pin lose their held status,
# and only those. A spare flop keeps its clock and reset wires.
set touched {}
foreach name $fix_taken {
    [find_inst $name] setDoNotTouch 0
}

# A bracket in a new name is part of the name, as in the synthesized
# register nets, and not a bus index.
foreach name $fix_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 983 "Metal fix: net $name is already in the design."
    }
    odb::dbNet_create $block [string map {[ {\[} ] {\]}} $name]
}

foreach move $fix_moves {
    lassign $move inst_name pin old new
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[net_name $iterm] ne $old} {
        utl::error FLW 984 "Metal fix: $inst_name $pin is on [net_name $iterm], not $old."
    }
    set net [find_net $old]
    $net setDoNotTouch 0
    dict set touched $old $net
    $iterm disconnect
    $iterm connect [find_net $new]
}

foreach connect $fix_connects {
    lassign $connect inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 985 "Metal fix: $inst_name has no pin $pin." }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    set net [find_net $net_name]
    $net setDoNotTouch 0
    dict set touched $net_name $net
    $iterm connect $net
}

# Revision bits
# Each bit net moves to the other cell of its pair and the idle net takes
# its place, so both cells keep a net. The pair is released for the move
# alone and held again at once, because the next fix needs it held.
foreach move $fix_revision {
    lassign $move bit from from_pin to to_pin bit_net idle_net
    set source [find_inst $from]
    set target [find_inst $to]
    set net [find_net $bit_net]
    set held [list $source $target $net]
    if {$idle_net ne ""} {
        lappend held [find_net $idle_net]
    }
    foreach object $held {
        if {![$object isDoNotTouch]} {
            utl::error FLW 991 "Metal fix: [$object getName] of revision bit $bit is not held."
        }
    }
    set source_iterm [$source findITerm $from_pin]
    set target_iterm [$target findITerm $to_pin]
    if {[net_name $source_iterm] ne $bit_net || [net_name $target_iterm] ne $idle_net} {
        utl::error FLW 992 "Metal fix: revision bit $bit is on [net_name $source_iterm] and\
            [net_name $target_iterm], not $bit_net and $idle_net."
    }

    foreach object $held { $object setDoNotTouch 0 }
    $source_iterm disconnect
    if {$idle_net ne ""} {
        $target_iterm disconnect
        $source_iterm connect [find_net $idle_net]
        dict set touched $idle_net [find_net $idle_net]
    }
    $target_iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    dict set touched $bit_net $net
}

# Wires of every net that gained or lost a pin are taken up, and global
# routing then routes them again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 986 "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental

detailed_route -output_drc $reports/metal_fix_drc.rpt -verbose 1
global_connect

# ------------------------------------------------------------
# Base layers after
# ------------------------------------------------------------

set now [base_layers]
set counts [dict create added 0 removed 0 resized 0 moved 0 status 0]
set changed {}
dict for {name cell} $standing {
    if {![dict exists $now $name]} {
        dict incr counts removed
        lappend changed "$name removed"
        continue
    }
    set after [dict get $now $name]
    if {$after eq $cell} continue
    lassign $cell master place orient status
    lassign $after new_master new_place new_orient new_status
    if {$new_master ne $master} { dict incr counts resized }
    if {$new_place ne $place || $new_orient ne $orient} { dict incr counts moved }
    if {$new_status ne $status} { dict incr counts status }
    lappend changed "$name from $cell to $after"
}
dict for {name cell} $now {
    if {![dict exists $standing $name]} {
        dict incr counts added
        lappend changed "$name added"
    }
}

set out [open $reports/metal_fix_base_layers.txt w]
puts $out [format "%-10s %8d" cells [dict size $now]]
dict for {key value} $counts {
    puts $out [format "%-10s %8d" $key $value]
}
close $out
if {[llength $changed]} {
    utl::error FLW 987 "The metal fix changed the base layers: [llength $changed] cells, [lrange $changed 0 4]"
}
utl::info FLW 988 "Base layers unchanged: [dict size $now] cells, none added, removed, resized or moved."

# Revision nets after the move
set out [open $reports/metal_fix_revision.txt w]
puts $out [format "%-4s %-32s %-24s %-24s %5s" bit driver net load pins]
foreach move $fix_revision {
    lassign $move bit from from_pin to to_pin bit_net idle_net
    set net [find_net $bit_net]
    set iterms [$net getITerms]
    set driver ""
    set loads {}
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { set driver $name } else { lappend loads $name }
    }
    if {$driver ne "$to/$to_pin" || [llength $loads] != 1} {
        utl::error FLW 993 "Metal fix: revision bit $bit net $bit_net is driven by '$driver' with loads $loads."
    }
    puts $out [format "%-4d %-32s %-24s %-24s %5d" $bit $driver $bit_net [lindex $loads 0] [llength $iterms]]
}
close $out

# ------------------------------------------------------------
# Wires after
# ------------------------------------------------------------

# Every net whose wire differs from the start, named by the fix or moved
# by the router beside it, with the layers of its new wire and those of
# the shapes that were taken up or added.
set wires_after [wires]
set rewired {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set old_wire [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
    set new_wire [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : ""}]
    if {$old_wire ne $new_wire} {
        lappend rewired $name
    }
}

# A clock net is on the clock tree or on a register's clock pin.
set clock_nets {}
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
    dict set clock_nets [string map {\\ {}} [get_full_name $net]] 1
}

# Layers of a list of shapes by number, the cut layers for a via
set layers_of {}
proc ::shape_layers {shapes} {
    global layers_of
    set tech [ord::get_db_tech]
    set found {}
    foreach item $shapes {
        set name [lindex $item 0]
        if {![dict exists $layers_of $name]} {
            set layer [$tech findLayer $name]
            if {$layer ne "NULL"} {
                dict set layers_of $name [list [$layer getNumber] $name]
            } else {
                set via [$tech findVia $name]
                if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
                set cuts {}
                foreach box [$via getBoxes] {
                    set cut [$box getTechLayer]
                    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                        lappend cuts [$cut getNumber] [$cut getName]
                    }
                }
                dict set layers_of $name $cuts
            }
        }
        set found [dict merge $found [dict get $layers_of $name]]
    }
    return $found
}

proc ::layer_names {layers {separator ,}} {
    set names [lmap number [lsort -integer [dict keys $layers]] { dict get $layers $number }]
    return [expr {[llength $names] ? [join $names $separator] : "none"}]
}

set dbu [$block getDbUnitsPerMicron]
set tally [dict create named 0 neighbour 0 clock 0]
set clocks_moved {}
set layers_changed {}
set out [open $reports/metal_fix_wires.txt w]
puts $out [format "%-40s %-6s %-9s %9s %9s  %-32s %s" net use fix before_um after_um layers changed]
foreach name $rewired {
    set net [$block findNet $name]
    set clock [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"
                     || [dict exists $clock_nets [string map {\\ {}} $name]]}]
    set named [dict exists $touched $name]

    set lengths {}
    set shapes {}
    foreach snapshot [list $wires_before $wires_after] {
        lassign [expr {[dict exists $snapshot $name] ? [dict get $snapshot $name] : {0 {}}}] length items
        lappend lengths [expr {$length / double($dbu)}]
        lappend shapes $items
    }
    lassign $shapes old_shapes new_shapes
    set moved {}
    foreach item $old_shapes {
        if {$item ni $new_shapes} { lappend moved $item }
    }
    foreach item $new_shapes {
        if {$item ni $old_shapes} { lappend moved $item }
    }
    set changed [shape_layers $moved]
    set layers_changed [dict merge $layers_changed $changed]

    dict incr tally [expr {$named ? "named" : "neighbour"}]
    if {$clock} {
        dict incr tally clock
        lappend clocks_moved $name
    }
    puts $out [format "%-40s %-6s %-9s %9.1f %9.1f  %-32s %s" $name [expr {$clock ? "clock" : "signal"}] \
        [expr {$named ? "named" : "neighbour"}] {*}$lengths [layer_names [shape_layers $new_shapes]] \
        [layer_names $changed]]
}
close $out

utl::info FLW 994 "Wires of [llength $rewired] nets changed ([dict get $tally named] named by the fix,\
    [dict get $tally neighbour] beside them, [dict get $tally clock] clock) on [layer_names $layers_changed {, }]."
if {[llength $clocks_moved]} {
    set noun [expr {[llength $clocks_moved] == 1 ? "net" : "nets"}]
    utl::warn FLW 995 "The fix moved the wires of clock $noun [join $clocks_moved {, }], so the clock tree\
        must be checked again on the fixed layout."
}

# ------------------------------------------------------------
# Result
# ------------------------------------------------------------

read_routed_parasitics $results/6_1_fill
set after [figures]
utl::info FLW 989 "After the fix: [dict map {key value} $after { format %.3f $value }]"

set out [open $reports/metal_fix.txt w]
puts $out [format "%-12s %10s %10s" figure start fix]
dict for {key value} $before {
    puts $out [format "%-12s %10.3f %10.3f" $key $value [dict get $after $key]]
}
puts $out [format "%-12s %10d" nets [dict size $touched]]
close $out

# Routed length and pins of each net that the fix routed again
set out [open $reports/metal_fix_nets_routed.txt w]
puts $out [format "%-36s %5s %10s" net pins length_um]
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    puts $out [format "%-36s %5d %10.1f" $name [llength [$net getITerms]] $length]
}
close $out

# Slack at the joined registers and the taken flops, setup at the slow
# corner and hold at both, and the paths through each new net. A taken
# flop has no data path before the fix, its data pin being on a tie.
set watched_after [pin_slacks [concat $fix_watched $fix_flops]]
set out [open $reports/metal_fix_paths.txt w]
puts $out [format "%-40s %-6s %9s %9s %9s" endpoint layout setup hold_slow hold_fast]
dict for {pin slacks} $watched_before {
    puts $out [format "%-40s %-6s %9.3f %9.3f %9.3f" $pin start {*}$slacks]
}
dict for {pin slacks} $watched_after {
    puts $out [format "%-40s %-6s %9.3f %9.3f %9.3f" $pin fix {*}$slacks]
}
close $out
set out [open $reports/metal_fix_nets.txt w]
foreach net $fix_new_nets {
    foreach {scene delay} {slow max slow min fast min} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -scenes $scene -through [get_nets $net] -digits 3 -fields {cap slew}
        puts $out "# $net, $delay at $scene\n[sta::redirect_string_end]"
    }
}
close $out

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
