#!/usr/bin/env python3
# ============================================================
# check_outline.py  Utilization and aspect ratio of a layout
# ============================================================
import argparse
import re
import sys
from pathlib import Path

UTILIZATION       = 62.0     # percent, cells and SRAMs over core, no fill
TOLERANCE         = 1.0      # percentage points
ASPECT            = 1.4      # die width over height
ASPECT_TOLERANCE  = 0.01


class OutlineError(Exception):
    pass


# ------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------

def read_lef(paths):
    sites = {}
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise OutlineError(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1).split())
    if not macros:
        raise OutlineError("no macro found in the LEF files")
    return sites, macros


# ------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------

def read_def(path, sites):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise OutlineError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise OutlineError(f"{path}: rows missing or not understood")
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise OutlineError(f"{path}: site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        columns, lines = int(columns), int(lines)
        right = x + (columns - 1) * int(step_x) / scale + width
        top = y + (lines - 1) * int(step_y) / scale + height
        core = [min(core[0], x), min(core[1], y), max(core[2], right), max(core[3], top)]

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise OutlineError(f"{path}: no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise OutlineError(f"{path}: component not understood: {statement[:80]}")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise OutlineError(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    return die, core, masters


# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

def measure(die, core, masters, macros):
    cells = fill = 0
    cell_area = macro_area = 0.0
    for master in masters:
        if master not in macros:
            raise OutlineError(f"cell {master} is in no LEF")
        area, kind = macros[master]
        if kind[0] == "BLOCK":
            macro_area += area
        elif kind[0] == "CORE" and "SPACER" in kind:
            fill += 1
        elif kind[0] == "CORE":
            cells += 1
            cell_area += area
        else:
            raise OutlineError(f"cell {master} of class {' '.join(kind)} is neither a core cell nor a block")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {
        "die_um": (die[2] - die[0], die[3] - die[1]),
        "core_um": (core[2] - core[0], core[3] - core[1]),
        "cells": cells,
        "fill": fill,
        "cell_area": cell_area,
        "macro_area": macro_area,
        "core_area": core_area,
        "utilization": 100.0 * (cell_area + macro_area) / core_area,
        "die_aspect": (die[2] - die[0]) / (die[3] - die[1]),
        "core_aspect": (core[2] - core[0]) / (core[3] - core[1]),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    args = parser.parse_args()

    try:
        sites, macros = read_lef(args.lef)
        die, core, masters = read_def(args.def_file, sites)
        figures = measure(die, core, masters, macros)
    except (OSError, OutlineError) as error:
        print(f"OUTLINE FAIL cannot measure: {error}")
        return 1

    print(f"die                {figures['die_um'][0]:.2f} x {figures['die_um'][1]:.2f} um")
    print(f"core               {figures['core_um'][0]:.2f} x {figures['core_um'][1]:.2f} um")
    print(f"standard cells     {figures['cells']}  ({figures['fill']} fill cells left out)")
    print(f"cell area          {figures['cell_area']:.0f} um2")
    print(f"SRAM area          {figures['macro_area']:.0f} um2")
    print(f"core area          {figures['core_area']:.0f} um2")
    print(f"utilization        {figures['utilization']:.2f}%  (target {UTILIZATION} +/- {TOLERANCE})")
    print(f"die aspect         {figures['die_aspect']:.4f}  (target {ASPECT} +/- {ASPECT_TOLERANCE})")
    print(f"core aspect        {figures['core_aspect']:.4f}")

    faults = []
    if abs(figures["utilization"] - UTILIZATION) > TOLERANCE:
        faults.append(f"utilization {figures['utilization']:.2f}% is off {UTILIZATION} +/- {TOLERANCE}")
    if abs(figures["die_aspect"] - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"die aspect {figures['die_aspect']:.4f} is off {ASPECT} +/- {ASPECT_TOLERANCE}")
    for fault in faults:
        print(f"OUTLINE FAIL {fault}")
    if faults:
        return 1
    print("OUTLINE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
