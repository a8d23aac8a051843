#!/usr/bin/env bash
# ============================================================
# prove.sh  Equivalence proofs of surviving mutants against RTL
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
cd "$root"

usage() {
  echo "usage: tests/mutants/prove.sh [-b BUILD] [NAME ...]"
  echo "names: 93 107 observable (default: 93 107)"
}

build=${MUTANTS_BUILD:-build/checks/mutants}
names=()
while [[ $# -gt 0 ]]; do
  case $1 in
    -b)         build=$2; shift 2 ;;
    -h|--help)  usage; exit 0 ;;
    *)          names+=("$1"); shift ;;
  esac
done
[[ ${#names[@]} -gt 0 ]] || names=(93 107)

for tool in yosys sby z3 patch python3; do
  command -v "$tool" > /dev/null || { echo "prove.sh: $tool not found"; exit 1; }
done

# ------------------------------------------------------------
# Mutants
# ------------------------------------------------------------

# name -> module, read_slang parameters, SBY file and task
declare -A module=([93]=dpd_update [107]=dpd_lane [observable]=dpd_lane)
declare -A params=([93]="" [107]="-G LANE=0" [observable]="-G LANE=0")
declare -A job=([93]=update [107]=lane [observable]=lane)
declare -A task=([93]=m93 [107]=m107 [observable]=observable)

# Registers that the mutant may change, left to the miter's invariants
declare -A differ=(
  [93]="capture_read_row out_pick"
  [107]="tap[1].previous.carry_nonzero tap[1].previous.carry_gain tap[1].operand_gain_i
         tap[1].operand_gain_q tap[1].operand_valid sum_valid result_valid dac_active"
  [observable]=""
)

elaborate() {
  local rtl=$1 side=$2 name=$3 work=$4
  yosys -m slang -q -l "$work/$side.yosys.log" -p "
    read_slang --top ${module[$name]} ${params[$name]} $rtl/dpd_clock_gate.sv $here/sg13g2_slgcp_1.sv $rtl/${module[$name]}.sv
    hierarchy -top ${module[$name]}
    proc
    flatten
    opt_clean
    memory_collect
    memory_map
    opt_clean
    select -assert-none t:\$mem_v2 t:\$memrd* t:\$memwr* t:\$dlatch*
    rename ${module[$name]} ${module[$name]}_$side
    write_json $work/$side.raw.json"
}

# ------------------------------------------------------------
# Proofs
# ------------------------------------------------------------

failed=0
printf "%-11s %-8s %8s\n" mutant result wall_s
for name in "${names[@]}"; do
  [[ -n ${module[$name]+set} ]] || { usage; exit 2; }
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work/mutant"
  cp -r rtl "$work/mutant/rtl"
  patch -s -d "$work/mutant" -p1 --batch < "$here/patches/$name.patch"
  if diff -q "rtl/${module[$name]}.sv" "$work/mutant/rtl/${module[$name]}.sv" > /dev/null; then
    echo "prove.sh: patch $name changed nothing"
    exit 1
  fi

  start=$(date +%s)
  elaborate rtl gold "$name" "$work"
  elaborate "$work/mutant/rtl" mutant "$name" "$work"
  python3 "$here/formal_model.py" "$work/gold.raw.json" "$work/mutant.raw.json" "$work" "${differ[$name]}" > "$work/model.log"
  cp "$here/${job[$name]}.sby" "$here/${job[$name]}_miter.sv" "$work/"
  (cd "$work" && sby -f "${job[$name]}.sby" "${task[$name]}" > sby.log 2>&1) || true
  wall=$(( $(date +%s) - start ))

  status=$work/${job[$name]}_${task[$name]}/status
  result=$(awk '{print $1}' "$status" 2>/dev/null || echo ERROR)
  [[ $result == PASS ]] || failed=1
  printf "%-11s %-8s %8d\n" "$name" "$result" "$wall"
done
exit $failed
