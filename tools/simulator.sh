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

# A netlist with the kit's cell models and their specify blocks, the
# delays and timing checks annotated from SDF at the typical values,
# from a random start of every flop. Violations of timing checks are
# written to a report and do not change values. Arguments: work folder,
# top module, instance path of the netlist, SDF files separated by
# commas and read in that order, violation report, then sources and
# plusargs.
simulate_netlist_timed() {
  local work=$1
  local top=$2
  local scope=$3
  local sdfs=$4
  local report=$5
  shift 5
  local annotation=()
  local sdf
  IFS=, read -r -a files <<< "$sdfs"
  for sdf in "${files[@]}"; do
    annotation+=(-sdf "typ:$scope=$sdf")
  done
  poppy sim --top "$top" --cache "$work/cache" --threads 4 -initreg random:1 +neg_tchk -sdf_port_wires \
    "${annotation[@]}" -tchk_report "$report" "$@"
}

# The pulse limit of every cell path of the given cell types at zero,
# so that the paths pass every pulse (transport delay). Wires keep their
# inertial delay. Arguments: the file to write, then the cell types.
write_transport_sdf() {
  local file=$1
  shift
  {
    echo '(DELAYFILE (SDFVERSION "3.0") (DIVIDER .) (TIMESCALE 1ns)'
    local cell
    for cell in "$@"; do
      echo " (CELL (CELLTYPE \"$cell\") (INSTANCE *) (DELAY (PATHPULSEPERCENT (0) (0))))"
    done
    echo ')'
  } > "$file"
}
