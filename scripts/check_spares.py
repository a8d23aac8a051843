#!/usr/bin/env python3
# ============================================================
# check_spares.py  Final layout against the spare-cell plan
# ============================================================
import argparse
import json
import math
import re
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_outline  # noqa: E402

FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
CLOCK_REPEATERS = ("sg13g2_buf_", "sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp_")
SCAN_PINS = ("SCD", "SCE")
FANOUT = 8
TRACE_DEPTH = 64

ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MX": "FS", "MXR90": "FE", "MYR90": "FW"}
RULES = ("group_extent_um", "radius_um", "control_radius_um", "ring_radius_um")
REVISION_KEYS = ("bit", "from", "from_pin", "to", "to_pin", "bit_net", "idle_net")


class CannotRun(Exception):
    pass


def name(text):
    return text.replace("\\", "")


# ------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------

def read_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise CannotRun(f"{path}: macro {macro} has no SIZE or CLASS")
            inputs, outputs = [], []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                if not direction:
                    raise CannotRun(f"{path}: pin {pin} of {macro} has no DIRECTION")
                if direction.group(1) == "INPUT":
                    inputs.append(pin)
                elif direction.group(1) == "OUTPUT":
                    outputs.append(pin)
            cells[macro] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1).split(), "inputs": inputs, "outputs": outputs}
    if not cells:
        raise CannotRun("no macro in the LEF files")
    return cells


# ------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------

def section(text, title, path):
    start = re.search(rf"^{title} (\d+) ;\n", text, re.M)
    if not start:
        raise CannotRun(f"{path}: no {title} section")
    end = text.find(f"\nEND {title}\n", start.end() - 1)
    if end < 0:
        raise CannotRun(f"{path}: {title} section has no end")
    return int(start.group(1)), text[start.end():end + 1]


def statements(body, title, count, path):
    parts = [part.strip() for part in re.split(r";[ \t]*\n", body)]
    if parts and not parts[-1]:
        parts.pop()
    for part in parts:
        if not part.startswith("- "):
            raise CannotRun(f"{path}: {title} statement not understood: {part[:80]}")
    if len(parts) != count:
        raise CannotRun(f"{path}: {len(parts)} {title} read, {count} declared")
    return parts


PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def read_def(path):
    if not Path(path).is_file():
        raise CannotRun(f"no DEF {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path}: no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise CannotRun(f"{path}: rows missing or not understood")

    # Components
    count, body = section(text, "COMPONENTS", path)
    components = {}
    for entry in statements(body, "COMPONENTS", count, path):
        fields = entry.split(None, 3)
        if len(fields) < 3:
            raise CannotRun(f"{path}: component not understood: {entry[:80]}")
        place = PLACEMENT.search(entry)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale, \
                place.group(4)
        elif "+ UNPLACED" in entry or len(fields) == 3:
            status, x, y, orient = "UNPLACED", None, None, None
        else:
            raise CannotRun(f"{path}: component placement not understood: {entry[:80]}")
        components[name(fields[1])] = {"master": fields[2], "status": status, "x": x, "y": y, "orient": orient}

    # Ports
    count, body = section(text, "PINS", path)
    ports = {}
    for entry in statements(body, "PINS", count, path):
        header = re.match(r"- (\S+) \+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not header or not direction:
            raise CannotRun(f"{path}: pin not understood: {entry[:80]}")
        ports[name(header.group(1))] = direction.group(1)

    # Nets: the connections come before the first property.
    count, body = section(text, "NETS", path)
    nets = {}
    for entry in statements(body, "NETS", count, path):
        cut = entry.find(" +")
        tokens = (entry if cut < 0 else entry[:cut]).split()
        ends = tokens[2:]
        if len(tokens) < 2 or len(ends) % 4 \
                or any(ends[at] != "(" or ends[at + 3] != ")" for at in range(0, len(ends), 4)):
            raise CannotRun(f"{path}: net not understood: {entry[:80]}")
        nets[name(tokens[1])] = [(name(ends[at + 1]), ends[at + 2]) for at in range(0, len(ends), 4)]
    return {"scale": scale, "die": [int(value) / scale for value in die.groups()], "rows": rows,
            "components": components, "ports": ports, "nets": nets}


# ------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------

class Netlist:
    def __init__(self, design, cells):
        self.components = design["components"]
        self.ports = design["ports"]
        self.cells = cells
        self.nets = design["nets"]
        self.pin_net = {}
        self.drivers = {}
        for net, ends in self.nets.items():
            for inst, pin in ends:
                self.pin_net[(inst, pin)] = net
                if self.is_driver(inst, pin):
                    self.drivers.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        component = self.components.get(inst)
        return component["master"] if component else None

    def is_driver(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin) == "INPUT"
        cell = self.cells.get(self.master(inst))
        return bool(cell) and pin in cell["outputs"]

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def loads(self, net, source):
        return [end for end in self.nets.get(net, []) if end != source]


def trace_clock(netlist, net, memo):
    """Input port that drives net through repeaters and clock gates, or None and the stop."""
    path = []
    result = None
    for _ in range(TRACE_DEPTH):
        if net in memo:
            result = memo[net]
            break
        path.append(net)
        source = netlist.driver(net)
        if source is None:
            result = (None, f"net {net} has {len(netlist.drivers.get(net, []))} drivers")
            break
        inst, pin = source
        if inst == "PIN":
            result = (pin, None)
            break
        master = netlist.master(inst)
        if master.startswith(CLOCK_REPEATERS):
            net = netlist.pin_net.get((inst, "A"))
        elif CLOCK_GATE.match(master):
            net = netlist.pin_net.get((inst, "CLK"))
        else:
            result = (None, f"{inst} ({master})")
            break
        if net is None:
            result = (None, f"{inst} ({master}) has an open input")
            break
    else:
        result = (None, f"more than {TRACE_DEPTH} stages")
    for seen in path:
        memo[seen] = result
    return result


def repeated(netlist, net, prefix):
    """First driver of net behind cells of the given master prefix, as (instance, pin), or None."""
    for _ in range(TRACE_DEPTH):
        source = netlist.driver(net)
        if source is None or source[0] == "PIN":
            return source
        if not netlist.master(source[0]).startswith(prefix):
            return source
        net = netlist.pin_net.get((source[0], "A"))
        if net is None:
            return None
    return None


def reset_source(netlist, net, prefix):
    """Whether the reset comes from the synchronizer, and its source or where the trace stopped."""
    source = repeated(netlist, net, "sg13g2_buf_")
    if source is None:
        return False, f"no single driver behind net {net}"
    if source[0] == "PIN":
        return False, f"port {source[1]}"
    inst = source[0]
    if inst.startswith(prefix):
        return True, inst

    # Synthesis puts the synchronizer's test mux outside the synchronizer's
    # own hierarchy, so a mux that takes the synchronizer's last stage
    # on a data input is taken as the source.
    if netlist.master(inst).startswith("sg13g2_mux2_"):
        for pin in ("A0", "A1"):
            data = netlist.pin_net.get((inst, pin))
            stage = repeated(netlist, data, "sg13g2_buf_") if data else None
            if stage and stage[0] != "PIN" and stage[0].startswith(prefix):
                return True, f"{inst} (test mux after {stage[0]})"
    return False, f"{inst} ({netlist.master(inst)})"


# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------

def centre(component, cell):
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def nearest(points, centres):
    """Manhattan distance from every point to the nearest centre, and its index."""
    distance = np.empty(len(points))
    which = np.empty(len(points), dtype=int)
    for low in range(0, len(points), 20000):
        block = points[low:low + 20000]
        table = np.abs(block[:, None, 0] - centres[None, :, 0]) + np.abs(block[:, None, 1] - centres[None, :, 1])
        which[low:low + 20000] = table.argmin(axis=1)
        distance[low:low + 20000] = table[np.arange(len(block)), which[low:low + 20000]]
    return distance, which


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

class Report:
    def __init__(self, shown):
        self.total = 0
        self.shown = shown

    def line(self, label, text):
        print(f"{label:18s} {text}")

    def faults(self, rule, found):
        shown = found[:self.shown] if self.shown else found
        for fault in shown:
            print(f"FAIL  {rule}: {fault}")
        if len(found) > len(shown):
            print(f"FAIL  {rule}: {len(found)} faults in all, {len(found) - len(shown)} more not shown")
        self.total += len(found)


def check_groups(record, plan, report):
    faults = []
    tie_kind, tie_master = plan["tie_kind"]
    groups = record["groups"]
    for group in groups:
        group_name = group["name"]
        wanted = {kind: (master, count) for kind, master, count in plan["group_kinds"]}
        if group["ring"]:
            wanted.update({kind: (master, count) for kind, master, count in plan["ring_kinds"]})
        found = {}
        for cell in group["cells"]:
            match = re.fullmatch(re.escape(group_name) + r"_([a-z0-9]+)_(\d+)", cell["name"])
            if not match:
                faults.append(f"{cell['name']} of {group_name} is not named {group_name}_<kind>_<n>")
                continue
            found.setdefault(match.group(1), []).append((int(match.group(2)), cell["master"]))

        ties = sorted(group.get("ties", {}))
        wanted[tie_kind] = (tie_master, len(ties))
        tie_names = sorted(f"{group_name}_{tie_kind}_{index}" for index in range(len(ties)))
        if not ties or ties != tie_names:
            faults.append(f"{group_name} ties {ties[:3]}... are not {tie_kind} cells 0 to {len(ties) - 1}")

        for kind, (master, count) in wanted.items():
            cells = found.pop(kind, [])
            if sorted(index for index, _ in cells) != list(range(count)):
                faults.append(f"{group_name} holds {len(cells)} {kind} cells, not {count}")
            for index, other in cells:
                if other != master:
                    faults.append(f"{group_name}_{kind}_{index} is a {other}, not a {master}")
        for kind, cells in found.items():
            faults.append(f"{group_name} holds {len(cells)} {kind} cells, a kind that the plan lacks")

    report.line("groups", f"{len(groups)}, {sum(bool(group['ring']) for group in groups)} of them ring groups, "
                f"{sum(len(group['cells']) for group in groups)} cells in the record")
    report.faults("groups", faults)


def check_places(design, record, plan, report):
    faults = []
    prefix = plan["name_prefix"] + "_"
    placed = {inst: component for inst, component in design["components"].items() if inst.startswith(prefix)}
    planned = {cell["name"]: cell for group in record["groups"] for cell in group["cells"]}
    if not placed:
        faults.append(f"the layout holds no cell named {prefix}*")
    for inst in sorted(set(planned) - set(placed)):
        faults.append(f"{inst} of the record is missing from the layout")
    for inst in sorted(set(placed) - set(planned)):
        faults.append(f"{inst} ({placed[inst]['master']}) is in the layout but not in the record")
    moved = 0
    for inst in sorted(set(planned) & set(placed)):
        cell, component = planned[inst], placed[inst]
        if component["master"] != cell["master"]:
            faults.append(f"{inst} is a {component['master']}, recorded as {cell['master']}")
        if component["status"] != "FIXED":
            faults.append(f"{inst} is {component['status']}, not FIXED")
        if component["x"] is None or abs(component["x"] - cell["x"]) > 5e-4 or abs(component["y"] - cell["y"]) > 5e-4 \
                or component["orient"] != ORIENTS.get(cell["orient"], cell["orient"]):
            faults.append(f"{inst} stands at {component['x']} {component['y']} {component['orient']}, "
                          f"recorded at {cell['x']} {cell['y']} {cell['orient']}")
            moved += 1
    report.line("placement", f"{len(placed)} spare cells in the layout, {len(planned)} in the record, "
                f"{moved} moved")
    report.faults("placement", faults)
    return {inst: group["name"] for group in record["groups"] for cell in group["cells"]
            for inst in [cell["name"]] if inst in placed}


def tied_pins(cell, plan):
    """Inputs of a spare that must be tied: gate inputs and flop data."""
    flop_pins = plan["flop_pins"]
    if flop_pins["clock"] in cell["inputs"]:
        return [pin for pin in cell["inputs"] if pin not in (flop_pins["clock"], flop_pins["reset"])]
    return list(cell["inputs"])


def unrecorded(inst, taken):
    return f", so {inst} is taken but not in the fix record" if taken is not None else ""


def check_ties(netlist, plan, spares, report, taken=None):
    faults = []
    loose = plan.get("unconnected_inputs", {})
    tie_load_limit = plan["tie_loads"]
    # The group's ties are the plan's tie kind; its spare tiehi is a spare
    # like the gates, with its output open.
    ties = {inst for inst in spares if netlist.master(inst) == plan["tie_kind"][1]}
    tied = 0
    for inst in sorted(set(spares) - ties - set(taken or ())):
        master = netlist.master(inst)
        for pin in tied_pins(netlist.cells[master], plan):
            net = netlist.pin_net.get((inst, pin))
            if net is None:
                if pin not in loose.get(master, []):
                    faults.append(f"{inst} {pin} is open")
                continue
            if pin in loose.get(master, []):
                faults.append(f"{inst} {pin} is on net {net}, not open{unrecorded(inst, taken)}")
                continue
            source = netlist.driver(net)
            if source is None or source[0] not in ties or spares.get(source[0]) != spares[inst]:
                shown = f"{source[0]} {source[1]}" if source else "no single driver"
                faults.append(f"{inst} {pin} is on net {net} ({shown}), not on a tie cell of {spares[inst]}"
                              f"{unrecorded(inst, taken)}")
                continue
            tied += 1

    most = 0
    for tie in sorted(ties):
        output = netlist.cells[netlist.master(tie)]["outputs"]
        net = netlist.pin_net.get((tie, output[0])) if output else None
        if net is None:
            continue
        loads = netlist.loads(net, (tie, output[0]))
        most = max(most, len(loads))
        if len(loads) > tie_load_limit:
            faults.append(f"tie net {net} drives {len(loads)} pins, more than {tie_load_limit}")
        for inst, pin in loads:
            master = netlist.master(inst)
            if inst == "PIN" or spares.get(inst) != spares[tie] or inst in ties \
                    or pin not in tied_pins(netlist.cells[master], plan) or pin in loose.get(master, []):
                faults.append(f"tie net {net} of {tie} reaches {inst} {pin} outside the spare inputs "
                              f"of {spares[tie]}")
    report.line("ties", f"{tied} spare inputs on tie cells of their group, at most {most} on one tie net "
                f"(limit {tie_load_limit})")
    report.faults("ties", faults)
    return not faults


def check_outputs(netlist, plan, spares, report, taken=None):
    faults = []
    open_outputs = 0
    gated_clock = plan["clock_gate"]["pins"]["gated_clock"]
    for inst in sorted(spares):
        master = netlist.master(inst)
        if master == plan["tie_kind"][1]:
            continue
        cell = netlist.cells[master]
        gate = bool(CLOCK_GATE.match(master))
        if "CLK" in cell["inputs"] and not gate and any(pin in cell["inputs"] for pin in SCAN_PINS):
            faults.append(f"{inst} is a {master}, which has scan pins")
        if taken and inst in taken:
            continue
        for pin in cell["outputs"]:
            # The gated clock is held by the gates rule.
            if gate and pin == gated_clock:
                continue
            net = netlist.pin_net.get((inst, pin))
            others = netlist.loads(net, (inst, pin)) if net else []
            if others:
                inst_other, pin_other = others[0]
                faults.append(f"{inst} {pin} drives net {net} with {len(others)} other pins, "
                              f"{inst_other} {pin_other} first{unrecorded(inst, taken)}")
            else:
                open_outputs += 1
    report.line("outputs", f"{open_outputs} spare outputs open, tie cells, gated clocks"
                f"{' and taken spares' if taken else ''} aside")
    report.faults("outputs", faults)
    return not faults


def check_domains(netlist, record, plan, spares, memo, report):
    faults = []
    flop_pins = plan["flop_pins"]
    domains = plan["domains"]
    flops = {flop: domain for group in record["groups"] for flop, domain in group["flops"].items()}
    gate_of = {flop: gate for group in record["groups"] for gate, entry in group.get("gates", {}).items()
               for flop in entry["flops"]}
    gated_clock = plan["clock_gate"]["pins"]["gated_clock"]
    clock_fanout = reset_fanout = (0, None)
    sources = {}
    judged = 0
    for inst in sorted(spares):
        master = netlist.master(inst)
        if "CLK" not in netlist.cells[master]["inputs"] or CLOCK_GATE.match(master):
            continue
        domain = flops.get(inst)
        if domain not in domains:
            faults.append(f"{inst} has no domain in the record ({domain})")
            continue
        judged += 1
        port = domains[domain]["port"]

        net = netlist.pin_net.get((inst, flop_pins["clock"]))
        if net is None:
            faults.append(f"{inst} {flop_pins['clock']} is open")
        else:
            root, stop = trace_clock(netlist, net, memo)
            if root != port:
                faults.append(f"{inst} {flop_pins['clock']} net {net} traces to "
                              f"{'port ' + root if root else stop}, not to port {port}")
            source = netlist.driver(net)
            shown = "no single driver" if source is None else \
                f"port {source[1]}" if source[0] == "PIN" else f"{source[0]} {source[1]}"
            if inst in gate_of:
                if source != (gate_of[inst], gated_clock):
                    faults.append(f"{inst} {flop_pins['clock']} net {net} is driven by {shown}, not by its clock "
                                  f"gate {gate_of[inst]}")
            elif source is None or source[0] == "PIN" or not netlist.master(source[0]).startswith(CLOCK_REPEATERS):
                faults.append(f"{inst} {flop_pins['clock']} net {net} is driven by {shown}, not by a buffer "
                              f"of the clock tree")
            fanout = len(netlist.nets[net]) - 1
            clock_fanout = max(clock_fanout, (fanout, net))

        net = netlist.pin_net.get((inst, flop_pins["reset"]))
        if net is None:
            faults.append(f"{inst} {flop_pins['reset']} is open")
            continue
        fanout = len(netlist.nets[net]) - 1
        reset_fanout = max(reset_fanout, (fanout, net))
        prefix = domains[domain]["reset_sync"]
        found, source = reset_source(netlist, net, prefix)
        if not found:
            faults.append(f"{inst} {flop_pins['reset']} traces to {source}, not to {prefix}")
        else:
            sources.setdefault(domain, set()).add(source)

    for label, (fanout, net) in (("clock", clock_fanout), ("reset", reset_fanout)):
        if fanout > FANOUT:
            faults.append(f"spare flop {label} net {net} drives {fanout} pins, more than {FANOUT}")
    for domain in sorted(sources):
        report.line("reset source", f"{domain}: {', '.join(sorted(sources[domain]))}")
    report.line("domains", f"{judged} spare flops, {sum(flop in spares for flop in gate_of)} of them behind a "
                f"clock gate, largest fanout {clock_fanout[0]} on a clock net ({clock_fanout[1]}) and "
                f"{reset_fanout[0]} on a reset net ({reset_fanout[1]}), limit {FANOUT}")
    report.faults("domains", faults)


def check_gates(netlist, record, plan, spares, memo, report, taken=None):
    """Each group's clock gate: its clock from its domain's tree, its
    output on its flops alone, its enables tied low until a fix takes the
    flop, and then the enable on a tie-high or a design net."""
    faults = []
    gate_plan = plan["clock_gate"]
    pins = gate_plan["pins"]
    tie_low = plan["tie_kind"][1]
    tie_high = next(master for kind, master, _ in plan["group_kinds"] if kind == gate_plan["enable_tie"])
    clock = plan["flop_pins"]["clock"]
    recorded = taken is not None
    taken = taken or {}

    def shown(source):
        return "no single driver" if source is None else \
            f"port {source[1]}" if source[0] == "PIN" else f"{source[0]} {source[1]}"

    def tied_low(net, group):
        source = netlist.driver(net) if net else None
        return bool(source) and source[0] != "PIN" and netlist.master(source[0]) == tie_low \
            and spares.get(source[0]) == group

    gates = closed = opened = 0
    for group in record["groups"]:
        name = group["name"]
        entries = group.get("gates", {})
        wanted = [f"{name}_{kind}_0" for kind in gate_plan["flops"]]
        if len(entries) != 1:
            faults.append(f"{name} has {len(entries)} clock gates in the record, not one")
            continue
        gate, entry = next(iter(entries.items()))
        if entry.get("domain") != gate_plan["domain"] or sorted(entry.get("flops", [])) != sorted(wanted):
            faults.append(f"{name} records gate {gate} on {entry.get('domain')} for {entry.get('flops')}, not on "
                          f"{gate_plan['domain']} for {wanted}")
            continue
        if gate not in spares:
            faults.append(f"{name} has no clock gate {gate} in the layout")
            continue
        gates += 1
        port = plan["domains"][entry["domain"]]["port"]

        # Clock from the tree of the gate's domain
        net = netlist.pin_net.get((gate, pins["clock"]))
        if net is None:
            faults.append(f"{gate} {pins['clock']} is open")
        else:
            root, stop = trace_clock(netlist, net, memo)
            if root != port:
                faults.append(f"{gate} {pins['clock']} net {net} traces to {'port ' + root if root else stop}, "
                              f"not to port {port}")
            source = netlist.driver(net)
            if source is None or source[0] == "PIN" or not netlist.master(source[0]).startswith(CLOCK_REPEATERS):
                faults.append(f"{gate} {pins['clock']} net {net} is driven by {shown(source)}, not by a buffer "
                              "of the clock tree")

        # Gated clock on the group's flops alone
        net = netlist.pin_net.get((gate, pins["gated_clock"]))
        loads = sorted(netlist.loads(net, (gate, pins["gated_clock"]))) if net else []
        if loads != sorted((flop, clock) for flop in wanted):
            listed = ", ".join(" ".join(load) for load in loads[:3]) or "nothing"
            faults.append(f"{gate} {pins['gated_clock']} reaches {listed}"
                          f"{f' and {len(loads) - 3} more' if len(loads) > 3 else ''}, not {' and '.join(wanted)} "
                          f"{clock} alone")

        # Enables: tied low, or opened by the fix that takes a flop
        flops_taken = [flop for flop in wanted if flop in taken]
        enable = netlist.pin_net.get((gate, pins["enable"]))
        test = netlist.pin_net.get((gate, pins["test_enable"]))
        if not tied_low(test, name):
            faults.append(f"{gate} {pins['test_enable']} is {'on net ' + test if test else 'open'} "
                          f"({shown(netlist.driver(test)) if test else 'no driver'}), not on a tie-low of {name}, "
                          "so shift mode could clock the spare flop")
        source = netlist.driver(enable) if enable else None
        if not flops_taken:
            if gate in taken:
                faults.append(f"{gate} is taken, but no flop behind it is")
            if tied_low(enable, name):
                closed += 1
            else:
                level = "tie-high " if source and source[0] != "PIN" and netlist.master(source[0]) == tie_high \
                    else ""
                faults.append(f"{gate} {pins['enable']} is {'on ' + level + 'net ' + enable if enable else 'open'} "
                              f"({shown(source)}), which opens the clock of {' and '.join(wanted)}, but "
                              f"{'the fix record takes none of them' if recorded else 'no fix record is given'}")
        else:
            if gate not in taken:
                faults.append(f"{' and '.join(flops_taken)} is taken, but its clock gate {gate} is not in the fix "
                              "record")
            if enable is None or source is None:
                faults.append(f"{gate} {pins['enable']} is {'on net ' + enable if enable else 'open'} with "
                              f"{shown(source)}, so the clock of the taken {' and '.join(flops_taken)} stays off")
            elif source[0] != "PIN" and netlist.master(source[0]) == tie_low:
                faults.append(f"{gate} {pins['enable']} is still on tie-low net {enable}, so the clock of the "
                              f"taken {' and '.join(flops_taken)} stays off")
            else:
                opened += 1

    report.line("gates", f"{gates} clock gates, each on its domain's tree and driving its group's flop; "
                f"{closed} closed by a tie-low{f', {opened} opened for a taken flop' if recorded else ''}, "
                f"{pins['test_enable']} tied low on all")
    report.faults("gates", faults)


def check_taken(netlist, plan, spares, fix, taken, report):
    faults = []
    tie_master = plan["tie_kind"][1]

    def on_tie(net, group):
        source = netlist.driver(net) if net else None
        return bool(source) and source[0] != "PIN" and netlist.master(source[0]) == tie_master \
            and spares.get(source[0]) == group

    matched = pins = 0
    for inst in sorted(taken):
        if inst not in spares:
            continue
        group = spares[inst]
        cell = netlist.cells[netlist.master(inst)]
        for pin, wanted in taken[inst]["pins"].items():
            pins += 1
            net = netlist.pin_net.get((inst, pin))
            if net == wanted:
                matched += 1
            elif pin in cell["inputs"] and wanted is not None and on_tie(net, group) and not on_tie(wanted, group):
                faults.append(f"{inst} {pin} is on tie net {net}, left on its ties, not on net {wanted} "
                              "of the fix record")
            else:
                faults.append(f"{inst} {pin} is {'on net ' + net if net else 'open'}, not "
                              f"{'on net ' + wanted if wanted else 'open'} as the fix record says")
            if net and pin in cell["outputs"]:
                others = [f"{other} {other_pin}" for other, other_pin in netlist.drivers.get(net, [])
                          if (other, other_pin) != (inst, pin)]
                if others:
                    faults.append(f"{inst} {pin} shares net {net} with the driver {others[0]}")

    groups = sorted({spares[inst] for inst in taken if inst in spares})
    report.line("fix", f"{fix['fix']}, base DEF sha256 {fix['base_def_sha256'][:16]}...")
    for inst in sorted(taken):
        report.line("taken", f"{inst} ({taken[inst]['master']}): {taken[inst]['role']}")
    report.line("taken pins", f"{len(taken)} spares taken in {len(groups)} "
                f"group{'s' if len(groups) != 1 else ''} ({', '.join(groups)}), {matched} of {pins} pins "
                "on the nets of the fix record")
    report.faults("fix", faults)


def check_revision(netlist, fix, report):
    """Each moved revision bit on the cell that the fix record gives, the other cell idle."""
    faults = []
    moves = fix["revision"]["moves"]
    for move in moves:
        bit, target, source = move["bit"], (move["to"], move["to_pin"]), (move["from"], move["from_pin"])
        net = netlist.pin_net.get(target)
        if net != move["bit_net"]:
            faults.append(f"revision bit {bit}: {' '.join(target)} is {'on net ' + net if net else 'open'}, "
                          f"not on the bit net {move['bit_net']}")
        elif len(netlist.loads(net, target)) != 1:
            faults.append(f"revision bit {bit}: net {net} reaches {len(netlist.loads(net, target))} pins, not one")
        old = netlist.pin_net.get(source)
        others = netlist.loads(old, source) if old else []
        if others:
            faults.append(f"revision bit {bit}: {' '.join(source)} still drives net {old} with {len(others)} "
                          f"other pins, {others[0][0]} {others[0][1]} first")
    report.line("revision", f"{fix['revision'].get('before')} -> {fix['revision'].get('after')}, bits "
                f"{', '.join(str(move['bit']) for move in moves)} moved, "
                f"{len(moves) - len({fault.split(':')[0] for fault in faults})} as the fix record says")
    report.faults("revision", faults)


def rule_kinds(plan, cells):
    """Kinds that a group must keep untaken to count for each distance rule."""
    clock = plan["flop_pins"]["clock"]
    flops = {kind for kind, master, _ in plan["group_kinds"] if clock in cells[master]["inputs"]}
    kinds = [kind for kind, _, _ in plan["group_kinds"]]
    ring = [kind for kind in kinds if kind not in flops] + [kind for kind, _, _ in plan["ring_kinds"]]
    return {"radius_um": kinds, "control_radius_um": kinds, "ring_radius_um": ring}


def groups_left(spares, taken, needed):
    """Groups that count for each distance rule with the spares that the fix left."""
    left = {}
    for inst, group in spares.items():
        kind = re.fullmatch(re.escape(group) + r"_([a-z0-9]+)_\d+", inst)
        if kind and inst not in taken:
            left.setdefault(group, set()).add(kind.group(1))
    return {rule: {group for group, kinds in left.items() if kinds >= set(wanted)}
            for rule, wanted in needed.items()}


def check_distances(netlist, record, plan, spares, memo, report, taken=None):
    faults = []
    components, cells = netlist.components, netlist.cells
    groups = {group["name"]: group for group in record["groups"]}
    members = {}
    for inst, group in spares.items():
        members.setdefault(group, []).append(inst)

    # Exceptions
    excepted = {}
    for exception in plan.get("exceptions", []):
        rule = exception.get("rule", "")
        rule = rule if rule.endswith("_um") else rule + "_um"
        cell_name = exception.get("cell", "")
        if rule not in RULES:
            faults.append(f"exception for {cell_name} names no rule of {', '.join(RULES)}: {exception.get('rule')}")
        elif not exception.get("reason"):
            faults.append(f"exception for {cell_name} under {rule} gives no reason")
        elif cell_name not in components:
            faults.append(f"exception under {rule} names no cell of the layout: {cell_name}")
        else:
            excepted.setdefault(rule, set()).add(cell_name)
            report.line("exception", f"{cell_name} under {rule}: {exception['reason']}")

    # Group centres from the layout
    names, boxes = [], []
    extent = plan["group_extent_um"]
    worst_extent = (0.0, None, None)
    for group in sorted(members):
        points = []
        for inst in members[group]:
            component = components[inst]
            if component["x"] is None:
                continue
            x, y = centre(component, cells[component["master"]])
            points.append((inst, x, y, component["x"], component["y"], 2 * x - component["x"], 2 * y - component["y"]))
        if not points:
            continue
        gx = (min(point[3] for point in points) + max(point[5] for point in points)) / 2
        gy = (min(point[4] for point in points) + max(point[6] for point in points)) / 2
        names.append(group)
        boxes.append((gx, gy))
        for inst, x, y, *_ in points:
            if inst in excepted.get("group_extent_um", set()):
                continue
            distance = abs(x - gx) + abs(y - gy)
            worst_extent = max(worst_extent, (distance, inst, group))
            if distance > extent + 1e-6:
                faults.append(f"{inst} is {distance:.1f} um from its group centre, more than {extent}")
    if not names:
        report.faults("distances", ["no spare group is placed"])
        return
    centres = np.array(boxes)
    ring_index = [index for index, group in enumerate(names) if groups[group]["ring"]]

    # Groups left by the fix
    counted = None
    if taken is not None:
        needed = rule_kinds(plan, cells)
        counted = groups_left(spares, taken, needed)
        kinds, ring_kinds = needed["radius_um"], needed["ring_radius_um"]
        report.line("groups left", f"a group counts while each of its kinds {', '.join(kinds)} keeps an untaken "
                    f"cell ({', '.join(kind for kind in ring_kinds if kind not in kinds)} in place of "
                    f"{' and '.join(kind for kind in kinds if kind not in ring_kinds)} for ring_radius_um): "
                    f"{len(counted['radius_um'])} of {len(names)} groups, "
                    f"{len(counted['ring_radius_um'])} of {len(ring_index)} ring groups")

    # Cells judged by each rule
    masters = re.compile(plan["register_masters"])
    control = [re.compile(pattern) for pattern in plan["control_registers"]]
    ring_port = plan["domains"]["ring_clk"]["port"]
    judged = {rule: [] for rule in RULES[1:]}
    unplaced, untraced = [], []
    for inst, component in components.items():
        master = component["master"]
        cell = cells.get(master)
        if inst in spares or cell is None or cell["class"][0] == "BLOCK" or master.startswith(FILL_PREFIXES):
            continue
        if component["x"] is None:
            unplaced.append(inst)
            continue
        point = centre(component, cell)
        judged["radius_um"].append((inst, point))
        if not masters.search(master):
            continue
        if any(pattern.search(inst) for pattern in control):
            judged["control_radius_um"].append((inst, point))
        net = netlist.pin_net.get((inst, "CLK"))
        root, stop = trace_clock(netlist, net, memo) if net else (None, "open CLK")
        if root is None:
            untraced.append(f"{inst} ({stop})")
        elif root == ring_port:
            judged["ring_radius_um"].append((inst, point))
    if unplaced:
        faults.append(f"{len(unplaced)} standard cells are not placed, {unplaced[0]} first")
    if untraced:
        faults.append(f"{len(untraced)} registers trace to no clock port, {untraced[0]} first")
    if not judged["control_radius_um"]:
        faults.append("no control register found")

    for rule, listed in excepted.items():
        known = {inst for inst, _ in judged.get(rule, [])} if rule != "group_extent_um" else set(spares)
        for cell_name in sorted(listed - known):
            faults.append(f"exception names {cell_name}, which {rule} does not judge")

    # Worst distance of each rule
    report.line("group_extent_um", f"worst {worst_extent[0]:.1f} um, {worst_extent[1]} in {worst_extent[2]}, "
                f"{len(spares)} cells, limit {extent}")
    for rule, candidates in judged.items():
        limit = plan[rule]
        kept = [(inst, point) for inst, point in candidates if inst not in excepted.get(rule, set())]
        if not kept:
            report.line(rule, f"no cell judged, limit {limit}")
            continue
        index = ring_index if rule == "ring_radius_um" else list(range(len(names)))
        left = ""
        if counted is not None:
            index = [at for at in index if names[at] in counted[rule]]
            left = f", {len(index)} groups left"
        if not index:
            faults.append(f"{len(kept)} cells fall under {rule} but no "
                          f"{'ring group' if rule == 'ring_radius_um' else 'group'} "
                          f"{'is placed' if counted is None else 'is left'}")
            continue
        distance, which = nearest(np.array([point for _, point in kept]), centres[index])
        worst = int(distance.argmax())
        report.line(rule, f"worst {distance[worst]:.1f} um, {kept[worst][0]} to {names[index[which[worst]]]}, "
                    f"{len(kept)} cells, limit {limit}{left}")
        beyond = np.nonzero(distance > limit + 1e-6)[0]
        for at in beyond[np.argsort(-distance[beyond])]:
            faults.append(f"{kept[at][0]} is {distance[at]:.1f} um from the nearest "
                          f"{'ring group' if rule == 'ring_radius_um' else 'group'} "
                          f"{names[index[which[at]]]}, more than {limit} ({rule})")
    report.faults("distances", faults)


def figures(design, spares, areas, sites, report):
    masters = [component["master"] for component in design["components"].values()]
    rest = [component["master"] for inst, component in design["components"].items() if inst not in spares]
    spare_area = sum(areas[design["components"][inst]["master"]][0] for inst in spares)
    core = [math.inf, math.inf, -math.inf, -math.inf]
    scale = design["scale"]
    for site, x, y, columns, lines, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CannotRun(f"site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        right = x + (int(columns) - 1) * int(step_x) / scale + width
        top = y + (int(lines) - 1) * int(step_y) / scale + height
        core = [min(core[0], x), min(core[1], y), max(core[2], right), max(core[3], top)]
    try:
        full = check_outline.measure(design["die"], core, masters, areas)
        bare = check_outline.measure(design["die"], core, rest, areas)
    except check_outline.OutlineError as error:
        raise CannotRun(str(error))
    report.line("spare cells", f"{len(spares)}")
    report.line("spare area", f"{spare_area:.1f} um2")
    report.line("utilization", f"{full['utilization']:.2f}% with the spares, {bare['utilization']:.2f}% without "
                f"(cells and SRAMs over a core of {full['core_area']:.0f} um2)")


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def read_revision(fix, path):
    """Revision moves of the fix record, if it has any."""
    revision = fix.get("revision")
    if revision is None:
        return []
    if not isinstance(revision, dict) or not isinstance(revision.get("moves"), list) or not revision["moves"]:
        raise CannotRun(f"fix record {path} gives a revision without a list of moves")
    for move in revision["moves"]:
        if not isinstance(move, dict) or any(key not in move for key in REVISION_KEYS):
            raise CannotRun(f"fix record revision move not understood: {move!r:.80}")
    return revision["moves"]


def read_fix(path, record, cells):
    """The fix record, and its entry for each taken spare."""
    try:
        fix = json.loads(Path(path).read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise CannotRun(f"fix record {path} not read: {error}")
    if not isinstance(fix, dict):
        raise CannotRun(f"fix record {path} is not a JSON object")
    for key in ("fix", "base_def_sha256", "taken"):
        if key not in fix:
            raise CannotRun(f"fix record {path} has no {key}")
    if not isinstance(fix["fix"], str) or not isinstance(fix["base_def_sha256"], str):
        raise CannotRun(f"fix record {path} gives fix or base_def_sha256 not as text")
    moves = read_revision(fix, path)
    if not isinstance(fix["taken"], list) or not (fix["taken"] or moves):
        raise CannotRun(f"fix record {path} lists no taken spare and no revision move")

    planned = {cell["name"]: cell["master"] for group in record["groups"] for cell in group["cells"]}
    taken = {}
    for entry in fix["taken"]:
        if not isinstance(entry, dict):
            raise CannotRun(f"fix record entry not understood: {entry!r:.80}")
        for key in ("cell", "master", "role", "pins"):
            if key not in entry:
                raise CannotRun(f"fix record entry {entry.get('cell', '(no cell)')} has no {key}")
        inst = entry["cell"]
        if inst not in planned:
            raise CannotRun(f"fix record names {inst}, which is no spare of the insertion record")
        if inst in taken:
            raise CannotRun(f"fix record names {inst} twice")
        master = planned[inst]
        if master not in cells:
            raise CannotRun(f"{inst} is a {master}, which is in no LEF")
        if entry["master"] != master:
            raise CannotRun(f"fix record gives {inst} as a {entry['master']}, the insertion record as a {master}")

        # Every signal pin, each with a net or null
        pins = entry["pins"]
        if not isinstance(pins, dict):
            raise CannotRun(f"fix record pins of {inst} are not an object")
        signal = cells[master]["inputs"] + cells[master]["outputs"]
        for pin, net in pins.items():
            if pin not in signal:
                raise CannotRun(f"fix record gives {inst} a pin {pin}, which {master} lacks")
            if net is not None and not (isinstance(net, str) and net):
                raise CannotRun(f"fix record gives {inst} {pin} the net {net!r}, not a name or null")
        for pin in signal:
            if pin not in pins:
                raise CannotRun(f"fix record gives no net for {inst} {pin}")
        taken[inst] = entry
    return fix, taken


def load(args):
    for path in [args.record, args.plan] + args.lef + ([args.fix] if args.fix else []):
        if not Path(path).is_file():
            raise CannotRun(f"no file {path}")
    try:
        record = json.loads(Path(args.record).read_text())
        plan = json.loads(Path(args.plan).read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"JSON not read: {error}")
    if not record.get("groups"):
        raise CannotRun(f"{args.record} holds no spare group")
    try:
        sites, areas = check_outline.read_lef(args.lef)
    except check_outline.OutlineError as error:
        raise CannotRun(str(error))
    cells = read_cells(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(cells))
    if unknown:
        raise CannotRun(f"masters in no LEF: {', '.join(unknown[:5])}")
    fix, taken = read_fix(args.fix, record, cells) if args.fix else (None, None)
    return record, plan, sites, areas, cells, design, fix, taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--record", required=True, help="spares_plan.json of the run")
    parser.add_argument("--plan", required=True, help="flow/spares.json")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF")
    parser.add_argument("--shown", type=int, default=20, help="faults printed for one rule, 0 for all")
    parser.add_argument("--fix", help="record of a metal-only fix on this layout")
    args = parser.parse_args()
    start = time.time()

    try:
        record, plan, sites, areas, cells, design, fix, taken = load(args)
    except (OSError, CannotRun) as error:
        print(f"cannot run: {error}")
        print("SPARES FAIL")
        return 1
    report = Report(args.shown)
    report.line("layout", f"{args.def_file}, {len(design['components'])} components, {len(design['nets'])} nets, "
                f"read in {time.time() - start:.1f} s")

    try:
        netlist = Netlist(design, cells)
        memo = {}
        check_groups(record, plan, report)
        spares = check_places(design, record, plan, report)
        if not spares:
            raise CannotRun("no spare cell of the record is in the layout")
        if taken is not None:
            check_taken(netlist, plan, spares, fix, taken, report)
            if fix.get("revision"):
                check_revision(netlist, fix, report)
        tied = check_ties(netlist, plan, spares, report, taken)
        open_ = check_outputs(netlist, plan, spares, report, taken)
        flops = [inst for inst in spares if "CLK" in cells[netlist.master(inst)]["inputs"]
                 and not CLOCK_GATE.match(netlist.master(inst))]
        flop_masters = sorted({netlist.master(inst) for inst in flops})
        if not (tied and open_):
            report.line("scan", "not shown, because a spare input or output fails above")
        elif taken is None:
            report.line("scan", f"spare flops are {', '.join(flop_masters)} without scan pins, with D tied and "
                        "Q open, so no spare is on a scan chain")
        else:
            untaken = sum(inst not in taken for inst in flops)
            report.line("scan", f"spare flops are {', '.join(flop_masters)} without scan pins, so none is a scan "
                        f"cell, and the {untaken} untaken ones have D tied and Q open")
        check_domains(netlist, record, plan, spares, memo, report)
        check_gates(netlist, record, plan, spares, memo, report, taken)
        check_distances(netlist, record, plan, spares, memo, report, taken)
        figures(design, spares, areas, sites, report)
    except CannotRun as error:
        print(f"cannot run: {error}")
        print("SPARES FAIL")
        return 1
    except (KeyError, TypeError, ValueError) as error:
        print(f"cannot run: record or plan not understood: {error!r}")
        print("SPARES FAIL")
        return 1

    report.line("time", f"{time.time() - start:.1f} s")
    if report.total:
        print(f"{report.total} faults")
        print("SPARES FAIL")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
