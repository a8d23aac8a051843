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

# A gate-level netlist with the kit's cell models, without specify
# blocks, from unknown flops. Arguments as above.
simulate_netlist() {
  local work=$1
  local top=$2
  shift 2
  poppy sim --top "$top" --cache "$work/cache" --threads 4 -nospecify "$@"
}

# The same from a random start of every flop, writing the switching
# activity of one scope as SAIF from a start time until the run ends.
# Arguments: work folder, top module, SAIF file ("-" for none), scope
# as a dotted path, start in ticks of the simulation precision, then
# sources and plusargs.
simulate_netlist_activity() {
  local work=$1
  local top=$2
  local saif=$3
  local scope=$4
  local start=$5
  shift 5
  local activity=()
  [[ $saif == - ]] || activity=(--activity "$saif" --activity-scope "$scope" --activity-from "$start")
  poppy sim --top "$top" --cache "$work/cache" --threads 4 -nospecify -initreg random:1 "${activity[@]}" "$@"
}
