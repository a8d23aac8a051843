#!/usr/bin/env bash
# ============================================================
# check_id.sh  ID register of a netlist, read over the ring
# ============================================================
set -uo pipefail

usage() {
  echo "usage: scripts/check_id.sh NETLIST EXPECTED_HEX"
}

[[ $# -eq 2 ]] || { usage; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
expected=${2#0x}
[[ -f $netlist ]] || { echo "ID FAIL no file $netlist"; exit 1; }
[[ $expected =~ ^[0-9a-fA-F]{8}$ ]] || { echo "ID FAIL expected value $2 is not 32 bits of hex"; exit 1; }
cd "$root"
source tools/simulator.sh

out=${ID_OUT:-build/checks/id}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

export -f simulate_netlist
start=$(date +%s)
timeout 900 bash -c 'simulate_netlist "$@"' _ \
  "$out" elmvale_dpd_id_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" tests/id/elmvale_dpd_id_tb.sv "+expect=$expected" > "$out/sim.log" 2>&1
status=$?
echo "simulation: exit $status, $(( $(date +%s) - start )) s, log $out/sim.log"

grep -E "^try " "$out/sim.log"
verdicts=$(grep -cE "^ID (PASS|FAIL)" "$out/sim.log")
if [[ $status -eq 0 && $verdicts -eq 1 ]] && grep -q "^ID PASS" "$out/sim.log"; then
  grep "^ID PASS" "$out/sim.log"
  exit 0
fi
grep -E "^ID FAIL" "$out/sim.log" || tail -20 "$out/sim.log"
echo "ID FAIL"
exit 1
