# ============================================================
# write_netlist.tcl  A flow database as a Verilog netlist
# ============================================================

read_db $::env(NETLIST_FROM)
write_verilog $::env(NETLIST_TO)
