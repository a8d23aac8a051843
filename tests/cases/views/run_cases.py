#!/usr/bin/env python3
# ============================================================
# run_cases.py  Broken hand-off views that the views check must fail
# ============================================================
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

DESIGN = "elmvale_dpd"
ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "scripts" / "check_views.sh"


# ------------------------------------------------------------
# Edits of a view
# ------------------------------------------------------------

def pin_block(text, name):
    match = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no PIN {name} in the LEF")
    return match


def move_pin_west(text):
    block = pin_block(text, "dac_i[0]")

    def to_west(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  0 {y0:g} {x1 - x0:g} {y1:g} ;"

    moved = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", to_west, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def add_spare_pin(text):
    block = pin_block(text, "dac_i[0]")
    spare = block.group(0).replace("dac_i[0]", "spare_out")
    return text[:block.end()] + spare + text[block.end():]


def strap_on_topmetal2(text):
    block = pin_block(text, "VDD")
    strapped = block.group(0).replace("    PORT\n", "    PORT\n      LAYER TopMetal2 ;\n        RECT  100 100 110 1800 ;\n", 1)
    return text[:block.start()] + strapped + text[block.end():]


def rename_liberty_pin(text):
    return replace_once(text, 'pin("modem_start")', 'pin("modem_begin")')


def longer_period(text):
    return replace_once(text, "-period 8.0128", "-period 8.128")


def unknown_reference_pin(text):
    return re.sub(r"-reference_pin \[get_pins \{[^}]+\}\]", "-reference_pin [get_pins {u_ring_node.missing/CLK}]",
                  text, count=1)


def drop_diode(text):
    statement = re.search(r"^ sg13g2_antennanp \S+ \(.*?\);\n", text, re.M | re.S)
    if not statement:
        raise SystemExit("no antenna diode in the netlist")
    return text[:statement.start()] + text[statement.end():]


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"'{old}' is not in the view exactly once")
    return text.replace(old, new)


def gds(top, lower):
    def write(path):
        lef = (path.parent / f"{DESIGN}.lef").read_text()
        width, height = (float(size) for size in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(top)
        cell.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, width, height - lower))
        layout.write(str(path))
    return write


# ------------------------------------------------------------
# Cases
# ------------------------------------------------------------

# Name, parts of the check, view, edit (None leaves the view out, a
# path takes that file, a callable on a path writes a new one) and a
# message that the check must print.
CASES = [
    ("missing_lib", "abstract", f"{DESIGN}_fast.lib", None, "missing or empty view"),
    ("pin_west", "abstract", f"{DESIGN}.lef", move_pin_west, "LEF pin dac_i[0]: on west, stated east"),
    ("pin_unstated", "abstract", f"{DESIGN}.lef", add_spare_pin, "LEF pin spare_out: no edge is stated"),
    ("strap_tm2", "abstract", f"{DESIGN}.lef", strap_on_topmetal2, "LEF pin VDD: shape on TopMetal2"),
    ("liberty_pin", "abstract", f"{DESIGN}_fast.lib", rename_liberty_pin, "Liberty fast pins"),
    ("sdc_procedure", "sdc", f"{DESIGN}_func.sdc", ROOT / "constraints" / f"{DESIGN}_func.sdc",
     "leans on the port-budget procedure"),
    ("sdc_period", "timing", f"{DESIGN}_func.sdc", longer_period, "timing func slow setup"),
    ("sdc_pin", "timing", f"{DESIGN}_shift.sdc", unknown_reference_pin, "timing shift slow: Warning"),
    ("gds_outline", "gds", f"{DESIGN}.gds", gds(DESIGN, 0.1), "GDS boundary box"),
    ("gds_top", "gds", f"{DESIGN}.gds", gds(f"{DESIGN}_top", 0.0), "GDS: top cells"),
    ("netlist_diode", "gds", f"{DESIGN}.v", drop_diode,
     f"{DESIGN}.v: GDS cells missing from the netlist: 1 (ANTENNA_"),
    ("powered_diode", "gds", f"{DESIGN}_powered.v", drop_diode,
     f"{DESIGN}_powered.v: GDS cells missing from the netlist: 1 (ANTENNA_"),
]


def build(views, folder, view, edit):
    folder.mkdir(parents=True, exist_ok=True)
    for path in folder.iterdir():
        path.unlink()
    for path in views.iterdir():
        if path.name != view:
            (folder / path.name).symlink_to(path)
    if edit is None:
        return
    if isinstance(edit, Path):
        (folder / view).write_text(edit.read_text())
    elif view.endswith(".gds"):
        edit(folder / view)
    else:
        (folder / view).write_text(edit((views / view).read_text()))


def main():
    if len(sys.argv) != 5:
        print("usage: run_cases.py VIEWS REFERENCE FINAL_TIMING OUTPUT_FOLDER")
        return 2
    views, reference, final_timing, out = (Path(argument).resolve() for argument in sys.argv[1:])
    rows = []
    for name, parts, view, edit, message in CASES:
        case = out / name
        build(views, case / "views", view, edit)
        environment = dict(os.environ, VIEWS_OUT=str(case / "check"), VIEWS_PARTS=parts)
        start = time.time()
        run = subprocess.run([str(CHECK), str(case / "views"), str(reference), str(final_timing)],
                             env=environment, capture_output=True, text=True)
        seconds = time.time() - start
        (case / "check.log").write_text(run.stdout + run.stderr)
        printed = message in run.stdout
        verdict = "fails as it must" if run.returncode != 0 and printed else "WRONG"
        rows.append((name, parts, run.returncode, printed, seconds, verdict))
        print(f"{name:13s} {parts:9s} exit {run.returncode}  message {'found' if printed else 'MISSING'}"
              f"  {seconds:5.1f} s  {verdict}")
        if verdict == "WRONG":
            print("\n".join(f"    {line}" for line in run.stdout.splitlines()[-12:]))
    wrong = [row for row in rows if row[5] == "WRONG"]
    print(f"{len(rows) - len(wrong)} of {len(rows)} cases fail as they must")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
