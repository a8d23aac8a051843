#!/usr/bin/env python3
# ============================================================
# check_views.py  Hand-off views judged as an integrator reads them
# ============================================================
import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

DESIGN = "elmvale_dpd"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Worst slack of the views may differ from the layout's by this much (ns).
TOLERANCE = 0.005

# The reference is timed in static timing and the flow's final report in
# the router's session, which agree within the same bound where no output
# is timed from a reference pin.
REPORT_TOLERANCE = TOLERANCE

# Edge of each port by the start of its name, from the integration notes
# (sections 1 and 3). The first match counts.
SIDES = [
    (re.compile(r"clk$"), "east"),
    (re.compile(r"(dac|obs)_"), "east"),
    (re.compile(r"(modem|sec)_"), "west"),
    (re.compile(r"ring_"), "north"),
    (re.compile(r"rst_n$"), "north"),
    (re.compile(r"(scan_|test_mode$)"), "north"),
]

SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"TopMetal1"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EMPTY_LAYER = "TopMetal2"

# GDS layers: the kit's boundary and TopMetal2.
BOUNDARY = (189, 4)
TOPMETAL2 = 134

# Figures of the flow's final report: key, mode, corner, check.
REPORT_FIGURES = [
    ("setup_wns", "func", "slow", "setup"),
    ("slow_hold_wns", "func", "slow", "hold"),
    ("hold_wns", "func", "fast", "hold"),
    ("shift_slow_hold", "shift", "slow", "hold"),
    ("shift_hold_wns", "shift", "fast", "hold"),
]

STEP_TIMEOUT = 900

# Kit files for the cell comparison, under PLATFORM_DIR.
CELL_CDL = "cdl/sg13g2_stdcell.cdl"
LAYER_MAP = "sg13g2.map"
DIODE_MASTER = "sg13g2_antennanp"

faults = []


def fault(text):
    faults.append(text)
    print(f"VIEWS FAIL {text}")


