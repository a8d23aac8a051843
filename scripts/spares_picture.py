#!/usr/bin/env python3
# ============================================================
# spares_picture.py  The spare groups over the final layout
# ============================================================
"""Draw the die, the SRAMs, the control registers and the spare groups.

Each group is drawn as the box of its cells, ring groups in another
colour, with the 100 um diamond (Manhattan radius) around its centre, and
each control register of flow/spares.json as a dot. Runs under a Python
with the klayout module ($PYTHON_EXE).
"""
import argparse
import json
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError as error:
    print(f"spares_picture: no klayout module: {error}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    die = None
    units = 1000.0
    comps = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = [v / units for v in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name, master, x, y = match.groups()
                comps.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if die is None or not comps:
        print(f"spares_picture: no DIEAREA or COMPONENTS in {path}")
        sys.exit(1)
    return die, comps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="flow/spares.json")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    sizes = lef_sizes(args.lef)
    die, comps = read_def(args.def_file)
    prefix = plan["name_prefix"] + "_"
    control = [re.compile(p) for p in plan["control_registers"]]
    register = re.compile(plan["register_masters"])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index, 0) for index, name in
              enumerate(["die", "sram", "control", "group", "ring", "reach"], start=1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    groups = {}
    for name, master, x, y in comps:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if master.startswith("RM_"):
            top.shapes(layers["sram"]).insert(db.DBox(x, y, x + w, y + h))
        elif name.startswith(prefix):
            group = re.match(rf"({re.escape(prefix)}x\d+_y\d+)_", name)
            if group:
                box = groups.setdefault(group.group(1), [x, y, x + w, y + h, False])
                box[0], box[1] = min(box[0], x), min(box[1], y)
                box[2], box[3] = max(box[2], x + w), max(box[3], y + h)
                box[4] = box[4] or "_ringflop_" in name
        elif register.match(master) and any(p.search(name) for p in control):
            cx, cy = x + w / 2, y + h / 2
            top.shapes(layers["control"]).insert(db.DBox(cx - 3, cy - 3, cx + 3, cy + 3))
    if not groups:
        print("spares_picture: no spare groups in the layout")
        return 1
    radius = plan["control_radius_um"]
    for lx, ly, ux, uy, ring in groups.values():
        cx, cy = (lx + ux) / 2, (ly + uy) / 2
        top.shapes(layers["ring" if ring else "group"]).insert(db.DBox(cx - 12, cy - 12, cx + 12, cy + 12))
        diamond = db.DPolygon([db.DPoint(cx - radius, cy), db.DPoint(cx, cy + radius),
                               db.DPoint(cx + radius, cy), db.DPoint(cx, cy - radius)])
        top.shapes(layers["reach"]).insert(diamond)

    colours = {1: (0x202020, 0x808080, 0), 2: (0x505050, 0x909090, 0), 3: (0xe0c000, 0xe0c000, 0),
               4: (0x3080ff, 0x3080ff, 0), 5: (0xff4040, 0xff4040, 0), 6: (0x40a040, 0x40a040, 1)}
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    cursor = view.begin_layers()
    while not cursor.at_end():
        props = cursor.current()
        fill, frame, hollow = colours[props.source_layer]
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 1 if hollow else 0
        view.set_layer_properties(cursor, props)
        cursor.next()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 40
    view.save_image(args.png, args.width, height)
    print(f"spares_picture: {len(groups)} groups, {sum(g[4] for g in groups.values())} ring groups, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
