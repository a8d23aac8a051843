#!/usr/bin/env bash
# ============================================================
# cases.sh  Fold proof on the committed RTL and damaged copies
# ============================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: tests/fold/cases.sh [-b BUILD] [-t TAPS] [CASE ...]"
}

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *)  echo "$PWD/$1" ;;
  esac
}

build=$root/build/checks/fold_cases
taps=4
list=$here/cases.tsv
chosen=()
while [[ $# -gt 0 ]]; do
  case $1 in
    -b)        build=$(absolute "$2"); shift 2 ;;
    -t)        taps=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*)        usage; exit 2 ;;
    *)         chosen+=("$1"); shift ;;
  esac
done
cd "$root"

fail() {
  echo "FOLD CASES FAIL: $1"
  exit 1
}

# ------------------------------------------------------------
# Cases
# ------------------------------------------------------------

names=()
declare -A files finds replaces verdicts patterns
while IFS=$'\t' read -r name file find replace verdict pattern description || [[ -n $name ]]; do
  [[ -z $name || $name == \#* ]] && continue
  [[ -n $description ]] || fail "case $name: fewer than seven fields"
  [[ $verdict =~ ^(equal|differs|pairs|sources)$ ]] || fail "case $name: verdict '$verdict'"
  names+=("$name")
  files[$name]=$file
  finds[$name]=$find
  replaces[$name]=$replace
  verdicts[$name]=$verdict
  patterns[$name]=$pattern
done < "$list"
if [[ ${#chosen[@]} -gt 0 ]]; then
  for name in "${chosen[@]}"; do
    [[ -n ${files[$name]+set} ]] || fail "no case $name in $list"
  done
  names=("${chosen[@]}")
fi

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

# Each copy holds rtl/ alone and is made from the committed files, so
# no damaged RTL is ever written outside the build folder.
mkdir -p "$build"
start=$SECONDS
as_expected=0
results=()
for name in "${names[@]}"; do
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work/src"
  cp -r rtl "$work/src/"

  if [[ ${files[$name]} != - ]]; then
    python3 - "$work/src" "${files[$name]}" "${finds[$name]}" "${replaces[$name]}" <<'EOF' || fail "case $name: edit not applied"
import pathlib
import sys

copy, name, find, replace = sys.argv[1:]
path = pathlib.Path(copy, name)
text = path.read_text()
count = text.count(find)
if count != 1:
    sys.exit(f"{name}: find text occurs {count} times")
path.write_text(text.replace(find, replace))
EOF
  fi

  case_start=$SECONDS
  tests/fold/prove.sh -b "$work/proof" -r "$build/release_1.6" -t "$taps" "$work/src" > "$work/prove.out" 2>&1 || true
  got="missing"
  detail=""
  [[ -s $work/proof/verdict ]] && read -r got detail < "$work/proof/verdict"
  if [[ $got == "${verdicts[$name]}" ]] && grep -Eq -- "${patterns[$name]}" <<< "$detail"; then
    result=expected
    as_expected=$(( as_expected + 1 ))
  else
    result=UNEXPECTED
  fi
  results+=("$(printf "%-12s %-8s %-10s %-10s %6s  %s" "$name" "${verdicts[$name]}" "$got" "$result" \
    "$(( SECONDS - case_start ))" "$detail")")
done

# ------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------

printf "%-12s %-8s %-10s %-10s %6s  %s\n" case expected got result wall_s detail
printf "%s\n" "${results[@]}"
echo "wall time: $(( SECONDS - start )) s"
[[ $as_expected -eq ${#names[@]} ]] || fail "$(( ${#names[@]} - as_expected )) of ${#names[@]} cases not as expected"
echo "FOLD CASES PASS: ${#names[@]} of ${#names[@]} as expected"
