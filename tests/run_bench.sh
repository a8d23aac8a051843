#!/usr/bin/env bash
# ============================================================
# run_bench.sh  Build the top-level bench and run its runs
# ============================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench/rtl}
period_ns=${BENCH_PERIOD_NS:-8.0128}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

declare -A plusargs=(
  [workload]="+test=workload"
  [pass]="+test=pass"
  [delay]="+test=delay"
  [collisions]="+test=collisions"
  [reset_main]="+test=reset_main"
  [reset_ring]="+test=reset_ring"
  [reset_both]="+test=reset_both +verilator+rand+reset+2 +verilator+seed+5"
  [underrun]="+test=underrun"
  [saturation]="+test=saturation"
  [store]="+test=store"
  [clip_count]="+test=clip_count"
  [clip_sequence]="+test=clip_sequence"
)
order="workload pass delay collisions reset_main reset_ring reset_both underrun saturation store clip_count clip_sequence"

usage() {
  echo "usage: tests/run_bench.sh [--build-only] [run ...]"
  echo "       BENCH_TAPS=N tests/run_bench.sh [--build-only]"
  echo "runs: $order"
}

build_only=0
runs=()
for arg in "$@"; do
  case $arg in
    --build-only) build_only=1 ;;
    -h|--help)    usage; exit 0 ;;
    *)            [[ -n ${plusargs[$arg]+set} ]] || { usage; exit 2; }; runs+=("$arg") ;;
  esac
done
[[ ${#runs[@]} -gt 0 ]] || read -r -a runs <<< "$order"

# BENCH_TAPS=N builds a copy of the RTL whose top has TAPS = N by
# default, in the build folder, and runs w_reads alone, since the case
# files are made for one TAPS and w_reads needs none.
files=rtl/files.f
if [[ -n ${BENCH_TAPS:-} ]]; then
  [[ $BENCH_TAPS =~ ^[0-9]+$ ]] || { echo "BENCH_TAPS must be a number"; exit 2; }
  build=$build/taps$BENCH_TAPS
  mkdir -p "$build/rtl"
  cp rtl/*.sv "$build/rtl/"
  sed -i -E "s/^(\s*parameter int\s+TAPS\s*=\s*)[0-9]+/\1$BENCH_TAPS/" "$build/rtl/elmvale_dpd.sv"
  grep -Eq "^\s*parameter int\s+TAPS\s*=\s*$BENCH_TAPS," "$build/rtl/elmvale_dpd.sv" \
    || { echo "no TAPS default found in rtl/elmvale_dpd.sv"; exit 1; }
  sed "s|^rtl/|$build/rtl/|" rtl/files.f > "$build/rtl/files.f"
  files=$build/rtl/files.f
  plusargs[w_reads]="+test=w_reads"
  runs=(w_reads)
fi

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------

# BENCH_QUICK=1 compiles without optimization: a build in half a
# minute instead of three, and runs about three times slower.
optimize=()
[[ ${BENCH_QUICK:-0} -eq 0 ]] || optimize=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

mkdir -p "$build"
verilator --binary --timing -j 4 "${optimize[@]}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module elmvale_dpd_tb --Mdir "$build/obj" -o elmvale_dpd_tb \
  -f "$files" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.sv \
  tb/models/sg13g2_tie.sv \
  tb/elmvale_dpd_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
[[ $build_only -eq 0 ]] || exit 0

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------

failed=0
printf "%-12s %-6s %12s %10s\n" run result sim_us wall_s
for name in "${runs[@]}"; do
  log=$build/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/elmvale_dpd_tb" ${plusargs[$name]} +period_ns=$period_ns > "$log" 2>&1 || true
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  sim=$(grep -o 'NOTE [a-z_]*: [0-9]* ring accesses, [0-9]* clk cycles, [0-9.]* us' "$log" | awk '{print $(NF-1)}' || true)
  if [[ $(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf "%-12s %-6s %12s %10.1f\n" "$name" "$result" "${sim:--}" "$wall"
done
exit $failed
