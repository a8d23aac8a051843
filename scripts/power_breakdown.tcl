# ============================================================
# power_breakdown.tcl  Raw power figures of a layout for the breakdown
# ============================================================

set kit  $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set out  $::env(POWER_OUT)

# ------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------

read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/lib/${sram}_typ_1p20V_25C.lib
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram.lef
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

# ------------------------------------------------------------
# Activity
# ------------------------------------------------------------

# The simulator's SAIF holds the nets of one scope with no cell
# instances, which read_saif would match to ports alone. The file is
# read here and each net's toggle rate and duty go to all its pins.
proc read_activity {path scope} {
    set units {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
    set file [open $path]
    set instances {}
    set nets [dict create]
    set duration 0
    set unit ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} continue
        if {[regexp {^\(TIMESCALE (\d+) ?(\w+)\)$} $line -> scale name]} {
            if {![dict exists $units $name]} { error "$path: time unit $name" }
            set unit [expr {$scale * [dict get $units $name]}]
            continue
        }
        if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend instances $name
            continue
        }
        if {![regexp {^\((\S+) (\(T0 .*\))\)$} $line -> name states]} continue
        if {$instances ne $scope} { error "$path: nets outside the scope [join $scope /]" }
        foreach state {T0 T1 TC} {
            if {![regexp "\\($state (\\d+)\\)" $states -> value]} { error "$path: no $state for $name" }
            set $state $value
        }
        regsub -all {\\(.)} $name {\1} name
        dict set nets $name [list $T0 $T1 $TC]
    }
    close $file
    if {$duration == 0 || $unit eq "" || [dict size $nets] == 0} {
        error "$path: no duration, time unit or nets"
    }
    return [list [expr {$duration * $unit}] $nets]
}

proc annotate {seconds nets} {
    set annotated 0
    set total 0
    foreach net [get_nets *] {
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] == 0} continue
        incr total
        set name [get_full_name $net]
        if {![dict exists $nets $name]} continue
        lassign [dict get $nets $name] low high toggles
        set density [expr {$toggles / $seconds}]
        set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
        foreach pin $pins {
            sta::set_power_pin_activity $pin $density $duty
        }
        incr annotated
    }
    return [list $annotated $total]
}

# Toggle count of a net in the window, -1 when the SAIF lacks it
proc toggles {net} {
    if {$net eq "" || $net eq "NULL"} { return -1 }
    set name [get_full_name $net]
    if {![dict exists $::nets $name]} { return -1 }
    return [lindex [dict get $::nets $name] 2]
}

lassign [read_activity $::env(POWER_SAIF) [split $::env(POWER_SCOPE) .]] seconds nets
lassign [annotate $seconds $nets] annotated total
puts [format "ACTIVITY %.1f ns %d of %d nets" [expr {$seconds * 1e9}] $annotated $total]

# ------------------------------------------------------------
# Power by group
# ------------------------------------------------------------

report_power -format json -digits 6 > $out/groups.json
puts "SECTION groups"

# ------------------------------------------------------------
# Power of every instance
# ------------------------------------------------------------

set scene [sta::cmd_scene]
set flop_pattern {^sg13g2_(s?df\w+|dl[hl]\w*)$}
set flops {}
set file [open $out/instances.tsv w]
puts $file "name\tcell\tinternal\tswitching\tleakage"
set count 0
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    if {[regexp $flop_pattern $master]} { lappend flops $instance }
    lassign [sta::instance_power $instance $scene] internal switching leakage
    puts $file "[get_full_name $instance]\t$master\t$internal\t$switching\t$leakage"
    incr count
}
close $file
puts "SECTION instances $count"

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------

