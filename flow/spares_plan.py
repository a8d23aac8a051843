#!/usr/bin/env python3
# ============================================================
# spares_plan.py  Spare-cell groups over the standard-cell area
# ============================================================
"""Place the spare groups of flow/spares.json on the placed design.

Reads the geometry that flow/spares.tcl writes from the database (rows,
SRAMs, hard blockages, regions, control and ring registers) and writes
the groups: a staggered lattice whose step bounds the distance from any
point of the placeable area to a group centre, pruned where SRAMs leave
a lattice point without area to serve, then groups added where the area
or a control register is still beyond its radius. Every group sits on
free rows clear of SRAMs, halos, regions and read bands.

Outputs: the plan as JSON (the insertion record that the spare check
reads), a Tcl file that spares.tcl sources, and a short report.
"""
import argparse
import json
import math
import re
import sys

import numpy as np


def fail(message):
    print(f"spares_plan: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------
# Group contents
# ------------------------------------------------------------

def group_cells(plan, lib_widths, ring):
    """Cells of one group as (kind, index, master) and the tie loads."""
    cells = []
    for kind, master, count in plan["group_kinds"]:
        for index in range(count):
            cells.append((kind, index, master))
    if ring:
        for kind, master, count in plan["ring_kinds"]:
            for index in range(count):
                cells.append((kind, index, master))
    return cells


def tied_inputs(plan, master_pins, cells):
    """(kind, index, pin) of every input to tie: logic inputs, flop data and
    clock gate enables."""
    flop_pins = plan["flop_pins"]
    loose = plan.get("unconnected_inputs", {})
    loads = []
    for kind, index, master in cells:
        pins = master_pins.get(master)
        if pins is None:
            fail(f"no pins of {master}")
        for pin in pins["inputs"]:
            if pin in loose.get(master, []):
                continue
            if pins["flop"] and pin in (flop_pins["clock"], flop_pins["reset"]):
                continue
            loads.append((kind, index, pin))
    return loads


def pack_rows(items, row_count):
    """Widest first into row_count rows, each into the emptiest row."""
    rows = [[] for _ in range(row_count)]
    widths = [0.0] * row_count
    for item in sorted(items, key=lambda item: (-item[1], item[0])):
        at = min(range(row_count), key=lambda r: (widths[r], r))
        rows[at].append(item)
        widths[at] += item[1]
    return rows, widths


# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

def blocked_intervals(rows, boxes, clear):
    """For each row, the x intervals that a box covers (y overlap open)."""
    blocked = [[] for _ in rows]
    for lx, ly, ux, uy in boxes:
        for index, (y, x0, x1, height, _orient) in enumerate(rows):
            if y + height <= ly + 1e-6 or y >= uy - 1e-6:
                continue
            blocked[index].append((lx - clear, ux + clear))
    return blocked


def free_mask(xs, width, row, intervals):
    y, x0, x1, height, _orient = row
    ok = (xs >= x0 - 1e-6) & (xs + width <= x1 + 1e-6)
    for lo, hi in intervals:
        ok &= (xs + width <= lo + 1e-6) | (xs >= hi - 1e-6)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="flow/spares.json")
    parser.add_argument("--geometry", required=True, help="JSON from spares.tcl")
    parser.add_argument("--json", required=True, help="plan and insertion record")
    parser.add_argument("--tcl", required=True, help="groups for spares.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    geo = json.load(open(args.geometry))

    site = geo["site_width"]
    rows = sorted(geo["rows"], key=lambda row: (row[0], row[1]))
    if not rows:
        fail("no rows")
    height = rows[0][3]
    widths = geo["master_widths"]
    master_pins = geo["master_pins"]

    # Group envelope: the logic in two rows, and a third for the clock
    # gate, the ring flop and the tie that serves only them.
    tie_kind, tie_master = plan["tie_kind"]
    per_tie = plan["tie_loads"]
    third = set(plan["third_row"])

    def arrange(cells):
        loads = tied_inputs(plan, master_pins, cells)
        ties = [loads[at:at + per_tie] for at in range(0, len(loads), per_tie)]
        low, high = [], []
        for kind, index, master in cells:
            (high if kind in third else low).append((f"{kind}_{index}", widths[master], master))
        for index, served in enumerate(ties):
            row = high if all(kind in third for kind, _, _ in served) else low
            row.append((f"{tie_kind}_{index}", widths[tie_master], tie_master))
        rows, _ = pack_rows(low, 2)
        return rows + [sorted(high, key=lambda item: (-item[1], item[0]))], loads

    clk_cells = group_cells(plan, widths, False)
    ring_cells = group_cells(plan, widths, True)
    clk_rows, clk_loads = arrange(clk_cells)
    ring_rows, ring_loads = arrange(ring_cells)
    envelope_w = math.ceil(max(sum(item[1] for item in line) for line in clk_rows + ring_rows) / site) * site
    if envelope_w > plan["row_width_um"] + 1e-6:
        fail(f"group rows of {envelope_w:.2f} um exceed {plan['row_width_um']} um")
    envelope_rows = 3
    envelope_h = envelope_rows * height

    # --------------------------------------------------------
    # Candidate places and area samples
    # --------------------------------------------------------

    clear = plan["keep_clear_um"]
    hard = geo["macros"] + geo["blockages"] + geo["fixed"]
    blocked = blocked_intervals(rows, hard + geo["regions"], clear)
    blocked_hard = blocked_intervals(rows, hard, 0.0)

    # A place is a stack of row segments, one above the other, that all
    # hold the envelope clear of SRAMs, halos, regions and fixed cells.
    by_y = {}
    for index, row in enumerate(rows):
        by_y.setdefault(int(round(row[0] * 1000)), []).append(index)
    step = 10 * site
    candidates = []   # (x, stack of row indices)
    for index, row in enumerate(rows):
        stack = [index]
        for k in range(1, envelope_rows):
            above = [j for j in by_y.get(int(round((row[0] + k * height) * 1000)), [])
                     if rows[j][1] < row[2] and rows[j][2] > row[1]]
            if not above:
                break
            stack.append(max(above, key=lambda j: min(rows[j][2], row[2]) - max(rows[j][1], row[1])))
        if len(stack) < envelope_rows:
            continue
        x_lo = max(rows[j][1] for j in stack)
        x_hi = min(rows[j][2] for j in stack)
        if x_hi - x_lo < envelope_w:
            continue
        xs = x_lo + step * np.arange(int((x_hi - envelope_w - x_lo) / step) + 1)
        # Also the last place flush with the row end.
        xs = np.unique(np.append(xs, x_lo + math.floor((x_hi - envelope_w - x_lo) / site + 1e-6) * site))
        ok = np.ones(len(xs), dtype=bool)
        for j in stack:
            ok &= free_mask(xs, envelope_w, rows[j], blocked[j])
        for x in xs[ok]:
            candidates.append((float(x), tuple(stack)))
    if not candidates:
        fail("no free place for a group")
    cand_x = np.array([c[0] for c in candidates])
    cand_y = np.array([rows[c[1][0]][0] for c in candidates])
    cand_cx = cand_x + envelope_w / 2
    cand_cy = cand_y + envelope_h / 2

    sample_step = plan["sample_step_um"]
    sx, sy = [], []
    for index, row in enumerate(rows):
        y, x0, x1, row_h, _orient = row
        xs = np.arange(x0 + sample_step / 2, x1, sample_step)
        ok = np.ones(len(xs), dtype=bool)
        for lo, hi in blocked_hard[index]:
            ok &= (xs < lo) | (xs > hi)
        sx.append(xs[ok])
        sy.append(np.full(int(ok.sum()), y + row_h / 2))
    sx = np.concatenate(sx)
    sy = np.concatenate(sy)

    # Control registers by name; ring registers by the clock port that
    # drives them.
    patterns = [re.compile(pattern) for pattern in plan["control_registers"]]
    registers = [r for r in geo["registers"] if not r[0].startswith(plan["name_prefix"] + "_")]
    control = [(name, x, y) for name, x, y, _port in registers if any(p.search(name) for p in patterns)]
    ring = [(name, x, y) for name, x, y, port in registers if port == "ring_clk"]
    unclocked = [name for name, _x, _y, port in registers if port not in plan["domains"]]
    if unclocked:
        fail(f"{len(unclocked)} registers on no clock port, {unclocked[0]} first")
    if not control:
        fail("no control registers matched")
    cx = np.array([c[1] for c in control])
    cy = np.array([c[2] for c in control])
    rx = np.array([c[1] for c in ring])
    ry = np.array([c[2] for c in ring])

    radius = plan["radius_um"] - plan["plan_margin_um"]
    control_radius = plan["control_radius_um"] - plan["control_plan_margin_um"]

    # --------------------------------------------------------
    # Selection
    # --------------------------------------------------------

    chosen = []          # candidate indices
    taken = np.zeros(len(candidates), dtype=bool)

    def take(index):
        chosen.append(index)
        near = (np.abs(cand_y - cand_y[index]) < envelope_h - 1e-3) & \
               (np.abs(cand_x - cand_x[index]) < envelope_w + clear)
        taken[near] = True

    def nearest_free(x, y):
        distance = np.abs(cand_cx - x) + np.abs(cand_cy - y)
        distance[taken] = np.inf
        best = int(np.argmin(distance))
        return best if np.isfinite(distance[best]) else None

    def distances(px, py, picks):
        if not picks:
            return np.full(len(px), np.inf)
        gx = cand_cx[picks][None, :]
        gy = cand_cy[picks][None, :]
        out = np.empty(len(px))
        for lo in range(0, len(px), 20000):
            hi = lo + 20000
            out[lo:hi] = (np.abs(px[lo:hi, None] - gx) + np.abs(py[lo:hi, None] - gy)).min(axis=1)
        return out

    # Staggered lattice: rows one step apart, places two steps apart along
    # a row and shifted by one step on alternate rows, so that every point
    # lies within one step (Manhattan) of a lattice place.
    core_lx, core_ly, core_ux, core_uy = geo["core"]
    lattice_step = plan["lattice_step_um"]
    lattice = []
    ny = int(math.ceil((core_uy - core_ly) / lattice_step)) + 1
    y_start = core_ly + ((core_uy - core_ly) - (ny - 1) * lattice_step) / 2
    nx = int(math.ceil((core_ux - core_lx) / (2 * lattice_step))) + 2
    x_start = core_lx + ((core_ux - core_lx) - (nx - 1) * 2 * lattice_step) / 2
    for j in range(ny):
        y = y_start + j * lattice_step
        offset = lattice_step if j % 2 else 0.0
        for i in range(-1, nx + 1):
            x = x_start + offset + 2 * i * lattice_step
            if core_lx - lattice_step / 2 <= x <= core_ux + lattice_step / 2:
                lattice.append((max(core_lx, min(core_ux, x)), max(core_ly, min(core_uy, y))))
    snapped = []
    for x, y in lattice:
        best = nearest_free(x, y)
        if best is None:
            continue
        snapped.append((abs(cand_cx[best] - x) + abs(cand_cy[best] - y), best))
        take(best)
    lattice_count = len(chosen)

    # Area repair: the uncovered sample with the lowest y, then x, gets the
    # free place within reach that covers most of what is uncovered.
    def cover_repair(px, py, reach, label):
        added = 0
        while True:
            d = distances(px, py, chosen)
            open_ = np.nonzero(d > reach)[0]
            if not len(open_):
                return added
            first = open_[np.lexsort((px[open_], py[open_]))[0]]
            near = (np.abs(cand_cx - px[first]) + np.abs(cand_cy - py[first]) <= reach) & ~taken
            options = np.nonzero(near)[0]
            if not len(options):
                fail(f"{label}: point ({px[first]:.1f}, {py[first]:.1f}) has no free place within {reach:.0f} um")
            ox = px[open_][None, :]
            oy = py[open_][None, :]
            gain = ((np.abs(cand_cx[options][:, None] - ox) + np.abs(cand_cy[options][:, None] - oy)) <= reach).sum(axis=1)
            take(int(options[int(np.argmax(gain))]))
            added += 1

    area_added = cover_repair(sx, sy, radius, "area")

    # Prune: a lattice group whose samples all lie within reach of another
    # group is dropped, most displaced from its lattice point first.
    order = [best for _, best in sorted(snapped, key=lambda item: (-item[0], item[1]))]
    pruned = 0
    for best in order:
        rest = [c for c in chosen if c != best]
        mine = (np.abs(sx - cand_cx[best]) + np.abs(sy - cand_cy[best])) <= radius
        if mine.any() and (distances(sx[mine], sy[mine], rest) > radius).any():
            continue
        chosen.remove(best)
        pruned += 1
    taken[:] = False
    for index in list(chosen):
        chosen.remove(index)
        take(index)

    control_added = cover_repair(cx, cy, control_radius, "control") if len(cx) else 0

    # --------------------------------------------------------
    # Groups
    # --------------------------------------------------------

    groups = []
    for pick in sorted(chosen, key=lambda c: (cand_cy[c], cand_cx[c])):
        ex, ey = float(cand_cx[pick]), float(cand_cy[pick])
        is_ring = bool(len(rx)) and bool(((np.abs(rx - ex) + np.abs(ry - ey)) <= control_radius).any())
        stack = candidates[pick][1]
        x0 = float(cand_x[pick])
        layout = ring_rows if is_ring else clk_rows
        # The group's centre is that of the box of its cells, which the
        # spare check measures from; its name carries it in whole um.
        lines = [(rows[stack[k]], line) for k, line in enumerate(layout)]
        gx = x0 + max(sum(item[1] for item in line) for _, line in lines) / 2
        gy = lines[0][0][0] + len(lines) * height / 2
        base = f"{plan['name_prefix']}_x{int(round(gx))}_y{int(round(gy))}"
        cells = []
        for row, line in lines:
            x = x0
            for key, width, master in line:
                cells.append({"name": f"{base}_{key}", "master": master, "x": round(x, 3),
                              "y": round(row[0], 3), "orient": row[4]})
                x += width
        loads = ring_loads if is_ring else clk_loads
        ties = {}
        for at, (kind, index, pin) in enumerate(loads):
            tie = f"{base}_{tie_kind}_{at // per_tie}"
            ties.setdefault(tie, []).append([f"{base}_{kind}_{index}", pin])
        flops = {f"{base}_flop_0": "clk"}
        if is_ring:
            flops[f"{base}_ringflop_0"] = "ring_clk"
        gate = plan["clock_gate"]
        gates = {f"{base}_{gate['kind']}_0": {"domain": gate["domain"],
                                               "flops": [f"{base}_{kind}_0" for kind in gate["flops"]]}}
        names = {cell["name"] for cell in cells}
        for tie, pins in ties.items():
            if tie not in names or any(inst not in names for inst, _ in pins):
                fail(f"{base}: tie plan names a cell that the group lacks")
        for name, entry in gates.items():
            if name not in names or any(flop not in flops for flop in entry["flops"]):
                fail(f"{base}: clock gate plan names a cell that the group lacks")
        groups.append({"name": base, "ring": is_ring, "centre": [round(gx, 3), round(gy, 3)],
                       "cells": cells, "ties": ties, "flops": flops, "gates": gates})

    # --------------------------------------------------------
    # Figures
    # --------------------------------------------------------

    centres = np.array([group["centre"] for group in groups])

    def nearest(px, py):
        out = np.empty(len(px))
        for lo in range(0, len(px), 20000):
            hi = lo + 20000
            out[lo:hi] = (np.abs(px[lo:hi, None] - centres[None, :, 0])
                          + np.abs(py[lo:hi, None] - centres[None, :, 1])).min(axis=1)
        return out

    area_d = nearest(sx, sy)
    control_d = nearest(cx, cy) if len(cx) else np.zeros(0)
    spare_area = sum(widths[cell["master"]] * height for group in groups for cell in group["cells"])
    cell_count = sum(len(group["cells"]) for group in groups)
    # Utilization as the outline check takes it, cells and SRAMs over the
    # core, at global placement (before repair and the trees).
    std_area = geo["std_area"] + geo["macro_area"]
    free_area = geo["core_area"]
    figures = {
        "groups": len(groups),
        "ring_groups": sum(group["ring"] for group in groups),
        "lattice_places": len(lattice),
        "lattice_groups": lattice_count,
        "pruned": pruned,
        "area_added": area_added,
        "control_added": control_added,
        "spare_cells": cell_count,
        "spare_area_um2": round(spare_area, 1),
        "placed_utilization_without_pct": round(100 * std_area / free_area, 2),
        "placed_utilization_with_pct": round(100 * (std_area + spare_area) / free_area, 2),
        "worst_area_distance_um": round(float(area_d.max()), 1),
        "worst_control_distance_um": round(float(control_d.max()), 1) if len(control_d) else 0.0,
        "control_registers": len(control),
        "ring_registers": len(ring),
    }
    record = {"plan": "flow/spares.json", "figures": figures, "envelope": [envelope_w, envelope_rows],
              "clock_gate": plan["clock_gate"], "groups": groups}
    with open(args.json, "w") as out:
        json.dump(record, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write("# Written by flow/spares_plan.py from flow/spares.json; sourced by flow/spares.tcl.\n")
        out.write("set ::spare_groups {}\n")
        for group in groups:
            cells = " ".join("{%s %s %.3f %.3f %s}" % (c["name"], c["master"], c["x"], c["y"], c["orient"])
                             for c in group["cells"])
            ties = " ".join("{%s {%s}}" % (tie, " ".join("{%s %s}" % (i, p) for i, p in pins))
                            for tie, pins in group["ties"].items())
            flops = " ".join("{%s %s}" % (name, domain) for name, domain in group["flops"].items())
            gates = " ".join("{%s %s {%s}}" % (name, entry["domain"], " ".join(entry["flops"]))
                             for name, entry in group["gates"].items())
            out.write("lappend ::spare_groups {%s {%s} {%s} {%s} {%s}}\n" % (group["name"], cells, ties, flops,
                                                                             gates))

    with open(args.report, "w") as out:
        for key, value in figures.items():
            out.write(f"{key:28s} {value}\n")
    for key, value in figures.items():
        print(f"spares_plan: {key:28s} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
