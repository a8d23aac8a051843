// ============================================================
// rtl_bench.f  RTL, kit models and benches for the workload run
// ============================================================

// Design
-f rtl/files.f

// Kit SRAM models and the project's cell models
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.sv
tb/models/sg13g2_tie.sv

// Benches
tb/elmvale_dpd_tb.sv
tests/power/elmvale_dpd_power_tb.sv
