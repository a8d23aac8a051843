# ============================================================
# check_clock_tree.tcl  Clock latency, skew and slew of one corner
# ============================================================

set kit    $::env(PLATFORM_DIR)
set sram   RM_IHPSG13_1P_512x64_c2_bm_bist
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set clock  clk

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}

# Limits in ns; the insertion delay and skew are bound at the slow corner.
set limits {
    slow {insertion 2.7 skew 0.6 local 0.2}
    fast {local 0.2}
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

foreach library [dict get $libraries $corner] {
    read_liberty $kit/lib/$library.lib
}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram.lef
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# The tree is measured without the SDC's derates, which the timing
# checks carry on top of these figures.
unset_timing_derate
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics [file tail $::env(CLOCK_SPEF)]
} else {
    # A DEF carries no layer for the clock wires, so the estimate prices
    # them at the kit's average clock RC. Long trunk and branch nets then
    # read slower than on the upper layers that they will be routed on:
    # judge a tree by its SPEF.
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set faults {}
proc fault {text} {
    lappend ::faults $text
}

proc limit {name} {
    set corner_limits [dict get $::limits $::corner]
    if {[dict exists $corner_limits $name]} { return [dict get $corner_limits $name] }
    return ""
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value > 1e6 || $value < -1e6} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return $value
}

# The clk flop of a spare group sits behind its group's clock gate, which
# a tie-low holds closed until a fix takes the flop, so no clock arrives
# there. Such flops are counted apart; a flop that a fix has taken has an
# arrival and counts with the rest. Any other sink without one fails.
proc closed_spare {pin} {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && $value < 1e6 && $value > -1e6} { return 0 }
    return [regexp {^spare_x\d+_y\d+_flop_\d+/} [get_full_name $pin]]
}

# ------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------

# Register and SRAM clock pins alike; the clock gates' own clock pins
# are inside the tree and are no sinks.
set sinks {}
set closed 0
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[closed_spare $pin]} {
        incr closed
    } else {
        lappend sinks $pin
    }
}
if {[llength $sinks] == 0} { error "clock $clock reaches no register" }

set latest   -1.0
set earliest 1e9
foreach pin $sinks {
    set value [arrival $pin]
    if {$value > $latest}   { set latest $value;   set latest_pin   [get_full_name $pin] }
    if {$value < $earliest} { set earliest $value; set earliest_pin [get_full_name $pin] }
}
set skew [expr {$latest - $earliest}]

puts [format "%-5s %-5s parasitics %s" $mode $corner $parasitics]
puts [format "  sinks             %d, and %d spare flops behind closed gates" [llength $sinks] $closed]
puts [format "  insertion delay   %.3f to %.3f ns" $earliest $latest]
puts [format "  latest            %s" $latest_pin]
puts [format "  earliest          %s" $earliest_pin]
puts [format "  skew              %.3f ns" $skew]

set bound [limit insertion]
if {$bound ne "" && $latest > $bound} {
    fault [format "insertion delay %.3f ns is over %.1f ns" $latest $bound]
}
set bound [limit skew]
if {$bound ne "" && $skew > $bound} {
    fault [format "skew %.3f ns is over %.1f ns" $skew $bound]
}

# ------------------------------------------------------------
# Local skew of each SRAM to its read registers
# ------------------------------------------------------------

# Read registers are the flops whose D pin a read data pin reaches,
# directly or through repeaters.
proc read_registers {macro} {
    set flops {}
    set pending [get_pins -of_objects $macro -filter "direction == output"]
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $load lib_pin_name] eq "D"} {
                lappend flops [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
            }
        }
    }
    return $flops
}

set macros [get_cells -hierarchical -filter "ref_name == $sram" *]
if {[llength $macros] == 0} { error "no $sram in the design" }
set bound [limit local]
set local_worst 0.0
foreach macro $macros {
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    set macro_arrival [arrival $clock_pin]
    set flops [read_registers $macro]
    if {[llength $flops] < 64} {
        fault "[get_full_name $macro] has [llength $flops] read registers, fewer than its 64 outputs"
    }
    set worst 0.0
    foreach flop $flops {
        set difference [expr {abs([arrival $flop] - $macro_arrival)}]
        if {$difference > $worst} { set worst $difference; set worst_flop [get_full_name $flop] }
    }
    set local_worst [expr {max($local_worst, $worst)}]
    puts [format "  local skew        %.3f ns  %s, %d read registers" $worst [get_full_name $macro] [llength $flops]]
    if {$worst > $bound} {
        fault [format "local skew %.3f ns of [get_full_name $macro] to $worst_flop is over %.1f ns" $worst $bound]
    }
}

# ------------------------------------------------------------
# Slew on the clock tree
# ------------------------------------------------------------

# The limit is read from the SDC text: the timer keeps no clock-path
# transition limit that a script can ask for.
set slew_limit ""
set sdc_file [open $::env(CLOCK_SDC)]
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match "*-clock_path*" $arguments]} {
        foreach word $arguments {
            if {[string is double -strict $word]} { set slew_limit $word; break }
        }
    }
}
close $sdc_file

if {$slew_limit eq ""} {
    puts "  clock-path slew   no limit in the SDC"
} else {
    set slew_worst 0.0
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_clock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $slew_worst} { set slew_worst $slew; set slew_pin [get_full_name $pin] }
        if {$slew > $slew_limit} { incr over }
    }
    puts [format "  clock-path slew   %.3f ns at %s, limit %s ns" $slew_worst $slew_pin $slew_limit]
    if {$over} {
        fault [format "%d clock tree pins over the clock-path transition limit of %s ns" $over $slew_limit]
    }
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

puts [format "FIGURES %s %s insertion %.3f skew %.3f local %.3f" $mode $corner $latest $skew $local_worst]
foreach text $faults {
    puts "CLOCK FAIL $mode $corner: $text"
}
if {[llength $faults]} { exit 1 }
puts "CLOCK PASS $mode $corner"
exit 0
