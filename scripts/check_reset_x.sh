#!/usr/bin/env bash
# ============================================================
# check_reset_x.sh  Four-state reset check of the RTL
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source tools/simulator.sh

out=${RESET_X_OUT:-build/reset_x}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

simulate_four_state "$out" elmvale_dpd_reset_x_tb "$@" \
  -DFUNCTIONAL \
  -f rtl/files.f \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.sv \
  tb/models/sg13g2_tie.sv \
  tests/reset_x/elmvale_dpd_reset_x_tb.sv > "$out/sim.log" 2>&1 || true

grep -E "unknown|RESET X" "$out/sim.log" || true
grep -q "^RESET X PASS" "$out/sim.log"