# Each clock is walked from its port through buffers, inverters, delay
# cells and clock gates. Level is the count of those cells from the
# port, so the port's own net is level 0.
set tree [open $out/tree.tsv w]
set sinks [open $out/sinks.tsv w]
puts $tree "clock\tlevel\tname\tcell\tkind\tgated\tinput_cap\twire_cap\tload_cap\tloads\ttoggles"
puts $sinks "clock\tlevel\tpin\tinstance\tcell\tkind\tgated\ttoggles\tdriver"
set tree_count 0
set sink_count 0
set visited [dict create]
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    foreach source [get_property $clock sources] {
        set port_name [get_full_name $source]
        set root [get_nets -quiet $port_name]
        if {$root eq "" || [lsearch -exact [get_full_name [get_ports -quiet -of_objects $root]] $port_name] < 0} {
            error "clock $clock_name: no net on port $port_name"
        }
        set loads [get_pins -of_objects $root -filter "direction == input"]
        puts $tree [join [list $clock_name 0 $port_name port root 0 0 \
                              [$root wire_capacitance $scene max] [$root pin_capacitance $scene max] \
                              [llength $loads] [toggles $root]] "\t"]
        set pending [list [list $root 0 0 $port_name]]
        for {set index 0} {$index < [llength $pending]} {incr index} {
            lassign [lindex $pending $index] net level gated driver
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set instance [get_cells -of_objects $load]
                set name [get_full_name $instance]
                set master [get_property $instance ref_name]
                set pin_name [get_property $load lib_pin_name]
                if {[regexp {^sg13g2_s?lgcp_\d+$} $master] && $pin_name eq "CLK"} {
                    set kind gate
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w+)_\d+$} $master]} {
                    set kind buffer
                } else {
                    if {[regexp $flop_pattern $master] && $pin_name eq "CLK"} {
                        set kind flop
                    } elseif {$master eq $sram} {
                        set kind sram
                    } else {
                        set kind other
                    }
                    puts $sinks [join [list $clock_name $level [get_full_name $load] $name $master $kind $gated \
                                           [toggles $net] $driver] "\t"]
                    incr sink_count
                    continue
                }

                if {[dict exists $visited $name]} { error "clock $clock_name reaches $name twice" }
                dict set visited $name 1
                set output [get_pins -of_objects $instance -filter "direction == output"]
                if {[llength $output] != 1} { error "clock cell $name has [llength $output] outputs" }
                set driven [get_nets -quiet -of_objects $output]
                if {$driven eq ""} {
                    set wire_cap 0
                    set load_cap 0
                    set fanout 0
                } else {
                    set wire_cap [$driven wire_capacitance $scene max]
                    set load_cap [$driven pin_capacitance $scene max]
                    set fanout [llength [get_pins -of_objects $driven -filter "direction == input"]]
                    lappend pending [list $driven [expr {$level + 1}] [expr {$gated || $kind eq "gate"}] $name]
                }
                puts $tree [join [list $clock_name [expr {$level + 1}] $name $master $kind $gated \
                                      [[$load liberty_port] capacitance $scene max] $wire_cap $load_cap \
                                      $fanout [toggles $driven]] "\t"]
                incr tree_count
            }
        }
    }
}
close $tree
close $sinks
puts "SECTION tree $tree_count"
puts "SECTION sinks $sink_count"

# ------------------------------------------------------------
# Flop activity and clock-pin power
# ------------------------------------------------------------

set rows {}
foreach flop $flops {
    set clock_toggles -1
    set output_toggles -1
    set data_toggles -1
    foreach pin [get_pins -of_objects $flop] {
        set net [get_nets -quiet -of_objects $pin]
        # A spare flop's outputs are open.
        if {$net eq "" || $net eq "NULL"} continue
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name eq "CLK"} {
            set clock_toggles [toggles $net]
        } elseif {[get_property $pin direction] eq "output"} {
            set output_toggles [expr {max($output_toggles, [toggles $net])}]
        } elseif {$pin_name eq "D"} {
            set data_toggles [toggles $net]
        }
    }
    lappend rows [list [get_full_name $flop] [get_property $flop ref_name] $clock_toggles $output_toggles $data_toggles]
}

# With every pin but CLK held still, a flop's internal power is what
# its clock pin alone costs. This changes the annotation, so it runs
# after every other figure.
foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL" || ![dict exists $nets [get_full_name $net]]} continue
        lassign [dict get $nets [get_full_name $net]] low high
        set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
        sta::set_power_pin_activity $pin 0 $duty
    }
}

set file [open $out/flops.tsv w]
puts $file "name\tcell\tclock_toggles\toutput_toggles\tdata_toggles\tclock_internal"
foreach flop $flops row $rows {
    lappend row [lindex [sta::instance_power $flop $scene] 0]
    puts $file [join $row "\t"]
}
close $file
puts "SECTION flops [llength $flops]"
exit 0
