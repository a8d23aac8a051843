#!/usr/bin/env python3
# ============================================================
# metal_fix_plan.py  Edits of a metal-only fix, checked first
# ============================================================
import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy as np

FANOUT = 8
# A tap's cone is evaluated for every value of its sources up to this
# many bits.
MOST_SOURCE_BITS = 22

REVISION_BITS = 8
REVISION_CELL = "u_regs.u_revision.u_bit{bit}_{level}"
REVISION_MASTERS = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}


class PlanError(Exception):
    pass


# ------------------------------------------------------------
# Netlist and layout
# ------------------------------------------------------------

def read_netlist(path):
    text = Path(path).read_text()
    header, _, body = text.partition(");\n")
    if not body:
        raise PlanError(f"{path}: no module body")
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, inst, pins = match.groups()
        connections = {pin: net.strip().lstrip("\\")
                       for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[inst.lstrip("\\")] = (master, connections)
    if not cells:
        raise PlanError(f"{path}: no cell instances")
    return cells


def read_macros(lef_paths):
    """Signal pin directions and size of every macro."""
    pins, sizes = {}, {}
    for path in lef_paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            found = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                found[pin] = direction.group(1) if direction else "INPUT"
            pins[macro] = found
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return pins, sizes


def read_functions(path):
    """Output functions of every cell of a Liberty file, as numpy code."""
    text = Path(path).read_text()
    functions = {}
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        found = {}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
            head = body[pin.end():pin.end() + 4000]
            head = re.split(r"^\s*pin\s*\(", head, maxsplit=1, flags=re.M)[0]
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", head)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", head)
            if function and direction and direction.group(1) == "output":
                code = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                code = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", code)
                found[pin.group(1)] = compile(code, f"{match.group(1)}/{pin.group(1)}", "eval")
        functions[match.group(1)] = found
    if not functions:
        raise PlanError(f"{path}: no cell with a function")
    return functions


def constant_outputs(functions):
    """Outputs whose Liberty function is a constant, as a tie cell's, by
    master and pin."""
    constants = {}
    for master, pins in functions.items():
        for pin, code in pins.items():
            try:
                level = eval(code, {}, {"value": {}})
            except KeyError:
                continue
            constants.setdefault(master, {})[pin] = bool(level)
    return constants


