#!/usr/bin/env bash
# ============================================================
# check_scan.sh  Scan shift simulation of a stitched netlist
# ============================================================
set -uo pipefail

usage() {
  echo "usage: scripts/check_scan.sh NETLIST CHAIN_REPORT"
  echo "CHAIN_REPORT is the stitch report, one line 'chain N length L ...' a chain."
}

[[ $# -eq 2 ]] || { usage; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
report=$(realpath "$2")
for file in "$netlist" "$report"; do
  [[ -f $file ]] || { echo "SCAN FAIL no file $file"; exit 1; }
done
cd "$root"
source tools/simulator.sh

out=${SCAN_OUT:-build/checks/scan}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ------------------------------------------------------------
# Chain lengths from the stitch report
# ------------------------------------------------------------

lengths=()
while read -r word chain key length _; do
  [[ $word == chain && $key == length && $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || {
    echo "SCAN FAIL line not understood in $report: $word $chain $key $length"; exit 1; }
  lengths+=("+chain${chain}_length=$length")
done < "$report"
[[ ${#lengths[@]} -eq 16 ]] || { echo "SCAN FAIL $report lists ${#lengths[@]} chains, not 16"; exit 1; }

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

# The shell function runs in a shell of its own under a time-out.
export -f simulate_netlist
start=$(date +%s)
timeout 1200 bash -c 'simulate_netlist "$@"' _ \
  "$out" elmvale_dpd_scan_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" tests/scan/elmvale_dpd_scan_tb.sv "${lengths[@]}" > "$out/sim.log" 2>&1
status=$?
echo "simulation: exit $status, $(( $(date +%s) - start )) s, log $out/sim.log"

grep -E "^(chain|ERROR)" "$out/sim.log"
grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" || true
if [[ $status -eq 0 ]] && grep -q "^SCAN PASS" "$out/sim.log" && ! grep -q "^SCAN FAIL" "$out/sim.log"; then
  echo "SCAN PASS"
  exit 0
fi
grep -q "^SCAN FAIL" "$out/sim.log" || tail -20 "$out/sim.log"
echo "SCAN FAIL"
exit 1
