#!/usr/bin/env python3
# ============================================================
# floorplan.py  Outline and macro plan from the synthesized area
# ============================================================
"""Sizes the die of elmvale_dpd from its synthesized netlist and lays out the
SRAM rows, halos and pin bands that the floorplan hooks apply.

The die is a 1.4:1 rectangle whose core holds the standard cells and the
seven SRAMs at 62% utilization once the design is routed. Routing adds cells
that synthesis does not know of, so the synthesized area is first grown by
the scan swap (counted flop by flop) and by the clock tree, repair and hold
buffers (a fixed share, see GROWTH). A release that keeps an earlier
outline gives its die with --die, and the plan then stops unless the grown
area meets the target's tolerance in it.
"""

import argparse
import json
import math
import re
from pathlib import Path

# ------------------------------------------------------------
# Targets and kit figures
# ------------------------------------------------------------

UTILIZATION  = 0.62      # cells and SRAMs over core, routed, without fill
TOLERANCE    = 0.01      # the outline check's, either side of the target
ASPECT       = 1.4       # die width over height
GROWTH       = 1.070     # tree, repair and hold buffers, measured on release 1.3
MARGIN_X     = 9.60      # die edge to core, 20 sites
MARGIN_Y     = 11.34     # die edge to core, 3 rows
SITE_WIDTH   = 0.48
ROW_HEIGHT   = 3.78
GRID         = 0.005

SRAM_MASTER  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_COUNT   = 7

# Halo on the pin edge of an SRAM: the notes found 40 um enough for rows
# of SRAMs along the core's edges. The other edges face the die edge or a
# neighbour without pins and keep only SIDE_HALO.
PIN_HALO     = 40.0
SIDE_HALO    = 10.0
ROW_GAP      = 20.0      # between SRAMs of one row
CLOCK_GAP    = 10.0      # between the clock pin and the converter bands

# Depth of the band beyond the pin halo that holds an SRAM's read
# registers, and the width of its windows along the pins.
READ_BAND    = 30.0
READ_WINDOW  = 49.0

# The feedback row's westmost SRAM faces the coefficient SRAM across a
# channel that holds its pin halo, its read registers and the store's
# side halo. The wires of its pins under the store leave along the
# channel, and at 80 um global routing overflowed at the store's east
# end at every layer adjustment down to 0.1, so the channel gets 40 um
# of routing room on top.
ROUTE_ROOM   = 40.0
COEF_CHANNEL = PIN_HALO + READ_BAND + SIDE_HALO + ROUTE_ROOM

# The ring, reset and test ports take the north edge from the core's west
# corner to the output row's halo, on Metal2 with at least one free track
# between neighbours. That band, the halo and the row set the narrowest
# core. A design that fills it to less than the target's lower bound stops
# the floorplan.
NORTH_PITCH  = 0.96      # two Metal2 tracks
NORTH_PORTS  = ("rst_n", "ring_", "test_mode", "scan_")

