# ============================================================
# elmvale_dpd_eco2.toml  Sign-off of release 1.6, a metal-only fix
# ============================================================

# The patched RTL, bench and model stand in build/eco2/src, which make
# eco2-src writes from the patches in eco/. The layout is release 1.5's
# routed database with the fix made on its spare cells (make eco2).
include = ["signoff/elmvale_dpd_eco2.limits.toml", "signoff/elmvale_dpd.sources.toml"]
design  = "build/eco2/src/design.json"

[vars]
results = "build/elmvale_dpd/results/ihp-sg13g2/elmvale_dpd/taps4"
eco     = "build/elmvale_dpd/results/ihp-sg13g2/elmvale_dpd/taps4_eco2"

# The functional reference of the fixed layout is the patched RTL's own
# synthesis.
[files]
synth = "$eco/1_2_yosys.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Power and the static drop are taken over the workload run's full-load
# window (STS with capture on), the worst of its three workloads, rather
# than over the whole run with its set-up and idle time.
[power]
from_ns = "full_start_ns"
to_ns   = "full_end_ns"

# The drop analysis feeds the grid where the chip's TopMetal2 straps cross
# the block's TopMetal1 straps; release 1.5's placement writes those
# points, and the fix keeps its grid.
[[rebuilt]]
committed = "signoff/elmvale_dpd.sources.toml"
built     = "$results/elmvale_dpd.sources.toml"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/elmvale_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/elmvale_dpd_shift.sdc"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first placement"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_main.stage1", "u_ring_node.u_main_reset_sync.stage1"]
modes  = ["func"]
reason = "the main reset enters its two-flop reset synchronizer, and the ring node samples it through its own synchronizer as a main-reset indicator"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset_sync_ring.stage1"]
modes  = ["func"]
reason = "the ring reset enters its two-flop reset synchronizer in the ring clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.access_request", "u_regs.access_acknowledge"]
reason = "the four-phase handshake crosses each way through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data"]
reason = "command, address and write data are held from before the request until the access ends, and read after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_read_data"]
to     = ["u_ring_node.read_data"]
reason = "read data is held from before the acknowledge until the request drops, and taken after the synchronized acknowledge"

# ------------------------------------------------------------
# Coverage
# ------------------------------------------------------------

[[coverage.exclude]]
module = "dpd_reset_sync"
text   = ["test_mode ?"]
reason = "the reset bypass is used only in scan test, which the functional bench does not enter; the scan shift simulation runs it"

# ------------------------------------------------------------
# Release goals
# ------------------------------------------------------------

# Standard-cell power of the full-load window at the typical corner, the
# SRAMs and pads left out, so that the goal follows the cells that the
# flow builds.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw - pad_power_mw"
max    = 110.0

# ------------------------------------------------------------
# Metal-only fix on release 1.5
# ------------------------------------------------------------

# The start is release 1.5's final layout as this checkout rebuilds it,
# which make checks against the committed hash of the signed-off layout
# before the fix is made. Every cell, fill and ties included, keeps its
# master, place and orientation, and so do the ports, pin shapes, pin
# order and outline, so that the fix changes metal and via layers only.
[frozen]
start  = "$results/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.6 sets STATUS bit 12 and the ID revision with release 1.5's spare cells in metal alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The fix routes again the 20 nets that gain or lose a pin (specification
# 11.3); the router may move a few neighbours beside them.
[[goal]]
figure = "nets_rerouted"
max    = 25