def read_components(path):
    """Place, status and orientation of every placed component, in um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or units.group(1) != "1000":
        raise PlanError(f"{path}: expected 1000 database units a micron")
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                             text[start:end], re.M):
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2), "status": match.group(3),
            "x": int(match.group(4)) / 1000.0, "y": int(match.group(5)) / 1000.0, "orient": match.group(6)}
    return components


def check_base(def_path, hash_path):
    """The start DEF against the sha256 that the hash file holds."""
    fields = Path(hash_path).read_text().split()
    if not fields or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
        raise PlanError(f"{hash_path} holds no sha256")
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    if digest != fields[0]:
        raise PlanError(f"start DEF {def_path} has sha256 {digest[:16]}..., which does not match "
                        f"{fields[0][:16]}... of {hash_path}")
    return digest


class Netlist:
    def __init__(self, cells, pins, constants):
        self.cells = cells
        self.pins = pins
        self.constants = constants
        self.drivers = {}
        self.loads = {}
        for inst, (master, connections) in cells.items():
            directions = pins.get(master)
            if directions is None:
                raise PlanError(f"no LEF for {master} of {inst}")
            for pin, net in connections.items():
                if directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def net(self, inst, pin):
        if inst not in self.cells:
            raise PlanError(f"no cell {inst} in the netlist")
        net = self.cells[inst][1].get(pin)
        if net is None:
            raise PlanError(f"{inst} {pin} is on no net")
        return net

    def output(self, inst):
        master, connections = self.cells[inst]
        outputs = [pin for pin, direction in self.pins[master].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            raise PlanError(f"{inst} ({master}) has {len(outputs)} outputs, not one")
        return outputs[0], connections.get(outputs[0])

    def constant(self, net):
        """The level of a net that a tie cell drives, or None."""
        driver = self.drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        return self.constants.get(self.cells[inst][0], {}).get(pin)

    def sources(self, net):
        """Registers, macros and ports that reach a net through gates.
        Tie cells give constants and are no sources."""
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                found.add(f"port {current}")
                continue
            if self.constant(current) is not None:
                continue
            inst = driver[0]
            master, connections = self.cells[inst]
            if "CLK" in connections or master.startswith("RM_") or "tie" in master:
                found.add(inst)
                continue
            for pin, other in connections.items():
                if self.pins[master].get(pin) != "OUTPUT":
                    stack.append(other)
        return found


# ------------------------------------------------------------
# Tap functions
# ------------------------------------------------------------

def input_bits(netlist, spec):
    """Registers of one named input, least significant bit first."""
    if "[*]" not in spec:
        if spec not in netlist.cells:
            raise PlanError(f"no register {spec}")
        return [spec]
    form = re.escape(spec).replace(r"\[\*\]", r"\[(\d+)\]")
    bits = {}
    for inst in netlist.cells:
        match = re.fullmatch(form, inst)
        if match:
            bits[int(match.group(1))] = inst
    if not bits or sorted(bits) != list(range(len(bits))):
        raise PlanError(f"{spec} names no whole bus of registers")
    return [bits[index] for index in range(len(bits))]


def check_function(name, tap, net, netlist, functions):
    """The tap's net against its stated function, for every value of its
    sources; a source that the function does not name stops the plan."""
    inputs = {key: input_bits(netlist, spec) for key, spec in tap["inputs"].items()}
    registers = [inst for bits in inputs.values() for inst in bits]
    sources = netlist.sources(net)
    unnamed = sorted(sources - set(registers))
    if unnamed:
        raise PlanError(f"tap {name}: {net} is reached from {unnamed[0]}, which its function does not name"
                        + (f", and {len(unnamed) - 1} more" if len(unnamed) > 1 else ""))
    if len(registers) > MOST_SOURCE_BITS:
        raise PlanError(f"tap {name}: {len(registers)} source bits, more than {MOST_SOURCE_BITS}")

    vectors = np.arange(1 << len(registers), dtype=np.int64)
    value = {}
    for index, inst in enumerate(registers):
        q = netlist.cells[inst][1].get("Q")
        if q is None:
            raise PlanError(f"tap {name}: {inst} has no Q")
        value[q] = ((vectors >> index) & 1).astype(bool)

    ties = []
    stack = [net]
    while stack:
        current = stack[-1]
        if current in value:
            stack.pop()
            continue
        inst, pin = netlist.drivers[current]
        level = netlist.constant(current)
        if level is not None:
            value[current] = np.full_like(vectors, level, dtype=bool)
            ties.append(inst)
            stack.pop()
            continue
        master, connections = netlist.cells[inst]
        pending = [other for other_pin, other in connections.items()
                   if netlist.pins[master].get(other_pin) != "OUTPUT" and other not in value]
        if pending:
            stack.extend(pending)
            continue
        arguments = {other_pin: value[other] for other_pin, other in connections.items()
                     if netlist.pins[master].get(other_pin) != "OUTPUT"}
        if pin not in functions.get(master, {}):
            raise PlanError(f"tap {name}: no function for {master} {pin}")
        value[current] = np.asarray(eval(functions[master][pin], {}, {"value": arguments}), dtype=bool)
        stack.pop()

    names = {}
    offset = 0
    for key, bits in inputs.items():
        word = np.zeros_like(vectors)
        for bit in range(len(bits)):
            word |= ((vectors >> (offset + bit)) & 1) << bit
        names[key] = word
        offset += len(bits)
    wanted = (np.asarray(eval(tap["function"], {}, names)).astype(np.int64) & 1).astype(bool)
    wrong = np.flatnonzero(wanted != value[net])
    if wrong.size:
        example = {key: int(word[wrong[0]]) for key, word in names.items()}
        raise PlanError(f"tap {name}: {net} differs from {tap['function']} at {wrong.size} of "
                        f"{vectors.size} values, for example {example}")
    return len(registers), sorted(ties)


# ------------------------------------------------------------
# Spares
# ------------------------------------------------------------

def resolve(change, netlist, functions):
    taps, checked = {}, {}
    for name, tap in change.get("taps", {}).items():
        inst, pin = tap["driver"].rsplit("/", 1)
        net = netlist.net(inst, pin)
        if netlist.drivers.get(net) != (inst, pin):
            raise PlanError(f"tap {name}: {inst} {pin} does not drive {net}")
        taps[name] = net
        checked[name] = check_function(name, tap, net, netlist, functions)

    joins = {}
    for name, join in change.get("joins", {}).items():
        inst = join["register"]
        path = join["path"]
        net = netlist.net(inst, path[0])
        cells = [inst]
        for pin in path[1:]:
            driver = netlist.drivers.get(net)
            if driver is None:
                raise PlanError(f"join {name}: {net} has no driver")
            inst = driver[0]
            cells.append(inst)
            net = netlist.net(inst, pin)
        reached = netlist.sources(net)
        banned = sorted(source for source in reached
                        if any(fnmatch.fnmatchcase(source, form) for form in change.get("return_path", [])))
        if banned:
            raise PlanError(f"join {name}: {net} is reached from {banned[0]} and {len(banned) - 1} more "
                            f"return-path registers")
        joins[name] = {"net": net, "sink": (inst, path[-1]), "cells": cells, "sources": len(reached)}
    return taps, joins, checked


def kind_of(cell_name, group_name):
    match = re.fullmatch(re.escape(group_name) + r"_([a-z0-9]+)_(\d+)", cell_name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def choose_group(change, record, netlist, components, taps, joins):
    needed = {}
    gate = record.get("clock_gate")
    for cell in change["cells"]:
        needed[cell["kind"]] = needed.get(cell["kind"], 0) + 1
        if gate and cell["kind"] in gate["flops"]:
            needed[gate["kind"]] = needed.get(gate["kind"], 0) + 1
            if "enable" not in cell:
                needed[gate["enable_tie"]] = needed.get(gate["enable_tie"], 0) + 1

    # Design pins that the new connections reach
    def place(inst):
        component = components.get(inst)
        if component is None:
            raise PlanError(f"{inst} is not placed in the DEF")
        return component["x"], component["y"]

    points = []
    for cell in change["cells"]:
        for value in cell["pins"].values():
            source, _, name = value.partition(":")
            if source == "tap":
                points.append(place(netlist.drivers[taps[name]][0]))
            elif source == "join":
                points.append(place(netlist.drivers[joins[name]["net"]][0]))
    for name in change.get("sinks", {}):
        points.append(place(joins[name]["sink"][0]))

    ranked = []
    for group in record["groups"]:
        kinds = {}
        for cell in group["cells"]:
            kind, index = kind_of(cell["name"], group["name"])
            kinds.setdefault(kind, []).append((index, cell["name"], cell["master"]))
        if any(len(kinds.get(kind, [])) < count for kind, count in needed.items()):
            continue
        x, y = group["centre"]
        length = sum(abs(px - x) + abs(py - y) for px, py in points)
        ranked.append((length, group["name"], group, kinds))
    if not ranked:
        raise PlanError("no spare group holds every kind that the fix needs")
    ranked.sort(key=lambda entry: entry[:2])

    # A change list names its group where the nearest one would leave a
    # register beyond a distance rule of the spare plan.
    wanted = change.get("group", {}).get("name")
    for rank, (length, name, group, kinds) in enumerate(ranked, 1):
        if wanted in (None, name):
            return length, group, kinds, rank, [(entry[1], round(entry[0], 1)) for entry in ranked[:3]]
    raise PlanError(f"group {wanted} is not a spare group with every kind that the fix needs")


def plan_spares(change, record, netlist, functions, components):
    taps, joins, checked = resolve(change, netlist, functions)
    if not change.get("cells"):
        if taps or joins or change.get("sinks"):
            raise PlanError("taps, joins or sinks are given but no spare cell")
        return {"group": None, "taps": {}, "joins": {}, "taken": [], "opened": []}, [], [], []
    length, group, kinds, rank, nearest = choose_group(change, record, netlist, components, taps, joins)

    taken = []
    used = {kind: sorted(cells) for kind, cells in kinds.items()}
    connects, creates = [], []

    def resolve_net(inst, pin, value):
        source, _, name = value.partition(":")
        if source == "tap":
            return taps[name]
        if source == "join":
            return joins[name]["net"]
        if source == "new":
            if name in netlist.drivers or name in netlist.loads:
                raise PlanError(f"new net {name} is already in the netlist")
            if name not in creates:
                creates.append(name)
            return name
        raise PlanError(f"{inst} {pin}: unknown source in {value}")

    def take(kind):
        if not used.get(kind):
            raise PlanError(f"{group['name']} has no {kind} left")
        _, inst, master = used[kind].pop(0)
        if inst not in netlist.cells:
            raise PlanError(f"spare {inst} of the record is missing from the netlist")
        before = netlist.cells[inst][1]
        return inst, master, {pin: before.get(pin) for pin in netlist.pins[master]}

    gates = {flop: (name, entry) for name, entry in group.get("gates", {}).items() for flop in entry["flops"]}
    gate_plan = record.get("clock_gate")
    opened = []
    for cell in change["cells"]:
        inst, master, pins = take(cell["kind"])
        for pin, value in cell["pins"].items():
            if pin not in netlist.pins[master]:
                raise PlanError(f"{inst} ({master}) has no pin {pin}")
            pins[pin] = resolve_net(inst, pin, value)
            connects.append((inst, pin, pins[pin]))
        taken.append({"cell": inst, "master": master, "role": cell["role"], "pins": pins})
        if "enable" in cell and inst not in gates:
            raise PlanError(f"{inst} is behind no clock gate, so its enable cannot be given")

        # A taken flop's clock gate is opened: its enable leaves the tie-low
        # for a tie-high of the group, or for the net that the change names.
        if inst in gates:
            gate, entry = gates[inst]
            gate_pins = gate_plan["pins"]
            if any(item["cell"] == gate for item in taken):
                raise PlanError(f"{gate} opens for {inst} and is taken again")
            master_gate = netlist.cells.get(gate, (None,))[0]
            if master_gate is None:
                raise PlanError(f"clock gate {gate} of the record is missing from the netlist")
            before = netlist.cells[gate][1]
            if netlist.constant(before.get(gate_pins["enable"])) is not False:
                raise PlanError(f"{gate} {gate_pins['enable']} is not on a tie-low, so {gate} is open already")
            if "enable" in cell:
                enable = resolve_net(gate, gate_pins["enable"], cell["enable"])
                source = f"net {enable}"
            else:
                tie, tie_master, tie_pins = take(gate_plan["enable_tie"])
                output, _ = netlist.output(tie)
                enable = f"{gate}_enable"
                if enable in netlist.drivers or enable in netlist.loads:
                    raise PlanError(f"new net {enable} is already in the netlist")
                creates.append(enable)
                tie_pins[output] = enable
                connects.append((tie, output, enable))
                taken.append({"cell": tie, "master": tie_master, "role": f"enable of {gate}", "pins": tie_pins})
                source = tie
            gate_after = {pin: before.get(pin) for pin in netlist.pins[master_gate]}
            gate_after[gate_pins["enable"]] = enable
            connects.append((gate, gate_pins["enable"], enable))
            taken.append({"cell": gate, "master": master_gate, "role": f"clock gate of {inst}, opened by {source}",
                          "pins": gate_after})
            opened.append({"gate": gate, "flop": inst, "enable": enable, "by": source,
                           "checked": "enable" in cell})

    moves = []
    for name, value in change.get("sinks", {}).items():
        source, _, net = value.partition(":")
        if source != "new" or net not in creates:
            raise PlanError(f"sink of {name} must be a new net of the fix, not {value}")
        inst, pin = joins[name]["sink"]
        moves.append((inst, pin, joins[name]["net"], net))

    # Liberty's fanout limit on every design net that gains a load
    fanout = {}
    for inst, pin, net in connects:
        if netlist.pins[netlist.cells[inst][0]][pin] == "OUTPUT" or net in creates:
            continue
        fanout[net] = fanout.get(net, len(netlist.loads.get(net, []))) + 1
    for net, count in fanout.items():
        if count > FANOUT:
            raise PlanError(f"{net} would drive {count} pins, above {FANOUT}")

    plan = {
        "group": group["name"],
        "group_centre": group["centre"],
        "wire_estimate_um": round(length, 1),
        "group_rank": rank,
        "nearest_groups": nearest,
        "taps": {name: {"net": net, "driver": change["taps"][name]["driver"],
                        "function": change["taps"][name]["function"], "source_bits": checked[name][0],
                        "tie_cells": checked[name][1],
                        "loads_before": len(netlist.loads.get(net, [])),
                        "loads_after": fanout.get(net, len(netlist.loads.get(net, [])))}
                 for name, net in taps.items()},
        "joins": {name: {"net": join["net"], "sink": "/".join(join["sink"]), "path": join["cells"],
                         "cone_nets": join["sources"]}
                  for name, join in joins.items()},
        "taken": taken,
        "opened": opened,
    }
    return plan, connects, creates, moves


# ------------------------------------------------------------
# Revision pairs
# ------------------------------------------------------------

def revision_pair(netlist, components, sizes, bit):
    """Both cells of a bit's pair, checked, and the level that drives the bit."""
    if isinstance(bit, bool) or not isinstance(bit, int) or not 0 <= bit < REVISION_BITS:
        raise PlanError(f"revision bit {bit!r} is not a bit of ID[{REVISION_BITS - 1}:0]")
    pair = {}
    for level, master in REVISION_MASTERS.items():
        inst = REVISION_CELL.format(bit=bit, level=level)
        if inst not in netlist.cells:
            raise PlanError(f"revision bit {bit}: no cell {inst} in the netlist")
        if netlist.cells[inst][0] != master:
            raise PlanError(f"revision bit {bit}: {inst} is a {netlist.cells[inst][0]}, not a {master}")
        component = components.get(inst)
        if component is None:
            raise PlanError(f"revision bit {bit}: {inst} is not placed in the DEF")
        if component["status"] != "FIXED":
            raise PlanError(f"revision bit {bit}: {inst} is {component['status']}, not FIXED")
        pin, net = netlist.output(inst)
        pair[level] = {"cell": inst, "pin": pin, "net": net, "loads": netlist.loads.get(net, []) if net else [],
                       **component}

    high, low = pair["high"], pair["low"]
    abutted = high["y"] == low["y"] and high["orient"] == low["orient"] \
        and abs(high["x"] + sizes[REVISION_MASTERS["high"]][0] - low["x"]) < 5e-4
    if not abutted:
        raise PlanError(f"revision bit {bit}: {high['cell']} at ({high['x']}, {high['y']}) {high['orient']} and "
                        f"{low['cell']} at ({low['x']}, {low['y']}) {low['orient']} are not abutted, "
                        "high on the left")

    driving = [level for level, cell in pair.items() if cell["loads"]]
    if len(driving) != 1:
        raise PlanError(f"revision bit {bit}: {len(driving)} cells of the pair drive a load, not one")
    level = driving[0]
    if len(pair[level]["loads"]) != 1:
        raise PlanError(f"revision bit {bit}: net {pair[level]['net']} has {len(pair[level]['loads'])} loads, "
                        "not one")
    return level, pair


