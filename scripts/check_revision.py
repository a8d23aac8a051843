#!/usr/bin/env python3
# ============================================================
# check_revision.py  Revision tie pairs on a layout
# ============================================================
import argparse
import re
import sys
from pathlib import Path

BITS   = 8
REACH  = 20.0     # um, pair centre to the centre of the gate it feeds
PREFIX = "u_regs.u_revision.u_bit"
OUTPUT = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
SIDE   = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}


class RevisionError(Exception):
    pass


# ------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    for master in SIDE.values():
        if master not in sizes:
            raise RevisionError(f"no size for {master} in the LEF files")
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise RevisionError(f"{path}: no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement.startswith("-")]
    if len(statements) != int(match.group(1)):
        raise RevisionError(f"{path}: {name} lists {match.group(1)} entries but holds {len(statements)}")
    return statements


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise RevisionError(f"{path}: no UNITS")
    scale = int(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        fields = statement.split()
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    nets = {}
    pins = {}
    for statement in section(text, "NETS", path):
        head = statement.split("+", 1)[0]
        name = head.split()[1]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = members
        for inst, pin in members:
            pins[(inst, pin)] = name
    return components, nets, pins


# ------------------------------------------------------------
# Pairs
# ------------------------------------------------------------

def centre(cell, sizes):
    width, height = sizes[cell["master"]]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["x"] + width / 2, cell["y"] + height / 2


def check_pairs(components, nets, pins, sizes, revision):
    rows = []
    value = 0
    for bit in range(BITS):
        cells = {}
        for side, master in SIDE.items():
            name = f"{PREFIX}{bit}_{side}"
            cell = components.get(name)
            if cell is None:
                raise RevisionError(f"bit {bit}: {name} is missing")
            if cell["master"] != master:
                raise RevisionError(f"bit {bit}: {name} is a {cell['master']}, not a {master}")
            if cell["status"] != "FIXED":
                raise RevisionError(f"bit {bit}: {name} is {cell['status']}, not FIXED")
            cells[side] = (name, cell)

        high, low = cells["high"][1], cells["low"][1]
        abutted = (high["y"] == low["y"] and high["orient"] == low["orient"]
                   and abs(high["x"] + sizes[SIDE["high"]][0] - low["x"]) < 1e-6)
        if not abutted:
            raise RevisionError(f"bit {bit}: the pair is not side by side (high at {high['x']:.3f} {high['y']:.3f} "
                                f"{high['orient']}, low at {low['x']:.3f} {low['y']:.3f} {low['orient']})")

        drivers = []
        for side, (name, cell) in cells.items():
            net = pins.get((name, OUTPUT[cell["master"]]))
            loads = [member for member in nets.get(net, []) if member[0] != name] if net else []
            if loads:
                drivers.append((side, net, loads))
        if len(drivers) != 1:
            raise RevisionError(f"bit {bit}: {len(drivers)} cells of the pair drive a load, not one")
        side, net, loads = drivers[0]
        if len(loads) != 1 or loads[0][0] == "PIN":
            raise RevisionError(f"bit {bit}: net {net} has {len(loads)} loads, not one gate pin")
        load = components.get(loads[0][0])
        if load is None or load["x"] is None or load["master"] not in sizes:
            raise RevisionError(f"bit {bit}: load {loads[0][0]} is not a placed cell of the LEF files")
        if load["master"] in SIDE.values():
            raise RevisionError(f"bit {bit}: net {net} feeds the tie cell {loads[0][0]}")
        value |= (side == "high") << bit
        high_x, high_y = centre(high, sizes)
        low_x, low_y = centre(low, sizes)
        load_x, load_y = centre(load, sizes)
        distance = abs(load_x - (high_x + low_x) / 2) + abs(load_y - (high_y + low_y) / 2)
        if distance > REACH:
            raise RevisionError(f"bit {bit}: the pair lies {distance:.1f} um from {loads[0][0]}, beyond {REACH:.0f} um")
        rows.append((bit, side, net, f"{loads[0][0]}/{loads[0][1]}", high["x"], high["y"], distance))

    if revision is not None and value != revision:
        raise RevisionError(f"the pairs give revision 0x{value:02X}, not 0x{revision:02X}")
    return value, rows


def main():
    parser = argparse.ArgumentParser(description="Check the revision tie pairs of a final layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--revision", type=lambda text: int(text, 0), help="expected ID[7:0]")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        components, nets, pins = read_def(args.def_path)
        value, rows = check_pairs(components, nets, pins, sizes, args.revision)
    except (RevisionError, OSError) as error:
        print(f"revision check: FAIL: {error}")
        return 1

    print(f"{'bit':<4} {'drives':<6} {'net':<18} {'load':<28} {'x_um':>10} {'y_um':>10} {'load_um':>8}")
    for bit, side, net, load, x, y, distance in rows:
        print(f"{bit:<4} {side:<6} {net:<18} {load:<28} {x:>10.3f} {y:>10.3f} {distance:>8.3f}")
    print(f"revision check: PASS: 8 pairs side by side and fixed, revision 0x{value:02X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
