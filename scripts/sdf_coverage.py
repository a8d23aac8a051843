#!/usr/bin/env python3
# ============================================================
# sdf_coverage.py  Instances and nets that an SDF must time
# ============================================================
import argparse
import json
import re
import sys
from collections import defaultdict


# The bench's time precision. The simulator rounds each value to it, and
# leaves a wire to an output port that rounds to zero unapplied.
PRECISION_NS = 0.001


class CoverageError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# ------------------------------------------------------------
# Liberty: pin directions and cells with timing arcs
# ------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M)]
        if not starts:
            raise CoverageError(f"{path}: no cells")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)\"?",
                                   body, re.S):
                pins.setdefault(pin.group(2), pin.group(4))
            arcs = bool(re.search(r"\btiming\s*\(", body))
            cells[match.group(1)] = {"pins": pins, "arcs": arcs}
    return cells


# ------------------------------------------------------------
# Netlist: instances and driver-load pairs of each net
# ------------------------------------------------------------

def read_netlist(path, cells):
    text = open(path).read()
    body = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*)^endmodule", text, re.S | re.M)
    if not body:
        raise CoverageError(f"{path}: no module")
    declarations, statements = body.group(3), body.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", declarations, re.M):
        name = plain(match.group(5))
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = match.group(1)
        else:
            ports[name] = match.group(1)
    if re.search(r"^\s*assign\b", statements, re.M):
        raise CoverageError(f"{path}: assign statements are not read")

    instances = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, direction in ports.items():
        (drivers if direction == "input" else loads)[port].append(port)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(statements):
        master, instance, connections = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("input", "output", "inout", "wire"):
            continue
        if master not in cells:
            raise CoverageError(f"{path}: instance {instance} of {master}, which no Liberty file holds")
        instances[instance] = master
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            name, net = pin.group(1), pin.group(2)
            direction = cells[master]["pins"].get(name)
            if direction is None:
                raise CoverageError(f"{instance}: pin {name} is not in the Liberty cell {master}")
            if net.startswith("{"):
                bits = [plain(part) for part in net[1:-1].split(",")]
                width = len(bits)
                targets = [(f"{name}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                targets = [(name, plain(net))] if net else []
            for pin_name, net_name in targets:
                if not net_name or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net_name):
                    continue
                endpoint = f"{instance}.{pin_name}"
                (drivers if direction == "output" else loads)[net_name].append(endpoint)
    pairs = set()
    for net, sources in drivers.items():
        for source in sources:
            for load in loads.get(net, []):
                pairs.add((source, load))
    return instances, pairs


# ------------------------------------------------------------
# SDF: timed instances and interconnect pairs
# ------------------------------------------------------------

def read_sdf(path):
    timed = {}
    pairs = set()
    empty = 0
    zero_arcs = []
    zero_port_wires = 0
    current = None
    instance = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE"):
                current = [re.search(r'"(\S+)"', stripped).group(1), None]
            elif stripped.startswith("(INSTANCE") and current is not None:
                name = stripped[len("(INSTANCE"):].rstrip(")").strip()
                current[1] = plain(name)
                instance = current[1]
                if current[1]:
                    if current[1] in timed:
                        raise CoverageError(f"{path}: instance {current[1]} given twice")
                    timed[current[1]] = current[0]
                current = None
            elif stripped.startswith("(IOPATH"):
                values = re.findall(r"-?\d+\.\d+", stripped)
                if values and all(float(value) == 0.0 for value in values):
                    zero_arcs.append(f"{instance} {' '.join(stripped.split()[1:3])}")
            elif stripped.startswith("(INTERCONNECT"):
                words = stripped.split()
                pairs.add((endpoint(words[1]), endpoint(words[2])))
                values = [abs(float(value)) for value in re.findall(r"-?\d+\.\d+", stripped)]
                if "." not in endpoint(words[2]) and values and max(values) < PRECISION_NS / 2:
                    zero_port_wires += 1
            empty += stripped.count("()")
    return timed, pairs, empty, zero_arcs, zero_port_wires


def endpoint(text):
    """Instance and pin of an SDF port path, or a top-level port."""
    split = re.match(r"^(.*[^\\])\.([\w]+(\[\d+\])?)$", text)
    if not split:
        return plain(text)
    return f"{plain(split.group(1))}.{split.group(2)}"


def def_masters(path, names):
    """Masters of the named components of a DEF."""
    wanted = set(names)
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) > 3 and words[0] == "-" and words[3] == "+":
                name = plain(words[1])
                if name in wanted:
                    found[name] = words[2]
    return found


