# ============================================================
# elmvale_dpd_trial.toml  Frozen check of the metal-only trials
# ============================================================

# The revision trials of make revision-trial and revision-trial-all, and
# the spare trial of make spare-trial-check: the release's routed
# database copied into a variant of its own, with ID[7:0] moved to 0x04
# or 0xFC at the revision pairs, or four spares and a spare gate wired,
# by the metal-only fix alone. Only the frozen check
# is run on it; the rest of the file follows elmvale_dpd.toml so that
# the same layout reads the same way.
include = ["signoff/elmvale_dpd.limits.toml", "signoff/elmvale_dpd.sources.toml"]
design  = "$design"

[vars]
design = "design.json"
trial  = "build/elmvale_dpd/results/ihp-sg13g2/elmvale_dpd/taps4_trial"
start  = "$trial/start"

[files]
def   = "$trial/6_final.def"
gds   = "$trial/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
from_ns = "full_start_ns"
to_ns   = "full_end_ns"

[[rebuilt]]
committed = "signoff/elmvale_dpd.sources.toml"
built     = "$trial/elmvale_dpd.sources.toml"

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
# Metal-only change on the release
# ------------------------------------------------------------

# The start is the copy of the routed database that the trial was made
# on. Every cell, fill and ties included, keeps its master, place and
# orientation, and so do the ports, pin shapes, pin order and outline.
[frozen]
start  = "$start/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a trial moves revision bit nets between the cells of their tie pairs, or wires spare cells and opens a spare gate, in metal alone"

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

# Each moved bit routes its bit net again, and the router may move a few
# neighbours beside the pairs: two when all eight bits move, ten nets in
# all. The bound leaves room for as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max    = 20
