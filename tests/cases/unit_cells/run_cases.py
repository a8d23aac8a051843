#!/usr/bin/env python3
# ============================================================
# run_cases.py  Cases of the unit cell-count check
# ============================================================
#
# Writes tables that differ from the committed one and netlists that can't
# be counted, into a build folder, and runs scripts/check_unit_cells.py on
# each. The committed table must pass; every case must fail.
#
#   python3 tests/cases/unit_cells/run_cases.py NETLIST TABLE OUT

import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[3] / "scripts" / "check_unit_cells.py"


def rows(table):
    return [line for line in table.splitlines() if line and not line.startswith("#") and line != "unit,cells"]


def scaled(table, unit, factor):
    lines = []
    for line in table.splitlines():
        if line.startswith(unit + ","):
            name, cells = line.split(",")
            line = f"{name},{round(int(cells) * factor)}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def run(netlist, table):
    result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(netlist), "--table", str(table)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""


def main():
    if len(sys.argv) != 4:
        print(__doc__ or "usage: run_cases.py NETLIST TABLE OUT")
        return 2
    netlist, table_path, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    table = table_path.read_text()
    lane = rows(table)[6].split(",")[0]
    text = netlist.read_text()
    body = text.split("endmodule")[0]

    tables = {
        "one unit 6% more": scaled(table, lane, 1.06),
        "one unit 6% fewer": scaled(table, lane, 0.94),
        "one unit missing": table.replace(next(r for r in rows(table) if r.startswith(lane + ",")) + "\n", ""),
        "an extra unit": table + "u_extra,100\n",
        "an unparsed line": table + "u_extra 100\n",
        "no units": "unit,cells\n",
    }
    netlists = {
        "netlist cut short": body,
        "netlist without cells": "module elmvale_dpd(clk);\n  input clk;\nendmodule\n",
    }

    failures = 0
    code, last = run(netlist, table_path)
    print(f"{'committed table':24s} {'PASS' if code == 0 else 'FAIL'}  {last}")
    if code != 0:
        failures += 1
    for name, content in tables.items():
        path = out / (name.replace(" ", "_").replace("%", "pct") + ".csv")
        path.write_text(content)
        code, last = run(netlist, path)
        print(f"{name:24s} {'fails' if code else 'PASSES'}  {last}")
        failures += code == 0
    for name, content in netlists.items():
        path = out / (name.replace(" ", "_") + ".v")
        path.write_text(content)
        code, last = run(path, table_path)
        print(f"{name:24s} {'fails' if code else 'PASSES'}  {last}")
        failures += code == 0
    print("run_cases: " + ("FAIL" if failures else "PASS, the committed table passes and every case fails"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
