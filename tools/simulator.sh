# ============================================================
# simulator.sh  Simulator commands for the project's own checks
# ============================================================

# Four-state event simulation with the simulator's own engine.
# Arguments: work folder, top module, then sources, defines and plusargs.
simulate_four_state() {
  local work=$1
  local top=$2
  shift 2
  poppy sim --top "$top" --cache "$work/cache" --threads 4 "$@"
}
