# ============================================================
# views.tcl  Timing model, abstract, SPEF and netlists
# ============================================================

# One corner a session: with several loaded, the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top.
set results $::env(RESULTS_DIR)
set views   $::env(VIEWS_DIR)
set work    $::env(VIEWS_WORK)
set corner  $::env(TIMING_CORNERS)
set design  elmvale_dpd

source $::env(FLOW_HOOKS)/libraries.tcl
source $::env(FLOW_HOOKS)/parasitics.tcl
read_db $results/6_final.odb

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The model counts the port's driving cell into every arc, so the
# functional constraints are read without their set_driving_cell lines.
# They are read as before the tree, with port delays on the clock itself,
# so that the model's ports count from the clock port.
set in [open $::env(FUNC_SDC_FILE)]
set lines [split [read $in] "\n"]
close $in
set out [open $work/${design}_views.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $out $line
    }
}
close $out
read_sdc $work/${design}_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

read_routed_parasitics $work/$design
file copy -force $work/${design}_$corner.spef $views/${design}_$corner.spef

# Each corner's library gets a name of its own, so that a top can load
# both models in one session.
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------

# Only the masters whose subcircuit in the kit's CDL is empty (the plain
# fill) are left out. The router's antenna diodes stay in, because a
# chip-level LVS finds them in the GDS.
if {$corner eq "slow"} {
    set empty {}
    set in [open $kit/cdl/sg13g2_stdcell.cdl]
    foreach line [split [read $in] "\n"] {
        if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> subcircuit]} {
            set elements 0
        } elseif {[regexp -nocase {^\.ends} $line]} {
            if {!$elements} {
                lappend empty $subcircuit
            }
        } elseif {[regexp {^[A-Za-z]} $line]} {
            incr elements
        }
    }
    close $in

    set device_free {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[lsearch -exact $empty [$master getName]] >= 0} {
                lappend device_free [$master getName]
            }
        }
    }

    # The kit's Liberty has no supply pins, so timing reads the netlist
    # without them. The powered netlist is the one for LVS, since it also
    # ties the SRAMs' VDDARRAY! to VDD.
    write_verilog -remove_cells $device_free $views/$design.v
    write_verilog -include_pwr_gnd -remove_cells $device_free $views/${design}_powered.v
}
