# ============================================================
# elmvale_dpd_eco1.toml  Sign-off of ECO 1, release 1.1
# ============================================================

# The patched RTL, bench and model stand in build/eco1/src, which make
# eco1-src writes from the patches in eco/. The layout is the routed 1.0
# database with the ECO applied (make eco1).
include = ["signoff/elmvale_dpd_eco1.limits.toml", "signoff/elmvale_dpd.sources.toml"]
design  = "build/eco1/src/design.json"

[vars]
results = "build/elmvale_dpd/results/ihp-sg13g2/elmvale_dpd/taps4"
eco     = "build/elmvale_dpd/results/ihp-sg13g2/elmvale_dpd/taps4_eco1"

# The functional reference of the layout is the ECO's patched netlist,
# written before placement and repair. The patched RTL's own synthesis
# lies in $eco/1_2_yosys.v.
[files]
synth = "$eco/eco1_patched.v"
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
# the block's TopMetal1 straps; the 1.0 placement writes those points, and
# the ECO keeps its grid.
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
# Frozen 1.0 layout
# ------------------------------------------------------------

# The ECO starts from the routed 1.0 database. Ports, pins, their order
# and the outline stay. Placement and clock tree stay but for the ECO's
# own cells (patch logic, the counter's clock buffers, hold and repair
# buffers) and the 1.0 cells that the ECO's repair resizes or moves.
[frozen]
start  = "$results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the clipped-sample counter to the routed 1.0 layout"
except = [
    # Cells that the ECO adds: patch logic, lane flags, the counter and its
    # clock gates and clock buffers, buffers beside far 1.0 drivers, and the
    # repeaters and hold cells of its repair
    "eco1_*", "u_clip_counter.*", "u_lane[*].u_unit.clipped*",
    # 1.0 cells that repair sized up and the legalizer then moved by one
    # site to fit: the register at the start of the read-back path into
    # access_read_data[23], and two buffers of the main reset's tree whose
    # nets the new flops joined
    "u_gain_table.tap[1].entries[263]*", "rebuffer20385", "load_slew28021",
]
# The ECO removes no 1.0 cell. The other 1.0 cells that its repair sizes
# up keep their places and are no change to placement or clock tree, so
# they are not listed here. The ECO record names them.

# Bounds on the ECO's own figures, set from the patch's synthesized size
# of 255 cells, 61 of them flops that join the scan chains. Added cells:
# the patch, and up to twice as many again for clock buffers, buffers
# beside far drivers, repeaters on the new nets and hold cells on the new
# scan hops. Removed: none, since the patch only adds. Resized and moved
# 1.0 cells: at most one for each new flop, which each brings one new
# path into 1.0 logic. Rerouted nets: four for each patch cell, its own
# nets and the 1.0 nets that it joins.

[[goal]]
figure = "cells_added"
max    = 765

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 61

[[goal]]
figure = "cells_moved"
max    = 61

[[goal]]
figure = "nets_rerouted"
max    = 1020