def view_files(views):
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_powered.v"]
    names += [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    return [views / name for name in names]


def expected_side(name):
    for pattern, side in SIDES:
        if pattern.match(name):
            return side
    return None


def tool_clean(log, label):
    """A warning or error of the tool is a fault."""
    messages = [line for line in log.read_text().splitlines()
                if re.match(r"\[?(WARNING|ERROR|Warning|Error)\b", line)]
    for line in messages[:5]:
        fault(f"{label}: {line.strip()}")
    if len(messages) > 5:
        fault(f"{label}: {len(messages) - 5} more messages, see {log}")
    return not messages


def run_tool(command, environment, log, label):
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=STEP_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            fault(f"{label}: no end after {STEP_TIMEOUT} s, see {log}")
            return False
    if status != 0:
        fault(f"{label}: exit {status}, see {log}")
        return False
    return True


# ------------------------------------------------------------
# Netlist ports and the test top
# ------------------------------------------------------------

def netlist_ports(netlist):
    """Declared ports of the block's module as (direction, msb, lsb, name)."""
    with open(netlist) as stream:
        text = stream.read(400_000)
    start = re.search(rf"^\s*module\s+{DESIGN}\s*\(", text, re.M)
    if not start:
        return None
    ports = []
    for line in text[start.end():].splitlines():
        match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
        if match:
            direction, msb, lsb, name = match.groups()
            ports.append((direction, None if msb is None else int(msb), None if lsb is None else int(lsb), name))
        elif ports and line.strip():
            break
    return ports


def write_top(ports, path):
    names = [name for _, _, _, name in ports]
    lines = [f"module views_top ({', '.join(names)});"]
    for direction, msb, lsb, name in ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {DESIGN} u_block (\n    {connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def bits(ports):
    found = {}
    for direction, msb, lsb, name in ports:
        if msb is None:
            found[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                found[f"{name}[{index}]"] = direction
    return found


# ------------------------------------------------------------
# Abstract and models
# ------------------------------------------------------------

def lef_outline(lef):
    text = lef.read_text()
    macro = re.search(rf"^\s*MACRO\s+{DESIGN}\s*$(.*?)^\s*END\s+{DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        return None
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        return None
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
    }


def judge_abstract(report, ports):
    instance = None
    pins = {}
    obstructions = set()
    libraries = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "instance" and len(words) == 6:
            instance = [int(word) for word in words[1:5]]
            status = words[5]
        elif words[0] == "pin" and len(words) == 10:
            pins[words[1]] = {"io": words[2], "use": words[3], "layers": set(words[4].split(",")),
                              "box": [int(word) for word in words[5:9]], "net": words[9]}
        elif words[0] == "obstruction" and len(words) == 2:
            obstructions.add(words[1])
        elif words[0] == "liberty" and len(words) == 4 and words[2] == "-":
            fault(f"Liberty library {words[1]}: no cell {DESIGN}")
        elif words[0] == "liberty" and len(words) == 4:
            libraries.setdefault(words[1], {})[words[2]] = words[3]
        else:
            fault(f"{report}: line not understood: {line}")
    if instance is None:
        fault(f"{report}: no placed instance")
        return {}

    # Both models load side by side only under names of their own.
    liberty = {corner: libraries.get(f"{DESIGN}_{corner}", {}) for corner in CORNERS}
    names = sorted(libraries)
    if names != sorted(f"{DESIGN}_{corner}" for corner in CORNERS):
        fault(f"Liberty libraries {', '.join(names) or 'none'}, expected "
              f"{', '.join(f'{DESIGN}_{corner}' for corner in CORNERS)}")
    if status not in ("FIRM", "PLACED", "LOCKED"):
        fault(f"test top: block not placed ({status})")

    # Edges and layers
    left, bottom, right, top = instance
    sides = {"east": 0, "west": 0, "north": 0}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = pin["box"]
        touched = {side for side, on in (("west", x0 == left), ("east", x1 == right),
                                         ("south", y0 == bottom), ("north", y1 == top)) if on}
        expected = expected_side(name)
        if expected is None:
            fault(f"LEF pin {name}: no edge is stated for this port")
        elif touched != {expected}:
            found = " and ".join(sorted(touched)) if touched else "no edge"
            fault(f"LEF pin {name}: on {found}, stated {expected}")
        else:
            sides[expected] += 1
        if not pin["layers"] <= SIGNAL_LAYERS:
            fault(f"LEF pin {name}: on {','.join(sorted(pin['layers']))}, not within Metal2 to Metal5")
        if pin["net"] == "-":
            fault(f"test top: pin {name} of the block is not connected")

    # Supplies and TopMetal2
    for name, use in SUPPLIES.items():
        if name not in pins:
            fault(f"LEF: no supply pin {name}")
        elif pins[name]["use"] != use or pins[name]["layers"] != SUPPLY_LAYERS:
            fault(f"LEF pin {name}: {pins[name]['use']} on {','.join(sorted(pins[name]['layers']))},"
                  f" stated {use} on TopMetal1 only")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES:
            fault(f"LEF: supply pin {name} is not stated")
        if EMPTY_LAYER in pin["layers"]:
            fault(f"LEF pin {name}: shape on {EMPTY_LAYER}")
    if EMPTY_LAYER in obstructions:
        fault(f"LEF: obstruction on {EMPTY_LAYER}")

    # Pins of each view
    lef_signals = {name: pin["io"].lower() for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    netlist = bits(ports)
    compare_names("LEF pins", set(lef_signals), "netlist ports", set(netlist))
    for name in sorted(set(lef_signals) & set(netlist)):
        if lef_signals[name] != netlist[name]:
            fault(f"pin {name}: {lef_signals[name]} in the LEF, {netlist[name]} in the netlist")
    for corner in CORNERS:
        signals = {name for name, kind in liberty[corner].items() if kind == "signal"}
        supplies = {name for name, kind in liberty[corner].items() if kind == "supply"}
        if not liberty[corner]:
            fault(f"Liberty {corner}: not read")
            continue
        compare_names(f"Liberty {corner} pins", signals, "LEF pins", set(lef_signals))
        compare_names(f"Liberty {corner} supplies", supplies, "LEF supplies", lef_supplies)

    return {"signal pins": len(lef_signals), "east": sides["east"], "west": sides["west"],
            "north": sides["north"], "supply layers": ",".join(sorted(set().union(
                *(pins[name]["layers"] for name in lef_supplies)))) if lef_supplies else "-",
            "obstruction layers": ",".join(sorted(obstructions))}


def compare_names(label, names, other_label, other):
    if names == other:
        return
    only = sorted(names - other)
    missing = sorted(other - names)
    parts = []
    if only:
        parts.append(f"{len(only)} not in {other_label} ({', '.join(only[:4])}{' ...' if len(only) > 4 else ''})")
    if missing:
        parts.append(f"{len(missing)} of {other_label} missing ({', '.join(missing[:4])}"
                     f"{' ...' if len(missing) > 4 else ''})")
    fault(f"{label}: {'; '.join(parts)}")


# ------------------------------------------------------------
# Constraints and timing
# ------------------------------------------------------------

def judge_sdc_text(views):
    """The hand-off constraints must read without the port-budget procedure."""
    leans = re.compile(r"^\s*source\s|\[\s*source\s|at_mean_arrival|mean_clock_arrival|clock_tree_built")
    machine_path = re.compile(r"(^|[\s{\"])/(opt|usr|home|work|tmp|root)/")
    for mode in MODES:
        path = views / f"{DESIGN}_{mode}.sdc"
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            if leans.search(line):
                fault(f"{path.name} line {number}: leans on the port-budget procedure: {line.strip()}")
            elif machine_path.search(line):
                fault(f"{path.name} line {number}: names a machine path: {line.strip()}")


def read_table(path):
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["mode", "corner", "setup", "hold"]:
        fault(f"{path}: no header 'mode corner setup hold'")
        return figures
    for line in lines[1:]:
        words = line.split()
        try:
            mode, corner, setup, hold = words
            figures[(mode, corner, "setup")] = float(setup)
            figures[(mode, corner, "hold")] = float(hold)
        except ValueError:
            fault(f"{path}: line not understood: {line}")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner, "setup") not in figures:
                fault(f"{path}: no row for {mode} {corner}")
    return figures


def read_final_report(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    found = {}
    for key, mode, corner, check in REPORT_FIGURES:
        try:
            found[(mode, corner, check)] = float(figures[key])
        except (KeyError, ValueError):
            fault(f"{path}: no figure {key}")
    return found


def run_timing(views, out, environment, mode, corner):
    step = dict(environment, VIEWS_STEP="timing", VIEWS_MODE=mode, VIEWS_CORNER=corner)
    log = out / f"timing_{mode}_{corner}.log"
    report = out / f"timing_{mode}_{corner}.txt"
    report.unlink(missing_ok=True)
    command = ["sta", "-no_init", "-exit", "-threads", "2", str(Path(__file__).with_name("check_views.tcl"))]
    ran = run_tool(command, step, log, f"timing {mode} {corner}")
    tool_clean(log, f"timing {mode} {corner}")
    if not ran:
        return None
    if not report.is_file():
        fault(f"timing {mode} {corner}: no report, see {log}")
        return None
    slack = {}
    ports = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "slack":
            slack[words[1]] = float(words[2])
        elif len(words) == 3 and words[0] == "port":
            ports[words[1]] = words[2]
        else:
            fault(f"{report}: line not understood: {line}")
    return {"slack": slack, "ports": ports}


def judge_timing(results, reference, final_report, netlist):
    rows = []
    for (mode, corner, check), value in sorted(final_report.items()):
        if (mode, corner, check) in reference and abs(reference[(mode, corner, check)] - value) > REPORT_TOLERANCE:
            fault(f"reference {mode} {corner} {check} {reference[(mode, corner, check)]:.4f} against"
                  f" {value:.3f} in the final report: the views are not of this layout")
    for mode in MODES:
        for corner in CORNERS:
            result = results.get((mode, corner))
            if result is None:
                continue
            if set(result["ports"]) != set(netlist):
                compare_names(f"timing {mode} {corner} ports", set(result["ports"]), "netlist ports",
                              set(netlist))
            for check in ("setup", "hold"):
                key = (mode, corner, check)
                views_slack = result["slack"].get(check)
                expected = reference.get(key)
                if views_slack is None or expected is None:
                    fault(f"timing {mode} {corner} {check}: no figure")
                    continue
                delta = views_slack - expected
                verdict = "ok" if abs(delta) <= TOLERANCE else "MISS"
                rows.append((mode, corner, check, expected, final_report.get(key), views_slack, delta, verdict))
                if verdict != "ok":
                    fault(f"timing {mode} {corner} {check}: views {views_slack:.4f} ns, layout {expected:.4f} ns,"
                          f" {abs(delta) * 1000:.1f} ps apart (tolerance {TOLERANCE * 1000:.0f} ps)")
    return rows


# ------------------------------------------------------------
# GDS
# ------------------------------------------------------------

def judge_gds(layout, outline):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fault(f"GDS: top cells {', '.join(tops) or 'none'}, not {DESIGN} alone")
    cell = layout.cell(DESIGN)
    if cell is None:
        return {}
    unit = layout.dbu
    width, height = outline["size"]
    origin_x, origin_y = outline["origin"]
    expected = (0.0 - origin_x, 0.0 - origin_y, width - origin_x, height - origin_y)
    boundary = layout.find_layer(*BOUNDARY)
    boxes = {"cell": cell.bbox()}
    if boundary is not None and not cell.bbox_per_layer(boundary).empty():
        boxes["boundary"] = cell.bbox_per_layer(boundary)
    else:
        fault(f"GDS: nothing on the boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    found = {}
    for label, box in boxes.items():
        corners = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
        found[label] = " ".join(f"{value:.3f}" for value in corners)
        if any(abs(value - want) > unit * 1.0001 for value, want in zip(corners, expected)):
            fault(f"GDS {label} box {found[label]} um, LEF outline "
                  f"{' '.join(f'{value:.3f}' for value in expected)} um")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2 and not cell.bbox_per_layer(index).empty():
            fault(f"GDS: shapes on TopMetal2 ({info.layer}/{info.datatype})")
    return found


# ------------------------------------------------------------
# Cells of the netlists against the GDS
# ------------------------------------------------------------

def cdl_devices(paths):
    """Devices of each subcircuit in the CDL files, through its calls."""
    calls = {}
    for path in paths:
        lines = []
        for line in path.read_text().splitlines():
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
        subcircuit = None
        for line in lines:
            words = line.split()
            if not words or words[0][0] in "*$":
                continue
            keyword = words[0].lower()
            if keyword == ".subckt" and len(words) > 1:
                subcircuit = words[1]
                calls[subcircuit] = []
            elif keyword == ".ends":
                subcircuit = None
            elif keyword.startswith(".") or subcircuit is None:
                continue
            elif keyword.startswith("x"):
                names = [word for word in words[1:] if "=" not in word and word != "/"]
                callee = words[words.index("/") + 1] if "/" in words[:-1] else names[-1] if names else None
                calls[subcircuit].append(callee)
            elif words[0][0].isalpha():
                calls[subcircuit].append(None)

    # A call of a model that no file defines counts as one device.
    counts = {}

    def count(name):
        if name not in counts:
            counts[name] = sum(1 if callee not in calls else count(callee) for callee in calls[name])
        return counts[name]

    return {name: count(name) for name in calls}


def interconnect_layers(path):
    """GDS layers of the metals and vias, as the kit's map gives them for via cells."""
    layers = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not words[0].startswith("#") and "VIA" in words[1].split(","):
            layers.add((int(words[2]), int(words[3])))
    return layers


DECLARATIONS = {"input", "output", "inout", "wire", "assign"}
INSTANCE = re.compile(r" (\w+) (\\\S+|\w+) *\(")


def netlist_instances(path):
    """Name and master of each cell of the netlist's one module."""
    instances = {}
    unread = []
    modules = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("module "):
            modules += 1
            continue
        if line.startswith("  ") or line.strip() in ("", "endmodule") or line.lstrip().startswith("//"):
            continue
        words = line.split()
        if line.startswith(" ") and words[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(line)
        if not match:
            unread.append((number, line.strip()))
            continue
        name = match.group(2).lstrip("\\")
        if name in instances:
            unread.append((number, f"second instance {name}"))
        instances[name] = match.group(1)
    if modules != 1:
        fault(f"{path.name}: {modules} modules, expected one")
    for number, text in unread[:3]:
        fault(f"{path.name} line {number} not understood: {text}")
    if len(unread) > 3:
        fault(f"{path.name}: {len(unread) - 3} more lines not understood")
    return instances


def listing(names, masters, limit=4):
    shown = ", ".join(f"{name} {masters[name]}" for name in names[:limit])
    return shown + (" ..." if len(names) > limit else "")


def judge_cells(layout, views, kit):
    """Every GDS cell with devices must be in both netlists, and no more."""
    top = layout.cell(DESIGN)
    if top is None:
        return {}

    # GDS instances: cells by name, vias without one
    named = {}
    unnamed = Counter()
    for instance in top.each_inst():
        name = instance.property(1)
        master = instance.cell.name
        if name is None or instance.is_regular_array():
            unnamed[master] += instance.size()
        elif name in named:
            fault(f"GDS: two instances named {name}")
        else:
            named[name] = master

    # Devices of each master from the kit's CDL
    masters = set(named.values()) | set(unnamed)
    paths = [kit / CELL_CDL] + [kit / "cdl" / f"{master}.cdl" for master in sorted(masters)
                                if (kit / "cdl" / f"{master}.cdl").is_file()]
    missing = [path for path in paths + [kit / LAYER_MAP] if not path.is_file()]
    for path in missing:
        fault(f"kit file {path} missing")
    if missing:
        return {}
    devices = cdl_devices(paths)
    interconnect = interconnect_layers(kit / LAYER_MAP)

    # A master outside the CDL passes as device-free only with metal and
    # via shapes alone, which is how the DEF's vias come into the GDS.
    suspect = set()
    for master in sorted(masters - set(devices)):
        cell = layout.cell(master)
        layers = sorted(f"{info.layer}/{info.datatype}" for index, info in
                        ((index, layout.get_info(index)) for index in layout.layer_indexes())
                        if not cell.bbox_per_layer(index).empty() and (info.layer, info.datatype) not in interconnect)
        if layers:
            suspect.add(master)
            fault(f"GDS cell {master}: no subcircuit in the kit's CDL, and shapes on {', '.join(layers[:6])}")
    for master, count in sorted(unnamed.items()):
        if devices.get(master, 0) > 0:
            fault(f"GDS: {count} instances of {master} without a name, which no netlist can match")
    expected = {name: master for name, master in named.items() if devices.get(master, 0) > 0}

    # Both netlists against the GDS
    found = {"cells with devices": f"{len(expected)} in the GDS, "
                                   f"{sum(master == DIODE_MASTER for master in expected.values())} of them antenna diodes"}
    for label, view in (("netlist", f"{DESIGN}.v"), ("powered netlist", f"{DESIGN}_powered.v")):
        instances = netlist_instances(views / view)
        absent = sorted(name for name in expected if name not in instances)
        extra = sorted(name for name in instances if name not in named)
        other = sorted(name for name in instances if name in named and named[name] != instances[name])
        if absent:
            fault(f"{view}: GDS cells missing from the netlist: {len(absent)} ({listing(absent, expected)})")
        if extra:
            fault(f"{view}: netlist cells not in the GDS: {len(extra)} ({listing(extra, instances)})")
        if other:
            fault(f"{view}: netlist cells of another master in the GDS: {len(other)} ({listing(other, instances)})")
        diodes = sum(master == DIODE_MASTER for master in instances.values())
        found[label] = f"{len(instances)} cells, {diodes} antenna diodes"

    # Masters left out
    left_out = Counter(master for master in named.values() if devices.get(master, 0) == 0 and master not in suspect)
    found["no devices"] = ", ".join(f"{master} {count}" for master, count in sorted(left_out.items())) or "-"
    vias = Counter({master: count for master, count in unnamed.items() if master not in devices})
    found["vias"] = f"{sum(vias.values())} instances of {len(vias)} via cells"
    return found


def judge_powered_ports(views, ports):
    """The powered netlist has the signal ports and both supplies."""
    powered = netlist_ports(views / f"{DESIGN}_powered.v")
    if not powered:
        fault(f"{DESIGN}_powered.v: no port declarations of module {DESIGN}")
        return
    supplies = {name: direction for direction, _, _, name in powered if name in SUPPLIES}
    for name in SUPPLIES:
        if supplies.get(name) != "inout":
            fault(f"{DESIGN}_powered.v: supply {name} {'missing' if name not in supplies else supplies[name]}")
    signals = {name: direction for name, direction in bits(powered).items() if name not in SUPPLIES}
    compare_names("powered netlist ports", set(signals), "netlist ports", set(bits(ports)))


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and judge them.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--reference", type=Path, required=True, help="layout slack, views_reference.txt")
    parser.add_argument("--final-timing", type=Path, required=True, help="the flow's 6_final_timing.txt")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--parts", default="abstract sdc timing gds")
    arguments = parser.parse_args()
    parts = set(arguments.parts.split())
    unknown = parts - {"abstract", "sdc", "timing", "gds"}
    if unknown:
        print(f"VIEWS FAIL unknown parts {' '.join(sorted(unknown))}")
        return 2

    views = arguments.views.resolve()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, VIEWS_DIR=str(views), VIEWS_OUT=str(out))

    missing = [path for path in view_files(views) if not path.is_file() or path.stat().st_size == 0]
    for path in missing:
        fault(f"missing or empty view {path}")
    for path in (arguments.reference, arguments.final_timing):
        if not path.is_file():
            fault(f"missing report {path}")
    if faults:
        print(f"VIEWS FAIL {len(faults)} faults")
        return 1

    ports = netlist_ports(views / f"{DESIGN}.v")
    if not ports:
        fault(f"{DESIGN}.v: no port declarations of module {DESIGN}")
        return 1
    netlist = bits(ports)
    figures = {}

    if "abstract" in parts:
        write_top(ports, out / "views_top.v")
        report = out / "abstract.txt"
        report.unlink(missing_ok=True)
        command = ["openroad", "-exit", "-no_init", "-threads", "2", str(Path(__file__).with_name("check_views.tcl"))]
        log = out / "abstract.log"
        ran = run_tool(command, dict(environment, VIEWS_STEP="abstract"), log, "abstract")
        tool_clean(log, "abstract")
        if ran and report.is_file():
            figures["abstract"] = judge_abstract(report, ports)
        elif ran:
            fault(f"abstract: no report, see {log}")

    if "sdc" in parts:
        judge_sdc_text(views)

    rows = []
    if "timing" in parts:
        reference = read_table(arguments.reference)
        final_report = read_final_report(arguments.final_timing)
        scenes = [(mode, corner) for mode in MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=2) as pool:
            runs = pool.map(lambda scene: run_timing(views, out, environment, *scene), scenes)
            results = {scene: result for scene, result in zip(scenes, runs) if result is not None}
        rows = judge_timing(results, reference, final_report, netlist)

    if "gds" in parts:
        layout = db.Layout()
        layout.read(str(views / f"{DESIGN}.gds"))
        outline = lef_outline(views / f"{DESIGN}.lef")
        if outline is None:
            fault(f"{DESIGN}.lef: no SIZE for macro {DESIGN}")
        else:
            figures["gds"] = judge_gds(layout, outline)
            figures["gds"]["LEF outline"] = (f"SIZE {outline['size'][0]} BY {outline['size'][1]},"
                                             f" ORIGIN {outline['origin'][0]} {outline['origin'][1]}")
        judge_powered_ports(views, ports)
        if os.environ.get("PLATFORM_DIR"):
            figures["cells"] = judge_cells(layout, views, Path(os.environ["PLATFORM_DIR"]))
        else:
            fault("PLATFORM_DIR is not set, so the GDS cells are not compared")

    # ------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------

    print()
    for group, values in figures.items():
        for key, value in values.items():
            print(f"{group:9s} {key:20s} {value}")
    if rows:
        print()
        print(f"{'mode':6s} {'corner':6s} {'check':6s} {'layout':>9s} {'report':>7s} {'views':>9s} {'ps':>6s}")
        for mode, corner, check, expected, reported, views_slack, delta, verdict in rows:
            reported = "-" if reported is None else f"{reported:.3f}"
            print(f"{mode:6s} {corner:6s} {check:6s} {expected:9.4f} {reported:>7s} {views_slack:9.4f}"
                  f" {delta * 1000:6.1f} {verdict}")
    print()
    skipped = sorted({"abstract", "sdc", "timing", "gds"} - parts)
    scope = f" (not run: {', '.join(skipped)})" if skipped else ""
    if faults:
        print(f"VIEWS FAIL {len(faults)} faults{scope}")
        return 1
    print(f"VIEWS PASS{scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
