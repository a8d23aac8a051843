# ============================================================
# elmvale_dpd.toml  Sign-off configuration of the implementation
# ============================================================

include = ["signoff/elmvale_dpd.limits.toml"]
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
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first placement"
