#!/usr/bin/env python3
# ============================================================
# check_power.py  Standard-cell power of the three workloads
# ============================================================
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "elmvale_dpd_power_tb"
SCOPE = "elmvale_dpd_power_tb.bench.dut"
WINDOWS = ("idle", "data", "full")
SIMULATION_S = 900
TIMING_S = 1800


class PowerError(Exception):
    pass


# ------------------------------------------------------------
# Workload runs
# ------------------------------------------------------------

def simulate(work, netlist, saif, start_ps, plusargs, log):
    command = ["bash", "-c", 'source tools/simulator.sh && simulate_netlist_activity "$@"', "_",
               str(work), TOP, str(saif), SCOPE, str(start_ps),
               "-f", "tests/power/netlist_bench.f", str(netlist), "+test=workload", *plusargs]
    with open(log, "w") as stream:
        try:
            subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=SIMULATION_S)
        except subprocess.TimeoutExpired:
            raise PowerError(f"simulation over {SIMULATION_S} s, see {log}")
    return Path(log).read_text()


def windows_of(text, log):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        raise PowerError(f"the workload run does not pass on the netlist, see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+_(?:start|end)_ns) ([\d.]+)$", text, re.M))
    windows = {}
    for window in WINDOWS:
        try:
            start = float(figures[f"{window}_start_ns"])
            end = float(figures[f"{window}_end_ns"])
        except KeyError:
            raise PowerError(f"the workload run prints no {window} window, see {log}")
        if end <= start:
            raise PowerError(f"the {window} window ends before it starts")
        windows[window] = (start, end)
    return windows


# ------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------

def analyze(out, layout_def, spef):
    environment = dict(os.environ,
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR",
                                                   f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2"),
                       POWER_DEF=str(layout_def), POWER_SPEF=str(spef or ""),
                       POWER_SDC=str(ROOT / "constraints/elmvale_dpd_func.sdc"),
                       POWER_OUT=str(out), POWER_SCOPE=SCOPE, POWER_WINDOWS=" ".join(WINDOWS))
    log = out / "power.log"
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4",
                                     str(ROOT / "scripts/check_power.tcl")],
                                    cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMING_S)
        except subprocess.TimeoutExpired:
            raise PowerError(f"power analysis over {TIMING_S} s, see {log}")
    text = log.read_text()
    if result.returncode != 0:
        raise PowerError(f"power analysis failed (exit {result.returncode}), see {log}")

    power = {}
    for window in WINDOWS:
        coverage = re.search(rf"^ACTIVITY {window} [\d.]+ ns (\d+) of (\d+) nets$", text, re.M)
        if not coverage:
            raise PowerError(f"no activity read for the {window} window, see {log}")
        annotated, total = int(coverage.group(1)), int(coverage.group(2))
        if annotated < 0.99 * total:
            raise PowerError(f"{window}: activity for {annotated} of {total} nets only")
        try:
            groups = json.loads((out / f"{window}.json").read_text())
            power[window] = {
                "total": groups["Total"]["total"],
                "macro": groups["Macro"]["total"],
                "pad": groups["Pad"]["total"],
                "clock": groups["Clock"]["total"],
                "nets": (annotated, total),
            }
        except (OSError, ValueError, KeyError) as error:
            raise PowerError(f"{window}: power report not read: {error}")
        power[window]["cells"] = power[window]["total"] - power[window]["macro"] - power[window]["pad"]
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--spef", help="typical-corner SPEF; without it wires are estimated from the placement")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--idle-max", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--data-max", type=float, default=45.0, help="percent of full load")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    limits = {"idle": args.idle_max, "data": args.data_max}
    try:
        inputs = [Path(args.netlist).resolve(), Path(args.def_file).resolve()]
        if args.spef:
            inputs.append(Path(args.spef).resolve())
        for path in inputs:
            if not path.is_file():
                raise PowerError(f"no file {path}")
        netlist, layout_def = inputs[:2]
        spef = inputs[2] if args.spef else None

        # The first run gives the windows and must pass; each window
        # then runs again, with activity from its start to its end.
        log = out / "workload.log"
        windows = windows_of(simulate(out, netlist, "-", 0, [], log), log)
        for window, (start, end) in windows.items():
            log = out / f"{window}.log"
            text = simulate(out, netlist, out / f"{window}.saif", round(start * 1000),
                            [f"+power_stop_ns={end}"], log)
            if not re.search(r"^POWER WINDOW END", text, re.M):
                raise PowerError(f"the {window} run did not reach the window's end, see {log}")
        power = analyze(out, layout_def, spef)
    except PowerError as error:
        print(f"POWER FAIL cannot measure: {error}")
        return 1

    print(f"parasitics  {spef.name if spef else 'placement estimate'}")
    print(f"{'window':8} {'from_ns':>10} {'to_ns':>10} {'cells_mW':>10} {'clock_mW':>10} "
          f"{'sram_mW':>10} {'share':>8} {'limit':>8}")
    full = power["full"]["cells"]
    faults = []
    for window in WINDOWS:
        start, end = windows[window]
        share = 100.0 * power[window]["cells"] / full
        limit = limits.get(window)
        print(f"{window:8} {start:10.1f} {end:10.1f} {power[window]['cells'] * 1e3:10.3f} "
              f"{power[window]['clock'] * 1e3:10.3f} {power[window]['macro'] * 1e3:10.3f} "
              f"{share:7.1f}% {f'{limit:.0f}%' if limit else '':>8}")
        if limit is not None and share > limit:
            faults.append(f"{window} power is {share:.1f}% of full load, over {limit:.0f}%")
    for fault in faults:
        print(f"POWER FAIL {fault}")
    if faults:
        return 1
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
