# ============================================================
# synth_eco1.tcl  gatesyn synthesis of the ECO 1 patch logic
# ============================================================

set platform $::env(PLATFORM_DIR)
set netlist  $::env(SYNTH_NETLIST)

# ------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# As in the design's synthesis: plain flops, which the ECO turns into
# scan flops, and the kit's clock gates only where the RTL places them.
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------
# Design rules and sources
# ------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set sources [split [string trim $::env(SYNTH_RTL_FILES)]]
read_rtl -top $::env(DESIGN_NAME) {*}$sources
read_sdc $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

synthesize -effort medium

report_cell_usage -flat       > $::env(SYNTH_REPORTS)/patch_cells.txt
report_checks -path_count 10  > $::env(SYNTH_REPORTS)/patch_paths.txt
write_netlist -flat -paths $netlist
