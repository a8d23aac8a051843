#!/usr/bin/env bash
# ============================================================
# run.sh  Bench runs against mutants of release 1.6's lines
# ============================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

usage() {
  echo "usage: tests/mutants/count_ready_revision/run.sh [-b BUILD] [-j JOBS] [-m MUTANTS] [-r \"RUN ...\"] [SOURCE]"
  echo "SOURCE holds rtl/, tb/ and the bench cases, the checkout by default"
}

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *)  echo "$PWD/$1" ;;
  esac
}

build=$root/build/checks/mutants/count_ready_revision
jobs=4
list=$here/mutants.tsv
runs="clip_count clip_sequence collisions reset_main reset_ring underrun workload"
source=$root
while [[ $# -gt 0 ]]; do
  case $1 in
    -b)        build=$(absolute "$2"); shift 2 ;;
    -j)        jobs=$2; shift 2 ;;
    -m)        list=$(absolute "$2"); shift 2 ;;
    -r)        runs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*)        usage; exit 2 ;;
    *)         source=$(absolute "$1"); shift ;;
  esac
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || { usage; exit 2; }
cd "$root"

fail() {
  echo "MUTANTS FAIL: $1"
  exit 1
}

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

for tool in verilator python3 timeout bc; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for path in rtl/files.f tests/run_bench.sh tests/cases/params.hex tb/elmvale_dpd_tb.sv; do
  [[ -e $source/$path ]] || fail "$source has no $path"
done
[[ -f $list ]] || fail "no mutant list $list"
[[ -x $root/tests/fold/prove.sh ]] || fail "no fold proof in $root/tests/fold"