def compare(liberty, netlist, sdf, layout_def):
    cells = read_liberty(liberty)
    instances, net_pairs = read_netlist(netlist, cells)
    timed, sdf_pairs, empty, zero_arcs, zero_port_wires = read_sdf(sdf)

    # The netlist leaves out the antenna diodes that routing added. Their
    # wires are timed, and only cells without arcs or outputs may be such.
    absent = {load.rsplit(".", 1)[0] for _, load in sdf_pairs - net_pairs
              if "." in load and load.rsplit(".", 1)[0] not in instances}
    masters = def_masters(layout_def, absent)
    diodes = {name for name in absent if name in masters and masters[name] in cells
              and not cells[masters[name]]["arcs"]
              and "output" not in cells[masters[name]]["pins"].values()}
    layout_only = {pair for pair in sdf_pairs - net_pairs if pair[1].rsplit(".", 1)[0] in diodes}
    sdf_pairs = sdf_pairs - layout_only
    with_arcs = {name for name, master in instances.items() if cells[master]["arcs"]}
    faults = []
    missing = sorted(with_arcs - set(timed))
    extra = sorted(set(timed) - set(instances))
    mismatched = sorted(name for name in set(timed) & set(instances) if timed[name] != instances[name])
    if missing:
        faults.append(f"{len(missing)} instances with timing arcs have no SDF entry, "
                      f"for example {', '.join(missing[:3])}")
    if extra:
        faults.append(f"{len(extra)} SDF entries name no instance, for example {', '.join(extra[:3])}")
    if mismatched:
        faults.append(f"{len(mismatched)} SDF entries name another cell, for example {mismatched[0]}")
    unwired = sorted(net_pairs - sdf_pairs)
    unknown = sorted(sdf_pairs - net_pairs)
    if unwired:
        faults.append(f"{len(unwired)} driver-load pairs have no INTERCONNECT entry, for example "
                      f"{' -> '.join(unwired[0])}")
    if unknown:
        faults.append(f"{len(unknown)} INTERCONNECT entries join no driver and load, for example "
                      f"{' -> '.join(unknown[0])}")
    # No cell arc of the kit takes no time, so an arc of zero is one that
    # the writer left out.
    if zero_arcs:
        faults.append(f"{len(zero_arcs)} cell arcs are zero, for example {zero_arcs[0]}")
    masters = defaultdict(int)
    for name in with_arcs:
        masters[instances[name]] += 1
    return {
        "instances": len(instances), "with_arcs": len(with_arcs), "sdf_instances": len(timed),
        "net_pairs": len(net_pairs), "sdf_pairs": len(sdf_pairs), "empty_fields": empty,
        "layout_only_pairs": len(layout_only), "zero_port_wires": zero_port_wires,
        "masters_with_arcs": dict(sorted(masters.items())), "faults": faults,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the same layout")
    args = parser.parse_args()
    try:
        result = compare(args.liberty, args.netlist, args.sdf, args.layout_def)
    except (CoverageError, OSError, AttributeError) as error:
        print(f"SDF COVERAGE FAIL cannot read: {error}")
        return 1
    print(json.dumps({key: value for key, value in result.items() if key != "masters_with_arcs"}, indent=1))
    for fault in result["faults"]:
        print(f"SDF COVERAGE FAIL {fault}")
    if result["faults"]:
        return 1
    print("SDF COVERAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
