#!/usr/bin/env bash
# ============================================================
# prove.sh  Current lane against its release 1.2 copy
# ============================================================
# Proves, for each lane index, that rtl/dpd_lane.sv and the release 1.2
# copy dpd_lane_1_2.sv give equal outputs in every cycle from reset, and
# that four broken copies of the current lane fail: the rounding constant
# changed, the sum gate or the result gate closed one cycle early (so a
# stale value stays), and the clip flag taken from I alone. Exits non-zero
# unless every lane proof passes and every broken copy fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/release_proofs
cd "$root"

usage() {
  echo "usage: tests/release_proofs/prove.sh [-b BUILD] [-j JOBS] [LANE ...]"
  echo "names: lanes 0 to 7, broken_round, broken_sum_gate, broken_result_gate, broken_clip (default: all)"
}

build=${RELEASE_PROOFS_BUILD:-build/checks/release_proofs}
jobs=4
names=()
while [[ $# -gt 0 ]]; do
  case $1 in
    -b)         build=$2; shift 2 ;;
    -j)         jobs=$2; shift 2 ;;
    -h|--help)  usage; exit 0 ;;
    *)          names+=("$1"); shift ;;
  esac
done
[[ ${#names[@]} -gt 0 ]] || names=(0 1 2 3 4 5 6 7 broken_round broken_sum_gate broken_result_gate broken_clip)

for tool in yosys sby z3 python3; do
  command -v "$tool" > /dev/null || { echo "prove.sh: $tool not found"; exit 1; }
done

elaborate() {
  local lane_file=$1 side=$2 lane=$3 work=$4
  yosys -m slang -q -l "$work/$side.yosys.log" -p "
    read_slang --top dpd_lane -G LANE=$lane -G TAPS=4 rtl/dpd_clock_gate.sv tests/mutants/sg13g2_slgcp_1.sv $lane_file
    hierarchy -top dpd_lane
    proc
    flatten
    opt_clean
    memory_collect
    memory_map
    opt_clean
    select -assert-none t:\$mem_v2 t:\$memrd* t:\$memwr* t:\$dlatch*
    rename dpd_lane dpd_lane_$side
    write_json $work/$side.raw.json"
}

# One proof: lane index, current lane file, task, work folder
prove() {
  local lane=$1 current=$2 task=$3 work=$4
  elaborate "$here/dpd_lane_1_2.sv" gold "$lane" "$work"
  elaborate "$current" mutant "$lane" "$work"
  python3 tests/mutants/formal_model.py "$work/gold.raw.json" "$work/mutant.raw.json" "$work" "" > "$work/model.log"
  # Each sample register and its flag load together, so the flag is
  # set exactly when the sample is not zero.
  python3 - "$work" <<'PY'
import re, sys
work = sys.argv[1]
ports = re.findall(r"gold_(r_\w+?)_nonzero\b", open(f"{work}/registers.vh").read())
with open(f"{work}/flags.vh", "w") as f:
    for stem in sorted(set(ports)):
        f.write(f"always @* assert (gold_{stem}_nonzero == (gold_{stem}_sample != 0));\n")
    if not ports:
        sys.exit("prove.sh: no sample flags found")
PY
  cp "$here/lane.sby" "$here/lane_miter.sv" "$work/"
  (cd "$work" && sby -f lane.sby "$task" > sby.log 2>&1) || true
  awk '{print $1}' "$work/lane_$task/status" 2>/dev/null || echo ERROR
}

run_one() {
  local name=$1 work=$build/$1 start result
  rm -rf "$work"
  mkdir -p "$work"
  start=$(date +%s)
  if [[ $name == broken_* ]]; then
    local edit
    case $name in
      broken_round)        edit="s/26'sd512/26'sd511/" ;;
      broken_sum_gate)     edit="s/(|product_valid | sum_valid)/(|product_valid)/" ;;
      broken_result_gate)  edit="s/(sum_valid | result_valid)/(sum_valid)/" ;;
      broken_clip)         edit="s/result_clipped <= saturated_i | saturated_q;/result_clipped <= saturated_i;/" ;;
      *)                   echo "$name ERROR unknown broken copy"; return 1 ;;
    esac
    sed "$edit" rtl/dpd_lane.sv > "$work/dpd_lane_broken.sv"
    if cmp -s rtl/dpd_lane.sv "$work/dpd_lane_broken.sv"; then
      printf "%-18s %-8s %8d\n" "$name" "ERROR" 0
      return 1
    fi
    result=$(prove 0 "$work/dpd_lane_broken.sv" broken "$work")
  else
    result=$(prove "$name" rtl/dpd_lane.sv equal "$work")
  fi
  printf "%-18s %-8s %8d\n" "$name" "$result" $(( $(date +%s) - start ))
}

export -f run_one prove elaborate
export build here

printf "%-18s %-8s %8s\n" name result wall_s
results=$(printf "%s\n" "${names[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}' | sort)
echo "$results"

failed=0
while read -r name result _; do
  if [[ $name == broken_* ]]; then
    [[ $result == FAIL ]] || { echo "prove.sh: $name did not fail its proof ($result)"; failed=1; }
  else
    [[ $result == PASS ]] || failed=1
  fi
done <<< "$results"
[[ $(wc -l <<< "$results") -eq ${#names[@]} ]] || failed=1
exit $failed
