# ============================================================
# modes.tcl  Function and scan shift in one timing session
# ============================================================

# The function's constraints go to mode func and the shift's to mode
# shift, each over the corners of the session, so that every repair and
# report sees the shift's hold paths too. Read once the
# design is loaded: the first mode drops what was read before it.
proc ::read_modes {} {
    set_mode func
    read_sdc $::env(FUNC_SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set libraries [lmap library [get_libs *_${corner}_*] { get_name $library }]
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    set_mode func
}
