#!/usr/bin/env python3
# ============================================================
# run_cases.py  Outline check on its hand-written layouts
# ============================================================
#
#   python3 tests/cases/outline/run_cases.py KIT

import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts" / "check_outline.py"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Case, verdict, and the line the check must print for it
CASES = [
    ("good.def",    "pass", "OUTLINE PASS"),
    ("edge.def",    "pass", "OUTLINE PASS"),
    ("square.def",  "fail", "OUTLINE FAIL die aspect 1.0000"),
    ("aspect.def",  "fail", "OUTLINE FAIL die aspect 1.3850"),
    ("sparse.def",  "fail", "OUTLINE FAIL utilization 31.17%"),
    ("below.def",   "fail", "OUTLINE FAIL utilization 60.76%"),
    ("above.def",   "fail", "OUTLINE FAIL utilization 63.18%"),
    ("unknown.def", "fail", "OUTLINE FAIL cannot measure: cell sg13g2_nosuch_1 is in no LEF"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: run_cases.py KIT")
        return 2
    lef = Path(sys.argv[1]) / "lef"
    lefs = []
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", f"{SRAM}.lef"):
        lefs += ["--lef", str(lef / name)]

    failures = 0
    for case, verdict, expected in CASES:
        path = HERE / case
        if not path.exists():
            print(f"{case:12s} FAIL  no such case")
            failures += 1
            continue
        result = subprocess.run([sys.executable, str(CHECK), "--def", str(path)] + lefs,
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        verdicts = [line for line in lines if line.startswith(("OUTLINE PASS", "OUTLINE FAIL"))]

        # A traceback exits 1 as a failing check does, so it is caught here.
        got = {0: "pass", 1: "fail"}.get(result.returncode, "crash")
        if result.stderr.strip() or not verdicts:
            got = "crash"
        ok = got == verdict and any(line.startswith(expected) for line in verdicts)
        shown = verdicts[0] if verdicts else (result.stderr.strip().splitlines() or ["no output"])[-1]
        print(f"{case:12s} {'ok  ' if ok else 'FAIL'}  {got}, wanted {verdict}: {shown}")
        failures += not ok

    print("run_cases: " + ("FAIL" if failures else f"PASS, all {len(CASES)} verdicts as expected"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
