# ============================================================
# check_power.tcl  Power of a layout in each workload window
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

# ------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------

set scope [split $::env(POWER_SCOPE) .]
foreach window $::env(POWER_WINDOWS) {
    lassign [read_activity $out/$window.saif $scope] seconds nets
    lassign [annotate $seconds $nets] annotated total
    puts [format "ACTIVITY %s %.1f ns %d of %d nets" $window [expr {$seconds * 1e9}] $annotated $total]
    report_power -format json -digits 6 > $out/$window.json
}
exit 0
