# ============================================================
# elmvale_dpd.toml  Sign-off configuration of the implementation
# ============================================================

include = ["signoff/elmvale_dpd.limits.toml", "signoff/elmvale_dpd.sources.toml"]
design  = "$design"

[vars]
design  = "design.json"
results = "build/elmvale_dpd/results/ihp-sg13g2/elmvale_dpd/taps4"

[files]
synth = "$results/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Power and the static drop are taken over the workload run's full-load
# window (STS with capture on), the worst of its three workloads, rather
# than over the whole run with its set-up and idle time.
[power]
from_ns = "full_start_ns"
to_ns   = "full_end_ns"

# The drop analysis feeds the grid where the chip's TopMetal2 straps cross
# the block's TopMetal1 straps; the placement writes those points.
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
reason = "command, address and write data are loaded one ring_clk cycle before the request rises and held until the access ends, and read two clk edges after the synchronizer first samples the request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_read_data"]
to     = ["u_ring_node.read_data"]
reason = "read data is loaded at the edge that raises the acknowledge and held until the request drops, and taken two ring_clk edges after the synchronizer first samples the acknowledge"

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
# Drop-in for release 1.4
# ------------------------------------------------------------

# Release 1.5 adds spare cells to release 1.4 and keeps its ports, pin
# shapes, pin order and outline, so that a chip that placed release 1.4
# takes release 1.5 in its place. The start is release 1.4's floorplan,
# rebuilt from its commit by `make frozen-start`.
[frozen]
start = "build/frozen/release_1.4_floorplan.def"
keep  = ["ports", "pins", "pin_order", "outline"]
