#!/usr/bin/env bash
# ============================================================
# check_clock_tree.sh  Clock tree check at every corner and mode
# ============================================================
set -uo pipefail

usage() {
  echo "usage: scripts/check_clock_tree.sh DEF [SLOW_SPEF FAST_SPEF]"
  echo "Without SPEF files the wires are estimated from the placement."
}

[[ $# -eq 1 || $# -eq 3 ]] || { usage; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
def=$(realpath "$1")
declare -A spef=([slow]="" [fast]="")
if [[ $# -eq 3 ]]; then
  spef[slow]=$(realpath "$2")
  spef[fast]=$(realpath "$3")
fi
for file in "$def" ${spef[slow]} ${spef[fast]}; do
  [[ -f $file ]] || { echo "CLOCK TREE FAIL no file $file"; exit 1; }
done

out=${CLOCK_TREE_OUT:-$root/build/checks/clock_tree}
mkdir -p "$out"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}

# ------------------------------------------------------------
# One session a corner and mode
# ------------------------------------------------------------

passed=0
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    CLOCK_DEF=$def CLOCK_SPEF=${spef[$corner]} CLOCK_CORNER=$corner CLOCK_MODE=$mode \
    CLOCK_SDC=$root/constraints/elmvale_dpd_$mode.sdc \
      timeout 600 openroad -exit -no_init -threads 4 "$root/scripts/check_clock_tree.tcl" > "$log" 2>&1
    status=$?
    sed -n '/^\(func\|shift\) /,$p' "$log" | grep -v '^FIGURES'
    if [[ $status -eq 0 ]] && grep -q "^CLOCK PASS $mode $corner" "$log"; then
      passed=$((passed + 1))
    else
      grep -q "^CLOCK FAIL" "$log" || { echo "CLOCK FAIL $mode $corner: no verdict (exit $status), see $log"; tail -5 "$log"; }
      failed=$((failed + 1))
    fi
  done
done

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------

echo
printf "%-6s %-6s %14s %10s %12s\n" mode corner insertion_ns skew_ns local_ns
grep -h '^FIGURES' "$out"/*.log | awk '{ printf "%-6s %-6s %14s %10s %12s\n", $2, $3, $5, $7, $9 }'
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
