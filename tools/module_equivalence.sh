#!/usr/bin/env bash
# ============================================================
# module_equivalence.sh  eqcheck of one module across two RTL trees
# ============================================================
# Usage: module_equivalence.sh FOLDER MODULE PARAMETERS CLOCKS GOLDEN_LIST CANDIDATE_LIST KIT
set -euo pipefail

work=$(realpath -m "$1")
module=$2
read -r -a parameters <<< "$3"
read -r -a clocks <<< "$4"
golden_list=$(realpath "$5")
candidate_list=$(realpath "$6")
kit=$(realpath "$7")
budget=${EQUIVALENCE_BUDGET_S:-600}

cells=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

sources() {
    local root
    root=$(dirname "$(dirname "$1")")
    grep -v '^\s*\(#\|$\)' "$1" | sed "s|^|$root/|"
}
mapfile -t golden_rtl < <(sources "$golden_list")
mapfile -t candidate_rtl < <(sources "$candidate_list")

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ------------------------------------------------------------
# Candidate netlist
# ------------------------------------------------------------

# The design rules of tools/synth.tcl that decide register names and
# polarity, without its constraints. Tie cells and clock gates that the
# RTL instantiates stay, unread ones included, for the tie pair check.
{
    echo "set_thread_count 4"
    echo "read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf*} $cells"
    echo "read_liberty $sram"
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity -keep_macros"
    echo "set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port"
    echo "read_rtl -top $module ${parameters[*]/#/-parameter } ${candidate_rtl[*]}"
    for clock in "${clocks[@]}"; do
        echo "create_clock -period 8 [get_ports $clock]"
    done
    echo "set_dont_touch [get_cells -hierarchical -filter \"ref_name =~ sg13g2_tie* || ref_name == sg13g2_slgcp_1\"]"
    echo "synthesize -effort low -stages in/stages"
    echo "write_netlist -flat -paths in/netlist.v"
} > synth.tcl
gatesyn synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 3; }

# ------------------------------------------------------------
# References
# ------------------------------------------------------------

parameter_flags=()
for parameter in "${parameters[@]}"; do
    parameter_flags+=(-G "$parameter")
done
reference() {
    local side=$1
    shift
    gatesyn ref --top "$module" "${parameter_flags[@]}" --lib "$cells" --lib "$sram" \
        --findings "in/${side}_findings.txt" -o "in/$side.v" "$@" > "ref_$side.log" 2>&1 \
        || { tail -20 "ref_$side.log"; exit 3; }
}
reference golden "${golden_rtl[@]}"
reference candidate "${candidate_rtl[@]}"

# ------------------------------------------------------------
# Proofs
# ------------------------------------------------------------

# Registers are paired by name and compared from any state, so each
# proof is symmetric and the two chain through the common netlist. A
# reset-to-one register is built as a reset-to-zero flop holding the
# complement, which needs polarity either, and that in turn plain
# controls. An x of a reference must then agree for every value.
clock_list=$(printf "'%s', " "${clocks[@]}")
for side in golden candidate; do
    cat > "in/$side.yaml" <<EOF
input_paths:
  - ['in/$side.v', 'in/$side.v.boxes']
  - ['in/netlist.v', 'in/$side.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['$cells', '$sram']
registers: paired
polarity: either
controls: plain
coarse_cells: true
clock: [${clock_list%, }]
hints: ['in/stages']
budget_wall_s: $budget
threads: 4
report_json: '$side.json'
log_file: '$side.log'
EOF
done

# Exit 0 alone is a proof; 2 is no answer, which a real fault can end as.
: > verdicts.txt
for side in golden candidate; do
    status=0
    timeout $(( budget + 120 )) eqcheck --config "in/$side.yaml" > "$side.out" 2>&1 || status=$?
    points=$(python3 - "$side.json" <<'EOF' 2>/dev/null || true
import json
import sys

report = json.load(open(sys.argv[1]))
print(" ".join(entry["golden"] for entry in report["comparison"]["differences"]))
EOF
)
    echo "$side $status $points" >> verdicts.txt
    grep -h "Verdict:" "$side.out" | sed 's/^.*Verdict: //' | cut -c1-200 || true
done

if awk '$2 == 1 {found = 1} END {exit !found}' verdicts.txt; then
    exit 1
elif ! awk '$2 != 0 {exit 1}' verdicts.txt; then
    exit 2
fi
