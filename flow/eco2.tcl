# ============================================================
# eco2.tcl  Metal-only fix on release 1.5's routed layout
# ============================================================

set start   $::env(ECO_START)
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
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# Taken before anything else runs, the edits included.
set standing [base_layers]

set ::clock_tree_built 1
source $::env(FLOW_HOOKS)/modes.tcl
source $::env(FLOW_HOOKS)/parasitics.tcl
read_modes
source $kit/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

source $::env(ECO_EDITS_TCL)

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
    if {$net eq "NULL"} { utl::error FLW 980 "ECO 2: no net $name in the routed design." }
    return $net
}

proc ::find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 981 "ECO 2: no cell $name in the routed design." }
    return $inst
}

# The worst slack at a pin in one scene, setup (max) or hold (min)
proc ::pin_slack {pin scene delay} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -scenes $scene -to [get_pins $pin] -group_path_count 1 -digits 3
    set text [sta::redirect_string_end]
    set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] { set value }]
    if {![llength $slacks]} {
        utl::error FLW 990 "ECO 2: no $delay path to $pin in $scene."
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
utl::info FLW 982 "Release 1.5: [dict map {key value} $before { format %.3f $value }]"

# The read-data bits that the fix joins, before it
set watched [list {u_regs.access_read_data[12]$_DFF_P_/D} {u_regs.access_read_data[0]$_DFF_P_/D}]
set watched_before [pin_slacks $watched]

# ------------------------------------------------------------
# Connections
# ------------------------------------------------------------

global_route -start_incremental

# The spares and the nets that gain or lose a pin lose their held status,
# and only those. The spare flop keeps its clock and reset wires.
set touched {}
foreach name $eco2_taken {
    [find_inst $name] setDoNotTouch 0
}

# A bracket in a new name is part of the name, as in the synthesized
# register nets, and not a bus index.
foreach name $eco2_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 983 "ECO 2: net $name is already in the design."
    }
    odb::dbNet_create $block [string map {[ {\[} ] {\]}} $name]
}

foreach move $eco2_moves {
    lassign $move inst_name pin old new
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} {
        utl::error FLW 984 "ECO 2: $inst_name $pin is on [[$iterm getNet] getName], not $old."
    }
    set net [find_net $old]
    $net setDoNotTouch 0
    dict set touched $old $net
    $iterm disconnect
    $iterm connect [find_net $new]
}

foreach connect $eco2_connects {
    lassign $connect inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 985 "ECO 2: $inst_name has no pin $pin." }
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

# Wires of every net that gained or lost a pin are taken up, and global
# routing then routes them again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 986 "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental

detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1
global_connect

# ------------------------------------------------------------
# Base layers after
# ------------------------------------------------------------

set now [base_layers]
set changed {}
dict for {name cell} $standing {
    if {![dict exists $now $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $now $name] ne $cell} {
        lappend changed "$name from $cell to [dict get $now $name]"
    }
}
dict for {name cell} $now {
    if {![dict exists $standing $name]} {
        lappend changed "$name added"
    }
}
if {[llength $changed]} {
    utl::error FLW 987 "ECO 2 changed the base layers: [llength $changed] cells, [lrange $changed 0 4]"
}
utl::info FLW 988 "Base layers unchanged: [dict size $now] cells."

# ------------------------------------------------------------
# Result
# ------------------------------------------------------------

read_routed_parasitics $results/6_1_fill
set after [figures]
utl::info FLW 989 "After the fix: [dict map {key value} $after { format %.3f $value }]"

set out [open $reports/eco2.txt w]
puts $out [format "%-12s %10s %10s" figure "1.5" fix]
dict for {key value} $before {
    puts $out [format "%-12s %10.3f %10.3f" $key $value [dict get $after $key]]
}
puts $out [format "%-12s %10d" nets [dict size $touched]]
close $out

# Routed length and pins of each net that the fix routed again
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/eco2_nets_routed.txt w]
puts $out [format "%-36s %5s %10s" net pins length_um]
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    puts $out [format "%-36s %5d %10.1f" $name [llength [$net getITerms]] $length]
}
close $out

# Slack at the joined bits and at the new flop, setup at the slow
# corner and hold at both, and the paths through each new net
set flop [lindex $eco2_taken [lsearch -glob $eco2_taken *_flop_*]]
set watched_after [pin_slacks [list {*}$watched $flop/D]]
set out [open $reports/eco2_paths.txt w]
puts $out [format "%-40s %-6s %9s %9s %9s" endpoint layout setup hold_slow hold_fast]
dict for {pin slacks} $watched_before {
    puts $out [format "%-40s %-6s %9.3f %9.3f %9.3f" $pin "1.5" {*}$slacks]
}
dict for {pin slacks} $watched_after {
    puts $out [format "%-40s %-6s %9.3f %9.3f %9.3f" $pin fix {*}$slacks]
}
close $out
file delete -force $reports/eco2_nets.txt
foreach net $eco2_new_nets {
    foreach {scene delay} {slow max slow min fast min} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -scenes $scene -through [get_nets $net] -digits 3 -fields {cap slew}
        set text [sta::redirect_string_end]
        set out [open $reports/eco2_nets.txt a]
        puts $out "# $net, $delay at $scene\n$text"
        close $out
    }
}

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
