# ============================================================
# pins.tcl  Port placement by interface and lane
# ============================================================

source $::env(FLOORPLAN_PLAN)

lassign $::floorplan(die) die_lx die_ly die_ux die_uy

# Each pin snaps to the nearest free track, which is meant.
suppress_message PPL 70

# Bits of a bus from its lowest index up, or a single port.
proc bits {name {first 0} {count 0}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port_name [$bterm getName]
        if {$port_name eq $name} {
            lappend found [list 0 $port_name]
        } elseif {[regexp {^(\w+)\[(\d+)\]$} $port_name -> bus index] && $bus eq $name} {
            lappend found [list $index $port_name]
        }
    }
    if {![llength $found]} { utl::error FLW 902 "No port $name." }
    set names [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
    if {$count} { set names [lrange $names $first [expr {$first + $count - 1}]] }
    return $names
}

# Spreads ports evenly over a stretch of one edge, in the order given.
proc spread {ports layer edge from to} {
    set count [llength $ports]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set at [expr {$from + $step / 2}]
    lassign $::floorplan(die) lx ly ux uy
    foreach port $ports {
        switch $edge {
            north { set location [list $at $uy] }
            east  { set location [list $ux $at] }
            west  { set location [list $lx $at] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# ------------------------------------------------------------
# East: clock and converter bits by lane
# ------------------------------------------------------------

# Lane j owns bits 12j+11:12j of each converter bus. Lanes run north to
# south, each band with its DAC bits above its feedback bits. The clock
# enters at mid height, between lanes 3 and 4.
set clock_y $::floorplan(clock_pin)
place_pin -pin_name clk -layer Metal3 -location [list $die_ux $clock_y] -force_to_die_boundary

lassign $::floorplan(east_pins) east_lo east_hi
set clock_gap $::floorplan(clock_gap)
set upper {}
set lower {}
for {set lane 0} {$lane < 8} {incr lane} {
    set band {}
    foreach bus {dac_i dac_q obs_i obs_q} {
        lappend band {*}[lreverse [bits $bus [expr {12 * $lane}] 12]]
    }
    if {$lane < 4} { lappend upper {*}$band } else { lappend lower {*}$band }
}
spread [lreverse $upper] Metal3 east [expr {$clock_y + $clock_gap}] $east_hi
spread [lreverse $lower] Metal3 east $east_lo [expr {$clock_y - $clock_gap}]

# ------------------------------------------------------------
# West: modem and security interfaces
# ------------------------------------------------------------

set west_ports [concat \
    [bits modem_start] [bits modem_valid] [bits modem_ready] [bits modem_busy] [bits modem_error] \
    [bits modem_data] [bits sec_valid] [bits sec_ready] [bits sec_data]]
lassign $::floorplan(west_pins) west_lo west_hi
set west_pitch 6.0
set west_mid [expr {($west_lo + $west_hi) / 2}]
set west_half [expr {[llength $west_ports] * $west_pitch / 2}]
spread [lreverse $west_ports] Metal3 west [expr {$west_mid - $west_half}] [expr {$west_mid + $west_half}]

# ------------------------------------------------------------
# North: resets, ring and test ports, west of the output row
# ------------------------------------------------------------

# The plan may split the band. Each interval takes the next ports in
# order, as many as its share of the total width.
set north_ports [concat \
    [bits rst_n] [bits ring_clk] [bits ring_rst_n] \
    [bits ring_in_valid] [bits ring_in_data] [bits ring_out_valid] [bits ring_out_data] \
    [bits test_mode] [bits scan_en] [bits scan_in] [bits scan_out]]
set north_width 0.0
foreach interval $::floorplan(north_pins) {
    lassign $interval north_lo north_hi
    set north_width [expr {$north_width + $north_hi - $north_lo}]
}
set first 0
set covered 0.0
foreach interval $::floorplan(north_pins) {
    lassign $interval north_lo north_hi
    set covered [expr {$covered + $north_hi - $north_lo}]
    set last [expr {round([llength $north_ports] * $covered / $north_width) - 1}]
    spread [lrange $north_ports $first $last] Metal2 north $north_lo $north_hi
    set first [expr {$last + 1}]
}

# ------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 903 "Ports without a place: [join $unplaced { }]"
}