def revision_value(netlist):
    """ID[7:0] as the netlist gives it, or None where a bit is unclear."""
    value = 0
    for bit in range(REVISION_BITS):
        levels = []
        for level in REVISION_MASTERS:
            inst = REVISION_CELL.format(bit=bit, level=level)
            if inst in netlist.cells:
                net = netlist.cells[inst][1].get(netlist.output(inst)[0])
                if net and netlist.loads.get(net):
                    levels.append(level)
        if len(levels) != 1:
            return None
        value |= (levels[0] == "high") << bit
    return value


def plan_revision(change, netlist, components, sizes):
    entries = change.get("revision", [])
    if isinstance(entries, dict):
        entries = [entries]
    wanted = change.get("revision_value")
    if wanted is not None and entries:
        raise PlanError("a change list gives revision or revision_value, not both")
    if wanted is None and not entries:
        return None, []

    before = revision_value(netlist)
    if wanted is not None:
        try:
            value = int(wanted, 0) if isinstance(wanted, str) else int(wanted)
        except ValueError:
            raise PlanError(f"revision_value {wanted!r} is not a number")
        if not 0 <= value < 1 << REVISION_BITS:
            raise PlanError(f"revision_value {wanted!r} does not fit ID[{REVISION_BITS - 1}:0]")
        if before is None:
            raise PlanError("the revision of the netlist cannot be read: a bit has no single driving cell")
        if value == before:
            raise PlanError(f"the revision is 0x{value:02x} already")
        entries = [{"bit": bit, "to": "high" if value >> bit & 1 else "low"}
                   for bit in range(REVISION_BITS) if (value ^ before) >> bit & 1]

    moves, after = [], before
    for entry in entries:
        bit, target = entry.get("bit"), entry.get("to")
        if target not in REVISION_MASTERS:
            raise PlanError(f"revision bit {bit}: 'to' is {target!r}, not high or low")
        if any(move["bit"] == bit for move in moves):
            raise PlanError(f"revision bit {bit} is moved twice")
        level, pair = revision_pair(netlist, components, sizes, bit)
        if level == target:
            raise PlanError(f"revision bit {bit}: {pair[target]['cell']} drives the bit already")
        source, load = pair[level], pair[level]["loads"][0]
        moves.append({"bit": bit, "from": source["cell"], "from_pin": source["pin"],
                      "to": pair[target]["cell"], "to_pin": pair[target]["pin"],
                      "bit_net": source["net"], "idle_net": pair[target]["net"], "load": "/".join(load)})
        if after is not None:
            after ^= 1 << bit
    shown = [None if value is None else f"0x{value:02x}" for value in (before, after)]
    return {"before": shown[0], "after": shown[1], "moves": moves}, moves


# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

def tcl_name(text):
    return "{" + text + "}"


def tcl_list(name, rows):
    lines = [f"set {name} [list \\"]
    for row in rows:
        lines.append("    [list " + " ".join(tcl_name(str(item)) for item in row) + "] \\")
    lines.append("]")
    return lines


def write_tcl(path, plan, connects, creates, moves, revision, watched, flops):
    lines = [f"# Edits of the metal-only fix: {plan['fix']}", ""]
    lines.append("set fix_taken [list " + " ".join(tcl_name(cell["cell"]) for cell in plan["taken"]) + "]")
    lines.append("set fix_new_nets [list " + " ".join(tcl_name(net) for net in creates) + "]")
    lines += tcl_list("fix_connects", connects)
    lines += tcl_list("fix_moves", moves)
    lines += tcl_list("fix_revision", [(move["bit"], move["from"], move["from_pin"], move["to"], move["to_pin"],
                                        move["bit_net"], move["idle_net"] or "") for move in revision])
    lines.append("set fix_watched [list " + " ".join(tcl_name(pin) for pin in watched) + "]")
    lines.append("set fix_flops [list " + " ".join(tcl_name(pin) for pin in flops) + "]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True, help="change list of the fix (JSON)")
    parser.add_argument("--netlist", required=True, help="final netlist of the start")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the start")
    parser.add_argument("--spares", required=True, help="spares_plan.json of the start")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="cell Liberty, for the taps' functions")
    parser.add_argument("--base-hash", required=True, help="sha256sum line of the start DEF")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    try:
        base_sha = check_base(args.def_file, args.base_hash)
        change = json.loads(Path(args.change).read_text())
        if not isinstance(change.get("fix"), str) or not change["fix"]:
            raise PlanError(f"{args.change} gives no title under fix")
        record = json.loads(Path(args.spares).read_text())
        pins, sizes = read_macros(args.lef)
        functions = read_functions(args.liberty)
        netlist = Netlist(read_netlist(args.netlist), pins, constant_outputs(functions))
        components = read_components(args.def_file)
        spares, connects, creates, moves = plan_spares(change, record, netlist, functions, components)
        revision, revision_moves = plan_revision(change, netlist, components, sizes)
        if not spares["taken"] and not revision_moves:
            raise PlanError(f"{args.change} takes no spare and moves no revision bit")
    except (PlanError, KeyError, ValueError, TypeError, OSError, SyntaxError, NameError) as error:
        print(f"metal_fix_plan: {error}", file=sys.stderr)
        return 1

    plan = {"fix": change["fix"], "base_def_sha256": base_sha, **spares}
    if revision:
        plan["revision"] = revision
    watched = [f"{join['register']}/{join['path'][0]}" for join in change.get("joins", {}).values()]
    # A gate opened by a design net has a clock gating check at its enable.
    flops = [f"{cell['cell']}/D" for cell in plan["taken"] if "D" in cell["pins"] and "CLK" in cell["pins"]]
    flops += [f"{entry['gate']}/{record['clock_gate']['pins']['enable']}" for entry in plan["opened"]
              if entry["checked"]]
    write_tcl(args.tcl, plan, connects, creates, moves, revision_moves, watched, flops)
    Path(args.record).write_text(json.dumps(plan, indent=2) + "\n")

    print(f"start DEF sha256 {base_sha[:16]}... matches {args.base_hash}")
    if plan["taken"]:
        print(f"group {plan['group']} at {plan['group_centre']}, {len(plan['taken'])} spares, "
              f"{len(creates)} new nets, about {plan['wire_estimate_um']} um of wire to the taps and sinks")
        print(f"group {plan['group']} is number {plan['group_rank']} by wire; the nearest: {plan['nearest_groups']}")
    for name, tap in plan["taps"].items():
        ties = tap["tie_cells"]
        print(f"tap  {name:16s} {tap['net']:28s} loads {tap['loads_before']} -> {tap['loads_after']}, "
              f"equal to {tap['function']} over all {1 << tap['source_bits']} values of its sources"
              + (f", with {', '.join(ties)} as {'a constant' if len(ties) == 1 else 'constants'}" if ties else ""))
    for name, join in plan["joins"].items():
        print(f"join {name:16s} {join['net']:28s} at {join['sink']}, cone of {join['cone_nets']} sources")
    for entry in plan["opened"]:
        print(f"gate {entry['gate']} opened for {entry['flop']}: {entry['enable']} from {entry['by']} on its "
              f"enable, in place of its tie-low")
    if revision:
        count = len(revision_moves)
        print(f"revision {revision['before']} -> {revision['after']}, {count} bit{'s' if count != 1 else ''} moved, "
              "no spare")
        for move in revision_moves:
            print(f"bit  {move['bit']}  net {move['bit_net']} to {move['load']} moves from {move['from']} to "
                  f"{move['to']}, net {move['idle_net']} the other way")
    return 0


if __name__ == "__main__":
    sys.exit(main())
