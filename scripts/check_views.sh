#!/usr/bin/env bash
# ============================================================
# check_views.sh  Hand-off views read back as an integrator would
# ============================================================
set -uo pipefail

usage() {
  echo "usage: scripts/check_views.sh VIEWS REFERENCE FINAL_TIMING"
  echo "VIEWS is the hand-off folder, REFERENCE the layout's slack table that make views"
  echo "writes (views_reference.txt) and FINAL_TIMING the flow's 6_final_timing.txt."
  echo "VIEWS_OUT names the output folder, VIEWS_PARTS a subset of 'abstract sdc timing gds'."
}

[[ $# -eq 3 ]] || { usage; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)

for tool in openroad sta python3; do
  command -v "$tool" > /dev/null || { echo "VIEWS FAIL no $tool on PATH"; exit 1; }
done
python3 -c "import klayout.db" 2> /dev/null || { echo "VIEWS FAIL python3 has no klayout module"; exit 1; }
[[ -n ${PLATFORM_DIR:-} || -n ${FLOW_HOME:-} ]] || { echo "VIEWS FAIL neither PLATFORM_DIR nor FLOW_HOME is set"; exit 1; }
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}

python3 "$root/scripts/check_views.py" --views "$1" --reference "$2" --final-timing "$3" \
  --out "${VIEWS_OUT:-$root/build/checks/views}" --parts "${VIEWS_PARTS:-abstract sdc timing gds}"