names=()
declare -A files finds replaces
while IFS=$'\t' read -r name file find replace description || [[ -n $name ]]; do
  [[ -z $name || $name == \#* ]] && continue
  [[ -n $description ]] || fail "mutant $name: fewer than five fields"
  [[ $name =~ ^[a-z0-9_]+$ && $name != original ]] || fail "mutant name '$name'"
  [[ -z ${files[$name]+set} ]] || fail "mutant $name listed twice"
  names+=("$name")
  files[$name]=$file
  finds[$name]=$find
  replaces[$name]=$replace
done < "$list"
[[ ${#names[@]} -gt 0 ]] || fail "no mutants in $list"

# ------------------------------------------------------------
# One mutant
# ------------------------------------------------------------

# Every outcome goes to the work folder's verdict file, so the job
# itself always ends with 0.
mutate() {
  local name=$1
  local work=$build/$name
  local start=$SECONDS
  local bench=$work/bench
  local status=0
  local failed

  rm -rf "$work"
  mkdir -p "$work"
  verdict() { echo "$1 $(( SECONDS - start )) ${2:-}" > "$work/verdict"; }

  mkdir -p "$work/src/tests"
  cp -r "$source/rtl" "$source/tb" "$work/src/"
  cp "$source/tests/run_bench.sh" "$work/src/tests/"
  ln -s "$source/tests/cases" "$work/src/tests/cases"
  chmod -R u+w "$work/src"

  # Edit
  if [[ $name != original ]]; then
    if ! python3 - "$work/src" "${files[$name]}" "${finds[$name]}" "${replaces[$name]}" > "$work/edit.log" 2>&1 <<'EOF'
import pathlib
import sys

copy, name, find, replace = sys.argv[1:]
find = find.replace("\\n", "\n")
replace = replace.replace("\\n", "\n")
path = pathlib.Path(copy, name)
if not name.startswith("rtl/") or not path.is_file():
    sys.exit(f"{name}: no such RTL file")
if find == replace:
    sys.exit("find and replace are the same text")
text = path.read_text()
count = text.count(find)
if count != 1:
    sys.exit(f"{name}: find text occurs {count} times")
path.write_text(text.replace(find, replace))
EOF
    then
      verdict "not-applied" "$(tail -1 "$work/edit.log")"
      return 0
    fi
  fi

  # Build
  if ! (cd "$work/src" && BENCH_BUILD=$bench BENCH_QUICK=1 tests/run_bench.sh --build-only) \
      > "$work/build.out" 2>&1; then
    verdict "not-built" "see $work/build.out"
    return 0
  fi

  # Runs
  # shellcheck disable=SC2086
  (cd "$work/src" && BENCH_BUILD=$bench BENCH_QUICK=1 timeout 1800 tests/run_bench.sh $runs) \
    > "$work/bench.out" 2>&1 || status=$?
  rm -rf "$bench/obj"

  failed=$(awk '$2 == "FAIL" {print $1}' "$work/bench.out" | paste -sd, -)
  if [[ $status -eq 124 ]]; then
    verdict "killed" "timeout${failed:+ after $failed}"
  elif [[ $(awk '$2 == "pass" || $2 == "FAIL"' "$work/bench.out" | wc -l) -ne $(wc -w <<< "$runs") ]]; then
    verdict "not-run" "see $work/bench.out"
  elif [[ $status -ne 0 && -n $failed ]]; then
    verdict "killed" "$failed"
  elif [[ $status -eq 0 && -z $failed && $name == original ]]; then
    verdict "survived"
  elif [[ $status -eq 0 && -z $failed ]]; then
    # A mutant that every run passes goes to the fold proof, which kills
    # it with a difference or a tie pair fault (exit 1) and nothing else.
    status=0
    "$root/tests/fold/prove.sh" -b "$work/fold" -r "$build/release_1.6" "$work/src" > "$work/fold.out" 2>&1 \
      || status=$?
    if [[ $status -eq 1 ]]; then
      verdict "killed" "fold proof: $(cat "$work/fold/verdict")"
    else
      verdict "survived" "fold proof exit $status"
    fi
  else
    verdict "not-run" "exit $status, see $work/bench.out"
  fi
  return 0
}

# ------------------------------------------------------------
# Jobs
# ------------------------------------------------------------

# The unmutated copy runs first as the control, because a verdict
# means nothing unless that copy passes every run and the fold proof.
# That proof also makes the copy of release 1.6 that the others share.
mkdir -p "$build"
start=$SECONDS
"$root/tests/fold/prove.sh" -b "$build/original_fold" -r "$build/release_1.6" "$source" > "$build/original_fold.out" 2>&1 \
  || fail "the fold proof fails on the unmutated copy, see $build/original_fold.out"
echo "mutants: ${#names[@]} from $list, $jobs at a time"
echo "source:  $source"
echo "runs:    $runs"

running=0
for name in original "${names[@]}"; do
  mutate "$name" &
  running=$(( running + 1 ))
  if [[ $running -ge $jobs ]]; then
    wait -n || true
    running=$(( running - 1 ))
  fi
done
wait

# ------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------

killed=0
by_proof=0
survived=0
broken=0
printf "%-16s %-12s %7s  %s\n" mutant verdict wall_s runs
for name in original "${names[@]}"; do
  result=missing wall= detail=
  if [[ -s $build/$name/verdict ]]; then
    read -r result wall detail < "$build/$name/verdict"
  fi
  if [[ $name == original ]]; then
    [[ $result == survived ]] && result=passed
  fi
  printf "%-16s %-12s %7s  %s\n" "$name" "$result" "${wall:--}" "${detail:-}"
  case $name:$result in
    original:passed) ;;
    original:*)      broken=$(( broken + 1 )) ;;
    *:killed)        killed=$(( killed + 1 ))
                     if [[ $detail == "fold proof:"* ]]; then by_proof=$(( by_proof + 1 )); fi ;;
    *:survived)      survived=$(( survived + 1 )) ;;
    *)               broken=$(( broken + 1 )) ;;
  esac
done
echo "wall time: $(( SECONDS - start )) s"

total=${#names[@]}
if [[ $killed -eq $total && $broken -eq 0 ]]; then
  echo "MUTANTS PASS: $killed of $total killed, $(( killed - by_proof )) by the bench and $by_proof by the fold proof"
else
  fail "$killed of $total killed, $survived survived, $broken not applied, built or run (the control included)"
fi
