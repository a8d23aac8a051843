#!/usr/bin/env bash
# ============================================================
# equivalence.sh  eqcheck of a flow netlist against the RTL
# ============================================================
# Usage: equivalence.sh FOLDER NETLIST STAGES TAPS RTL_LIST KIT
set -euo pipefail

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
taps=$4
list=$(realpath "$5")
kit=$(realpath "$6")
root=$(dirname "$(dirname "$list")")

cells=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
mapfile -t rtl < <(grep -v '^\s*\(#\|$\)' "$list" | sed "s|^|$root/|")

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------

# The RTL ties the scan outputs low and the layout stitches the chains
# to them, so both sides lose those outputs; scan_en is held low below.
gatesyn ref --top elmvale_dpd -G "TAPS=$taps" --lib "$cells" --lib "$sram" \
    --remove-port scan_out --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1 \
    || { tail -20 ref.log; exit 1; }

sed -e '/^ *scan_out,$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' "$netlist" > in/netlist.v
if grep -q 'output .*scan_out' in/netlist.v; then
    echo "scan_out is still an output of the netlist copy"
    exit 1
fi
cp -r "$stages" in/stages

# ------------------------------------------------------------
# Job
# ------------------------------------------------------------

# Two clocks need control_rule off: glitches and crossings between them
# are left to the sign-off checks. Without the resets no relation between
# the registers was found, and the RTL's full_case and x need dont_care.
cat > in/job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'elmvale_dpd'
verilog_design2_top: 'elmvale_dpd'
liberty_files: ['$cells', '$sram']
mode: replace
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a pass; 2 is no answer, which a real fault can end as.
eqcheck --config in/job.yaml
