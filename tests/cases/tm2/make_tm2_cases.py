#!/usr/bin/env python3
# ============================================================
# make_tm2_cases.py  TopMetal2 layouts for the spacing check
# ============================================================
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)

# Name, expected verdict and rectangles in um (left, bottom, right, top).
CASES = [
    ("near", "fail", [(0, 0, 100, 10), (0, 13, 100, 23)]),
    ("apart", "pass", [(0, 0, 100, 10), (0, 15, 100, 25)]),
    ("short", "pass", [(0, 0, 40, 10), (0, 13, 40, 23)]),
    ("narrow", "pass", [(0, 0, 100, 4), (0, 7, 100, 11)]),
    ("beside_narrow", "fail", [(0, 0, 100, 10), (0, 13, 100, 15)]),
    ("ring", "fail", [(0, 0, 200, 10), (0, 150, 200, 160), (0, 0, 10, 160), (190, 0, 200, 160),
                      (30, 13, 170, 23)]),
]


def write(path, rectangles):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(*TOPMETAL2)
    for rectangle in rectangles:
        top.shapes(layer).insert(db.DBox(*rectangle))
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        print("usage: make_tm2_cases.py OUTPUT_FOLDER")
        return 2
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, verdict, rectangles in CASES:
        path = out / f"{verdict}_{name}.gds"
        write(path, rectangles)
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
