#!/usr/bin/env python3
# ============================================================
# run_cases.py  Planner of the fix on damaged change lists
# ============================================================
#
#   python3 tests/cases/eco2/run_cases.py RESULTS KIT OUT
#
# RESULTS is release 1.5's results folder (6_final.v, 6_final.def,
# spares_plan.json). Each case changes one entry of flow/eco2.json, and
# the planner must stop on it with its own message; the clean list must
# pass.

import copy
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
PLANNER = ROOT / "flow" / "eco2_plan.py"
CHANGE = ROOT / "flow" / "eco2.json"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def tap_driver(change, name, driver):
    change["taps"][name]["driver"] = driver


def tap_function(change, name, function):
    change["taps"][name]["function"] = function


def join_path(change, name, path):
    change["joins"][name]["path"] = path


def group(change, name):
    change["group"]["name"] = name


# name, edit, words that the planner's message must hold (None: must pass)
CASES = [
    ("clean", lambda change: None, None),
    ("merged_decode", lambda change: (tap_driver(change, "id_select", "u_regs._06276_/Y"),
                                      tap_function(change, "id_select", "~(address == 0x0000)")),
     "which its function does not name"),
    ("wrong_function", lambda change: tap_function(change, "status_select", "address == 0x0035"),
     "differs from address == 0x0035"),
    ("not_driver", lambda change: tap_driver(change, "count_load_n", "u_clip_counter._208_/A"),
     "does not drive"),
    ("memory_join", lambda change: join_path(change, "read_value_12", ["D", "B1"]),
     "return-path registers"),
    ("no_group", lambda change: group(change, "spare_x1_y1"),
     "is not a spare group"),
]


def main():
    if len(sys.argv) != 4:
        print("usage: run_cases.py RESULTS KIT OUT")
        return 2
    results, kit, out = (Path(argument) for argument in sys.argv[1:])
    out.mkdir(parents=True, exist_ok=True)
    base = json.loads(CHANGE.read_text())
    failed = 0
    for name, edit, words in CASES:
        change = copy.deepcopy(base)
        edit(change)
        path = out / f"{name}.json"
        path.write_text(json.dumps(change, indent=2))
        command = [sys.executable, str(PLANNER), "--change", str(path),
                   "--netlist", str(results / "6_final.v"), "--def", str(results / "6_final.def"),
                   "--spares", str(results / "spares_plan.json"),
                   "--lef", str(kit / "lef" / "sg13g2_stdcell.lef"), "--lef", str(kit / "lef" / f"{SRAM}.lef"),
                   "--liberty", str(kit / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"),
                   "--base-sha256", "0" * 64, "--tcl", str(out / f"{name}.tcl"),
                   "--record", str(out / f"{name}_record.json")]
        run = subprocess.run(command, capture_output=True, text=True)
        message = (run.stderr.strip().splitlines() or [""])[-1]
        if words is None:
            good = run.returncode == 0
            verdict = "pass" if run.returncode == 0 else "fail"
        else:
            good = run.returncode == 1 and words in message
            verdict = "fail" if run.returncode else "pass"
        wanted = "pass" if words is None else "fail"
        print(f"{name:16s} {'ok ' if good else 'BAD'}  {verdict}, wanted {wanted}: {message or run.stdout.splitlines()[0]}")
        failed += not good
    print(f"run_cases: {'PASS' if not failed else 'FAIL'}, {len(CASES) - failed} of {len(CASES)} verdicts as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
