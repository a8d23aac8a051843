# ============================================================
# parasitics.tcl  Extracted parasitics for each corner
# ============================================================

# The kit's extraction rules hold one nominal model. Sign-off takes
# capacitance 12% above it at the slow corner and 12% below at the fast
# one, by the unit of capacitance in the SPEF, and so does this proc.
# It writes NAME.spef, NAME_slow.spef and NAME_fast.spef, and reads each
# into the scenes of its corner.
proc ::read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $name.spef

    set in [open $name.spef]
    set text [read $in]
    close $in
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set out [open ${name}_$corner.spef w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
        foreach scene [sta::scenes] {
            if {[string match "*$corner" [$scene name]]} {
                read_spef -corner [$scene name] ${name}_$corner.spef
            }
        }
    }
}
