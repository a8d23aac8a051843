#!/usr/bin/env bash
# ============================================================
# report_paths.sh  Worst timing paths of a sign-off run
# ============================================================
set -uo pipefail

usage() {
  echo "usage: scripts/report_paths.sh SIGNOFF_RUN_DIR OUT_DIR"
}

[[ $# -eq 2 ]] || { usage; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
run=$(realpath "$1")
mkdir -p "$2" || exit 1
out=$(realpath "$2")
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}

sessions=(
  "func  slow_1p08V_125C setup"
  "shift slow_1p08V_125C setup"
  "func  fast_1p32V_m40C hold"
  "shift fast_1p32V_m40C hold"
)

for file in "$run/layout/final.odb" "$run/parasitics/slow_1p08V_125C.spef" "$run/parasitics/fast_1p32V_m40C.spef"; do
  [[ -s $file ]] || { echo "PATHS FAIL no file $file"; exit 1; }
done
for session in "${sessions[@]}"; do
  read -r mode corner check <<< "$session"
  file=$run/timing/$mode/$corner/$check.rpt
  [[ -s $file ]] || { echo "PATHS FAIL no sign-off report $file"; exit 1; }
done

# ------------------------------------------------------------
# One session a mode and corner, side by side
# ------------------------------------------------------------

start=$SECONDS
pids=()
for session in "${sessions[@]}"; do
  read -r mode corner check <<< "$session"
  name=${mode}_${corner}_$check
  rm -f "$out/$name.rpt"
  PATHS_RUN=$run PATHS_CORNER=$corner PATHS_CHECK=$check PATHS_REPORT=$out/$name.rpt \
  PATHS_SDC=$root/constraints/elmvale_dpd_$mode.sdc \
    timeout 1200 openroad -no_splash -no_init -threads 1 -exit "$root/scripts/report_paths.tcl" \
    > "$out/$name.log" 2>&1 &
  pids+=($!)
done

statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done
echo "sessions took $((SECONDS - start)) s"

# ------------------------------------------------------------
# Worst slack against the sign-off's own report
# ------------------------------------------------------------

# First slack of each path group, "group<TAB>slack", in report order.
first_slacks() {
  awk '/^Path Group: / { group = substr($0, 13) }
       /slack \((MET|VIOLATED)\)$/ { if (group == "") exit 1; if (!(group in seen)) { seen[group] = 1; print group "\t" $1 } }' "$1"
}

failed=0
for index in "${!sessions[@]}"; do
  read -r mode corner check <<< "${sessions[$index]}"
  name=${mode}_${corner}_$check
  report=$out/$name.rpt
  reference=$run/timing/$mode/$corner/$check.rpt

  if [[ ${statuses[$index]} -ne 0 ]]; then
    echo "PATHS FAIL $mode $corner $check: the session ended with status ${statuses[$index]}, see $out/$name.log"
    tail -3 "$out/$name.log"
    failed=$((failed + 1)); continue
  fi
  if [[ ! -s $report ]]; then
    echo "PATHS FAIL $mode $corner $check: no report $report"
    failed=$((failed + 1)); continue
  fi
  paths=$(grep -c 'slack (\(MET\|VIOLATED\))$' "$report")
  if [[ $paths -ne 10 ]]; then
    echo "PATHS FAIL $mode $corner $check: $paths paths in $report, not 10"
    failed=$((failed + 1)); continue
  fi

  ours=$(first_slacks "$report" | head -1)
  theirs=$(first_slacks "$reference")
  if [[ -z $ours || -z $theirs ]]; then
    echo "PATHS FAIL $mode $corner $check: no path group and slack read from $report or $reference"
    failed=$((failed + 1)); continue
  fi
  group=${ours%%$'\t'*}
  slack=${ours##*$'\t'}
  signoff=$(awk -F'\t' -v group="$group" '$1 == group { print $2 }' <<< "$theirs")
  lowest=$(cut -f2 <<< "$theirs" | sort -g | head -1)
  if [[ -z $signoff ]]; then
    echo "PATHS FAIL $mode $corner $check: group '$group' is not in $reference"
    failed=$((failed + 1)); continue
  fi

  # Both reports print 0.1 ps, so 1 ps leaves room only for rounding.
  verdict=$(awk -v a="$slack" -v b="$signoff" -v c="$lowest" \
    'BEGIN { d = a - b; e = a - c; if (d < 0) d = -d; if (e < 0) e = -e; print (d <= 0.001 && e <= 0.001) ? "PASS" : "FAIL" }')
  echo "PATHS $verdict $mode $corner $check: worst $slack ns in group '$group', sign-off $signoff ns (lowest of its groups $lowest ns)"
  [[ $verdict == PASS ]] || failed=$((failed + 1))
done

echo "$(( ${#sessions[@]} - failed )) passed, $failed failed"
[[ $failed -eq 0 ]]
