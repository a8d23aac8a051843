#!/usr/bin/env python3
# ============================================================
# make_antenna_case.py  Gate and wire layouts for the antenna check
# ============================================================
import sys
from pathlib import Path

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

GATE_LENGTH = 0.13
GATE_WIDTH = 1.0
WIRE_WIDTH = 0.2

# Name, expected verdict, Metal1 and Metal2 lengths in um, and the layer
# on which a diode joins the gate's net.
CASES = [
    ("long", "fail", 150.0, 100.0, None),
    ("short", "pass", 10.0, 10.0, None),
    ("late_diode", "fail", 150.0, 100.0, "metal2"),
    ("early_diode", "pass", 150.0, 100.0, "metal1"),
    ("margin", "pass", 136.5, 0.0, None),
]


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def make_transistor(layout):
    cell = layout.create_cell("gate")
    box(layout, cell, ACTIV, 0.0, 0.0, 1.0, GATE_WIDTH)
    box(layout, cell, GATPOLY, 0.5 - GATE_LENGTH / 2, -0.18, 0.5 + GATE_LENGTH / 2, 1.18)
    box(layout, cell, GATPOLY, 0.3, 1.18, 0.7, 1.58)
    box(layout, cell, CONT, 0.42, 1.3, 0.58, 1.46)
    return cell


def make_diode(layout):
    cell = layout.create_cell("diode")
    box(layout, cell, ACTIV, 0.0, 0.0, 0.8, 0.8)
    box(layout, cell, CONT, 0.32, 0.32, 0.48, 0.48)
    box(layout, cell, METAL1, 0.2, 0.2, 0.6, 0.6)
    return cell


def write(path, metal1, metal2, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    # Gate in a cell of its own, placed off the origin
    origin = db.DVector(5.0, 5.0)
    top.insert(db.DCellInstArray(make_transistor(layout).cell_index(), db.DTrans(origin)))

    # Metal1 from the gate contact, Metal2 on from its far end
    left = origin.x + 0.4
    bottom = origin.y + 1.28
    end = left + metal1
    reach = end + 1.1 if diode == "metal1" else end
    box(layout, top, METAL1, left, bottom, reach, bottom + WIRE_WIDTH)
    if metal2 > 0:
        box(layout, top, VIA1, end - 0.295, bottom + 0.005, end - 0.105, bottom + 0.195)
        box(layout, top, METAL2, end - 0.3, bottom, end - 0.1 + metal2, bottom + WIRE_WIDTH)

    # Diode beside the far end, on Metal1 or through Via1 from Metal2
    if diode is not None:
        place = db.DTrans(db.DVector(end + 0.5, bottom - 0.3))
        top.insert(db.DCellInstArray(make_diode(layout).cell_index(), place))
        if diode == "metal2":
            box(layout, top, VIA1, end + 0.805, bottom + 0.005, end + 0.995, bottom + 0.195)
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        print("usage: make_antenna_case.py OUTPUT_FOLDER")
        return 2
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, verdict, metal1, metal2, diode in CASES:
        path = out / f"{verdict}_{name}.gds"
        write(path, metal1, metal2, diode)
        gate = GATE_LENGTH * GATE_WIDTH
        print(f"{path}  wire ratio Metal1 {metal1 * WIRE_WIDTH / gate:.1f}"
              f"  Metal1+2 {(metal1 + metal2) * WIRE_WIDTH / gate:.1f}  diode {diode or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
