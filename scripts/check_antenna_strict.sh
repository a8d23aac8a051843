#!/usr/bin/env bash
# ============================================================
# check_antenna_strict.sh  Antenna check that trusts no late diode
# ============================================================
set -uo pipefail

usage() {
  echo "usage: scripts/check_antenna_strict.sh GDS TOPCELL [OUT_DIR]"
  echo "ANTENNA_TIMEOUT (seconds, default 5400) and ANTENNA_THREADS (default 4) set the run."
}

fail() {
  echo "ANTENNA STRICT FAIL $*"
  exit 1
}

[[ $# -eq 2 || $# -eq 3 ]] || { usage; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
topcell=$2
out=${3:-$root/build/checks/antenna_strict}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $1 ]] || fail "no GDS $1"
command -v klayout > /dev/null || fail "no klayout on PATH"
[[ -f $deck/antenna.drc ]] || fail "no antenna deck in $deck"
mkdir -p "$out" || fail "cannot make $out"
gds=$(realpath "$1")
out=$(realpath "$out")

# ------------------------------------------------------------
# Strict deck
# ------------------------------------------------------------

# The kit's deck lets any diode on the finished net raise the limit, even
# one that only a higher metal joins. This copy judges every gate as having
# no diode, and drops a layer's ratio only where a diode already joins the
# net on that layer or below.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" \
    "$deck/antenna.drc" > "$out/strict.drc" || fail "cannot write $out/strict.drc"

# Each edit must hit exactly one line, or the kit's deck has changed and
# the copy would run with the kit's own judgement.
count() {
  grep -cF -- "$1" "$2"
}
[[ $(count 'area(d) > 0.16 ? 1 : 0' "$deck/antenna.drc") -eq 1 ]] || fail "diode flag not found once in the kit's deck"
[[ $(count '{ var =>' "$deck/antenna.drc") -eq 1 ]] || fail "layer ratio inputs not found once in the kit's deck"
[[ $(count 'area(#{var})' "$deck/antenna.drc") -eq 1 ]] || fail "layer ratio not found once in the kit's deck"
[[ $(grep -c '^ *script_dir = ' "$deck/antenna.drc") -eq 1 ]] || fail "script_dir not found once in the kit's deck"
[[ $(count "put('has_diode', 0)" "$out/strict.drc") -eq 1 ]] || fail "diode flag not cleared in the strict deck"
[[ $(count '{ "d" => diode, var =>' "$out/strict.drc") -eq 1 ]] || fail "diode not added to the layer ratios of the strict deck"
[[ $(count 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc") -eq 1 ]] || fail "layer ratio not gated by the diode in the strict deck"
[[ $(count "script_dir = '$deck'" "$out/strict.drc") -eq 1 ]] || fail "script_dir not set in the strict deck"
changed=$(diff "$deck/antenna.drc" "$out/strict.drc" | grep -c '^>')
[[ $changed -eq 4 ]] || fail "strict deck differs from the kit's in $changed lines, not 4"

# ------------------------------------------------------------
# Deck run
# ------------------------------------------------------------

report=$out/antenna.lyrdb
log=$out/antenna.log
limit=${ANTENNA_TIMEOUT:-5400}
rm -f "$report" "$out/summary.txt"
start=$SECONDS
timeout -k 60 "$limit" klayout -b -r "$out/strict.drc" \
  -rd input="$gds" \
  -rd topcell="$topcell" \
  -rd report="$report" \
  -rd threads="${ANTENNA_THREADS:-4}" > "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))
echo "deck run      $elapsed s, log $log"

if [[ $status -eq 124 || $status -eq 137 ]]; then
  fail "time-out after $limit s, see $log"
fi

# The deck can stop on an error and still exit 0, so its log is read too.
if [[ $status -ne 0 ]] || grep -q '^ERROR' "$log"; then
  grep -m 5 '^ERROR' "$log"
  fail "deck run stopped (exit $status), see $log"
fi
[[ -s $report ]] || fail "no report $report"

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

python3 "$root/scripts/check_antenna_strict.py" "$report" --top "$topcell" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}
verdict=$(tail -n 1 "$out/summary.txt")
if [[ $status -eq 0 && $verdict == "ANTENNA STRICT PASS"* ]]; then
  exit 0
fi
[[ $verdict == "ANTENNA STRICT FAIL"* ]] || fail "no verdict from the report reader (exit $status)"
exit 1