SCAN_TWIN = {
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*area\s*:\s*([\d.]+)', line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def lef_size(path, master):
    text = Path(path).read_text()
    block = text[text.index(f"MACRO {master}"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block).groups()
    return float(width), float(height)


def netlist_cells(path):
    counts = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def netlist_ports(path, top):
    """Bit count of each port of the top module."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"^\s*module\s+{top}\b", line):
                inside = True
            elif inside and re.match(r"^\s*endmodule", line):
                break
            elif inside:
                found = declaration.match(line)
                if found:
                    high, low = found.group(2), found.group(3)
                    ports[found.group(4)] = abs(int(high) - int(low)) + 1 if high else 1
    if not ports:
        raise SystemExit(f"floorplan: no ports of {top} in {path}")
    return ports


# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

def frame(die_width, die_height):
    # The core is the widest whole number of sites that keeps the margin,
    # starting on a site so that cell pins meet the Metal2 tracks.
    core_height = round(die_height - 2 * MARGIN_Y, 3)
    core_width = math.floor((die_width - 2 * MARGIN_X) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    core_x = snap_up((die_width - core_width) / 2, SITE_WIDTH)
    if core_x + core_width > die_width - MARGIN_X + 1e-9:
        core_width -= SITE_WIDTH
    core = [core_x, MARGIN_Y, round(core_x + core_width, 3), round(MARGIN_Y + core_height, 3)]
    return [0.0, 0.0, die_width, die_height], core


def outline(cell_area, sram_area, least_width=0.0):
    core_area = (cell_area + sram_area) / UTILIZATION

    # Core w x h with (w + 2 mx) = ASPECT (h + 2 my).
    a = ASPECT
    b = ASPECT * 2 * MARGIN_Y - 2 * MARGIN_X
    height = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
    width = core_area / height
    if width < least_width:
        width = least_width
        height = (width + 2 * MARGIN_X) / ASPECT - 2 * MARGIN_Y

    # Rows fix the core height, and the die then takes the exact aspect.
    core_height = snap_up(height, ROW_HEIGHT)
    die_height = round(core_height + 2 * MARGIN_Y, 3)
    return frame(snap(ASPECT * die_height, 2 * GRID), die_height)


def on_rows(y, core):
    return round(core[1] + round((y - core[1]) / ROW_HEIGHT) * ROW_HEIGHT, 3)


def plan(cell_area, sram_size, north_ports, kept_die=None):
    sram_width, sram_height = sram_size
    sram_area = SRAM_COUNT * sram_width * sram_height
    row_width = 3 * sram_width + 2 * ROW_GAP
    floor = round(row_width + SIDE_HALO + north_ports * NORTH_PITCH, 3)
    if kept_die:
        die, core = frame(*kept_die)
        planned = (cell_area + sram_area) / ((core[2] - core[0]) * (core[3] - core[1]))
        if abs(planned - UTILIZATION) > TOLERANCE or core[2] - core[0] < floor:
            raise SystemExit(f"floorplan: the kept die {kept_die[0]} x {kept_die[1]} um gives {planned:.2%} "
                             f"against {UTILIZATION:.0%} +/- {TOLERANCE:.0%}, or a core below {floor:.2f} um")
    else:
        die, core = outline(cell_area, sram_area)
    if core[2] - core[0] < floor:
        target = core[2] - core[0]
        die, core = outline(cell_area, sram_area, floor)
        reachable = (cell_area + sram_area) / ((core[2] - core[0]) * (core[3] - core[1]))
        message = (f"the core of {target:.2f} um at {UTILIZATION:.0%} is narrower than the {floor:.2f} um "
                   f"that the output row, its halo and {north_ports} north pins need; "
                   f"the least core reaches {reachable:.2%}")
        if reachable < UTILIZATION - TOLERANCE:
            raise SystemExit(f"floorplan: {message}")
        print(f"floorplan: {message}, within the target's tolerance")
    lx, ly, ux, uy = core

    # Output capture along the north edge, feedback capture along the south
    # edge, both flush east and listed west to east. North pins face south
    # (R0), south pins face north (MX).
    north, south = [], []
    for slot in range(3):
        x = snap(ux - (3 - slot) * sram_width - (2 - slot) * ROW_GAP, GRID)
        north.append([x, round(uy - sram_height, 3), "R0"])
        south.append([x, ly, "MX"])

    # Coefficient store against the west edge above the feedback row,
    # unturned, pins up towards the logic.
    coef = [lx, on_rows(ly + sram_height + COEF_CHANNEL, core), "MX"]

    # Pin bands. Converter bits sit between the rows' halos and read bands,
    # which their registers' strips must not overlap, the modem and
    # security ports on the west edge above the store's halo, and ring,
    # reset and test ports on the north edge west of the output row.
    east = [round(ly + sram_height + PIN_HALO + READ_BAND, 3),
            round(uy - sram_height - PIN_HALO - READ_BAND, 3)]
    west = [round(coef[1] + sram_height + PIN_HALO, 3), round(uy - SIDE_HALO, 3)]
    north_band = [[lx, round(north[0][0] - SIDE_HALO, 3)]]

    # Lane j owns a band of the east edge, lane 0 at the north, with the
    # clock pin between lanes 3 and 4. Its converter registers stay in
    # that band, from the die centre eastwards at most.
    clock_y = round(die[3] / 2, 3)
    upper = [clock_y + CLOCK_GAP, east[1]]
    lower = [east[0], clock_y - CLOCK_GAP]
    lanes = []
    for lane in range(8):
        low, high = upper if lane < 4 else lower
        step = (high - low) / 4
        top = high - (lane % 4) * step
        lanes.append([round((lx + ux) / 2, 3), round(top - step, 3), ux, round(top, 3)])

    for x, y, _ in north + south + [coef]:
        if x < lx or y < ly or x + sram_width > ux + 1e-6 or y + sram_height > uy + 1e-6:
            raise SystemExit(f"floorplan: an SRAM slot at {x} {y} leaves the core {core}")

    return {
        "die": die,
        "core": core,
        "least_core_width": floor,
        "north_pitch": NORTH_PITCH,
        "sram": {"master": SRAM_MASTER, "width": sram_width, "height": sram_height},
        "pin_halo": PIN_HALO,
        "side_halo": SIDE_HALO,
        "read_band": READ_BAND,
        "read_window": READ_WINDOW,
        "north_row": north,
        "south_row": south,
        "coef": coef,
        "east_pins": east,
        "west_pins": west,
        "north_pins": north_band,
        "clock_pin": clock_y,
        "clock_gap": CLOCK_GAP,
        "lane_regions": lanes,
    }


# ------------------------------------------------------------
# Outputs
# ------------------------------------------------------------

def write_tcl(path, floorplan, source):
    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return str(value)

    lines = [f"# Written by flow/floorplan.py from {source}", ""]
    for key in ("die", "core", "pin_halo", "side_halo", "read_band", "read_window",
                "north_row", "south_row", "coef",
                "east_pins", "west_pins", "north_pins", "clock_pin", "clock_gap", "lane_regions"):
        lines.append(f"set ::floorplan({key}) {tcl(floorplan[key])}")
    lines.append(f"set ::floorplan(sram_master) {floorplan['sram']['master']}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_make(path, floorplan):
    die = " ".join(str(value) for value in floorplan["die"])
    core = " ".join(str(value) for value in floorplan["core"])
    Path(path).write_text(f"DIE_AREA  = {die}\nCORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl, .mk and .json")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep this die outline in um rather than size one")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = netlist_cells(args.netlist)
    sram_size = lef_size(args.sram_lef, SRAM_MASTER)

    ports = netlist_ports(args.netlist, "elmvale_dpd")
    north_ports = sum(bits for port, bits in ports.items() if port.startswith(NORTH_PORTS))
    if not north_ports:
        raise SystemExit(f"floorplan: {args.netlist} has none of the north ports")

    srams = counts.pop(SRAM_MASTER, 0)
    if srams != SRAM_COUNT:
        raise SystemExit(f"floorplan: the netlist holds {srams} SRAMs, not {SRAM_COUNT}")
    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        raise SystemExit(f"floorplan: no Liberty area for {', '.join(missing)}")

    synth_area = sum(areas[cell] * count for cell, count in counts.items())
    scan_area = sum((areas[SCAN_TWIN[cell]] - areas[cell]) * count
                    for cell, count in counts.items() if cell in SCAN_TWIN)
    cell_area = (synth_area + scan_area) * GROWTH

    floorplan = plan(cell_area, sram_size, north_ports, args.die)
    die, core = floorplan["die"], floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sram_area = SRAM_COUNT * sram_size[0] * sram_size[1]
    floorplan["derivation"] = {
        "cells": sum(counts.values()),
        "synthesized_area_um2": round(synth_area, 1),
        "scan_swap_area_um2": round(scan_area, 1),
        "growth": GROWTH,
        "planned_cell_area_um2": round(cell_area, 1),
        "sram_area_um2": round(sram_area, 1),
        "utilization": UTILIZATION,
        "core_area_um2": round(core_area, 1),
        "planned_utilization": round((cell_area + sram_area) / core_area, 4),
        "die_aspect": round(die[2] / die[3], 4),
        "north_ports": north_ports,
        "north_pitch_um": round(sum(high - low for low, high in floorplan["north_pins"]) / north_ports, 3),
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(out / "floorplan.tcl", floorplan, args.netlist)
    write_make(out / "floorplan.mk", floorplan)
    (out / "floorplan.json").write_text(json.dumps(floorplan, indent=2) + "\n")
    for key, value in floorplan["derivation"].items():
        print(f"{key:24s} {value}")
    print(f"{'die_um':24s} {die[2]} x {die[3]}")


if __name__ == "__main__":
    main()
