#!/usr/bin/env bash
# ============================================================
# prove.sh  Folded RTL against release 1.6's patched RTL
# ============================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: tests/fold/prove.sh [-b BUILD] [-r RELEASE] [-t TAPS] [SOURCE]"
  echo "SOURCE holds the folded rtl/, the checkout by default; RELEASE is made from commit $release_commit if it has no rtl/"
}

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *)  echo "$PWD/$1" ;;
  esac
}

release_commit=61678b7
module=dpd_regs
build=$root/build/checks/fold
release=
source=$root
taps=4
while [[ $# -gt 0 ]]; do
  case $1 in
    -b)        build=$(absolute "$2"); shift 2 ;;
    -r)        release=$(absolute "$2"); shift 2 ;;
    -t)        taps=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*)        usage; exit 2 ;;
    *)         source=$(absolute "$1"); shift ;;
  esac
done
release=${release:-$build/release_1.6}
kit=${KIT:-${FLOW_HOME:-}/platforms/ihp-sg13g2}
start=$SECONDS

# Every ending writes the verdict file: equal (exit 0), differs or
# pairs (exit 1, a fault shown), anything else (exit 2, nothing proved).
verdict() {
  echo "$1 ${*:3}" > "$build/verdict"
  echo "wall time: $(( SECONDS - start )) s"
  if [[ $1 == equal ]]; then
    echo "FOLD PROOF PASS: ${*:3}"
  else
    echo "FOLD PROOF FAIL: $1 ${*:3}"
  fi
  exit "$2"
}

mkdir -p "$build"
rm -f "$build/verdict"
for tool in python3 patch tar timeout; do
  command -v "$tool" > /dev/null || verdict error 2 "$tool not found"
done
[[ -f $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib ]] || verdict error 2 "no kit at $kit"
[[ -f $source/rtl/files.f ]] || verdict error 2 "$source has no rtl/files.f"

# ------------------------------------------------------------
# Release 1.6's patched RTL
# ------------------------------------------------------------

if [[ ! -f $release/rtl/files.f ]]; then
  rm -rf "$release"
  mkdir -p "$release"
  git -C "$root" archive "$release_commit" rtl eco | tar -x -C "$release" \
    || verdict error 2 "commit $release_commit cannot be read"
  patch -p1 -s -d "$release" < "$release/eco/rtl.patch" || verdict error 2 "eco/rtl.patch does not apply"
fi

# ------------------------------------------------------------
# Sources outside the proven module
# ------------------------------------------------------------

# The fold may add rtl/dpd_revision.sv and change rtl/dpd_regs.sv; every
# other file of the list must be release 1.6's byte for byte, so that the
# module proof stands for the whole design.
listed() { grep -v '^\s*\(#\|$\)' "$1" | grep -v '^rtl/dpd_revision\.sv$' || true; }
cmp -s <(listed "$source/rtl/files.f") <(listed "$release/rtl/files.f") \
  || verdict sources 2 "rtl/files.f lists other files than release 1.6's and rtl/dpd_revision.sv"
while read -r file; do
  [[ $file == rtl/$module.sv ]] && continue
  cmp -s "$source/$file" "$release/$file" || verdict sources 2 "$file differs from release 1.6's"
done < <(listed "$source/rtl/files.f")
echo "sources: only rtl/$module.sv and rtl/dpd_revision.sv differ from release 1.6"

# ------------------------------------------------------------
# Module proof and tie pairs
# ------------------------------------------------------------

status=0
"$root/tools/module_equivalence.sh" "$build/proof" "$module" "TAPS=$taps" clk \
  "$release/rtl/files.f" "$source/rtl/files.f" "$kit" > "$build/proof.out" 2>&1 || status=$?
cat "$build/proof.out"
[[ -s $build/proof/verdicts.txt ]] || verdict error 2 "the proof wrote no verdicts, see $build/proof.out"

while read -r side code points; do
  case $side in
    golden)    against="release 1.6's RTL" ;;
    candidate) against="the folded RTL" ;;
    *)         verdict error 2 "unparsed verdict line: $side $code $points" ;;
  esac
  case $code in
    0) echo "netlist of the folded $module equals $against" ;;
    1) echo "netlist of the folded $module differs from $against at ${points:-an unnamed point}" ;;
    *) echo "netlist of the folded $module against $against: no answer (exit $code)" ;;
  esac
done < "$build/proof/verdicts.txt"

case $status in
  0) ;;
  1) verdict differs 1 "$(awk '$2 == 1 {$1 = $2 = ""; print}' "$build/proof/verdicts.txt" | xargs)" ;;
  *) verdict no-answer 2 "exit $status, see $build/proof.out" ;;
esac

pairs=0
python3 "$here/check_pairs.py" "$build/proof/in/netlist.v" > "$build/pairs.out" 2>&1 || pairs=$?
cat "$build/pairs.out"
case $pairs in
  0) ;;
  1) verdict pairs 1 "$(grep '^fault:' "$build/pairs.out" | head -1 | cut -d' ' -f2-)" ;;
  *) verdict error 2 "pair check exit $pairs" ;;
esac

verdict equal 0 "$module at TAPS = $taps equals release 1.6's, register by register"
