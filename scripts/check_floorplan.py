#!/usr/bin/env python3
# ============================================================
# check_floorplan.py  Placed design against floorplan and scan plan
# ============================================================
"""Holds a placed DEF of elmvale_dpd to its floorplan and scan targets.

Checks the outline, the SRAM places, the port bands and order, the supply
connections, the scan chains, the scan_en tree and the placed slack. Every
check is also run on a damaged copy of the design, which it must reject, so
that a check that cannot fail does not pass unseen.
"""

import argparse
import copy
import json
import re
import sys
from pathlib import Path

ASPECT = 1.4
SCAN_MASTERS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
THROUGH = {"X": "A", "Y": "A", "GCLK": "CLK"}
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
CHAINS = 16
RING_CHAIN = 15
FANOUT = 8
BALANCE = 1.10
SYNC_RESETS = {"rst_n", "ring_rst_n"}
SUPPLY_PINS = {"VDD": ("VDD", "VDD!", "VDDARRAY!"), "VSS": ("VSS", "VSS!")}

# A port counts as on an edge within 1 um of it. Its origin sits half
# the pin length (0.36 um) inside the die.
EDGE_DEPTH = 1.0

# The pin placer moves clk to the nearest Metal3 track (0.42 um pitch),
# half a pitch off at most. The planned clock_pin can fall exactly between
# two tracks, so one 5 nm grid step is added to avoid a rounding fault.
CLOCK_TOLERANCE = 0.215


class CannotRun(Exception):
    pass


# ------------------------------------------------------------
# Port order
# ------------------------------------------------------------

def bits(bus, count):
    return [f"{bus}[{index}]" for index in range(count)]


LANES = 8
LANE_BITS = 12
CONVERTER_BUSES = ("dac_i", "dac_q", "obs_i", "obs_q")

# East, north to south: lane 0 to 7, each bus of a lane from its top bit down
LANE_ORDER = [[f"{bus}[{LANE_BITS * lane + bit}]" for bus in CONVERTER_BUSES
               for bit in reversed(range(LANE_BITS))] for lane in range(LANES)]

# West, north to south
WEST_ORDER = (["modem_start", "modem_valid", "modem_ready", "modem_busy", "modem_error"]
              + bits("modem_data", 16) + ["sec_valid", "sec_ready"] + bits("sec_data", 4))

# North, west to east
NORTH_ORDER = (["rst_n", "ring_clk", "ring_rst_n", "ring_in_valid"] + bits("ring_in_data", 8)
               + ["ring_out_valid"] + bits("ring_out_data", 8) + ["test_mode", "scan_en"]
               + bits("scan_in", 16) + bits("scan_out", 16))


# ------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------

def name(text):
    return text.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|REGIONS|GROUPS) \d+ ;\n(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for entry in statements(parts["COMPONENTS"]):
        fields = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", entry)
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        components[name(fields[1])] = {
            "master": fields[2], "status": status, "orient": orient,
            "x": int(x) / scale if x else None, "y": int(y) / scale if y else None,
        }

    pins = {}
    for entry in statements(parts["PINS"]):
        pin = name(entry.split()[1])
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[pin] = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None

    regions = {}
    for entry in statements(parts.get("REGIONS", "")):
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        regions[name(entry.split()[1])] = [[int(value) / scale for value in box] for box in boxes]
    groups = {}
    for entry in statements(parts.get("GROUPS", "")):
        fields = entry.split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", entry)
        for member in fields[2:]:
            groups[name(member)] = name(region.group(1)) if region else name(fields[1])

    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        for entry in statements(parts.get(section, "")):
            net = name(entry.split()[1])
            ends = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            nets[net] = [(name(inst), name(pin)) for inst, pin in ends]
    return {"scale": scale, "die": die, "components": components, "pins": pins, "nets": nets,
            "regions": regions, "groups": groups}


def connections(design):
    """(instance, pin) -> net, and net -> driver."""
    pin_net, driver = {}, {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            pin_net[(inst, pin)] = net
            if inst == "PIN" and design["pins"].get(pin, ()) is not None and pin not in driver:
                driver.setdefault(net, ("PIN", pin))
            elif pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
    return pin_net, driver


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

def check_outline(design, plan):
    faults = []
    die = design["die"]
    if [round(value, 3) for value in die] != [round(value, 3) for value in plan["die"]]:
        faults.append(f"die {die} is not the planned {plan['die']}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect / ASPECT - 1) > 0.005:
        faults.append(f"die aspect {aspect:.4f} is not {ASPECT}")
    return faults


def sram_slots(plan, components):
    master = plan["sram"]["master"]
    slots = {}
    for inst, component in components.items():
        if component["master"] != master:
            continue
        index = int((re.search(r"\[(\d+)\]", inst) or re.match("()", "0")).group(1) or 0)
        if "u_out_bank" in inst:
            slots[inst] = plan["north_row"][index]
        elif "u_obs_bank" in inst:
            slots[inst] = plan["south_row"][index]
        else:
            slots[inst] = plan["coef"]
    return slots


def check_macros(design, plan):
    faults = []
    components = design["components"]
    slots = sram_slots(plan, components)
    if len(slots) != 7:
        faults.append(f"{len(slots)} SRAMs, not 7")
    width, height = plan["sram"]["width"], plan["sram"]["height"]
    core = plan["core"]
    boxes = []
    for inst, (x, y, orient) in sorted(slots.items()):
        component = components[inst]
        if component["status"] != "FIXED":
            faults.append(f"{inst} is {component['status']}, not FIXED")
        if (component["x"], component["y"], component["orient"]) != (x, y, {"R0": "N", "MX": "FS"}[orient]):
            faults.append(f"{inst} at {component['x']} {component['y']} {component['orient']}, planned {x} {y} {orient}")
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{inst} leaves the core")
        if any(abs(value * 1000 - round(value * 1000 / 5) * 5) > 1e-6 for value in box[:2]):
            faults.append(f"{inst} is off the 5 nm grid")
        for other, other_box in boxes:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"{inst} overlaps {other}")
        boxes.append((inst, box))
    return faults


def check_regions(design, plan, widths):
    faults = []
    outside = []
    for inst, region in design["groups"].items():
        component = design["components"].get(inst)
        if component is None or component["x"] is None:
            continue
        width = widths.get(component["master"], 0.0)
        x, y = component["x"], component["y"]
        if not any(lx - 1e-6 <= x and x + width <= ux + 1e-6 and ly - 1e-6 <= y < uy
                   for lx, ly, ux, uy in design["regions"].get(region, [])):
            outside.append(inst)
    if outside:
        faults.append(f"{len(outside)} cells leave their region, such as {outside[0]}")
    boxes = [(region, box) for region, found in design["regions"].items() for box in found]
    for at, (region, box) in enumerate(boxes):
        for other, other_box in boxes[at + 1:]:
            if region != other and box[0] < other_box[2] and other_box[0] < box[2] \
                    and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"regions {region} and {other} overlap")
    if not design["groups"]:
        faults.append("no placement region holds any cell")
    return faults


def edge_of(design, point):
    x, y = point
    lx, ly, ux, uy = design["die"]
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_DEPTH else "inside"


def interval(plan, key):
    value = plan.get(key)
    if not (isinstance(value, list) and len(value) == 2
            and all(isinstance(bound, (int, float)) for bound in value) and value[0] < value[1]):
        raise CannotRun(f"plan {key} is {value!r}, not one interval [lo, hi]")
    return value


def pin_plan(plan):
    north = plan.get("north_pins")
    if not (isinstance(north, list) and north and all(
            isinstance(item, list) and len(item) == 2 and all(isinstance(bound, (int, float)) for bound in item)
            and item[0] < item[1] for item in north)):
        raise CannotRun(f"plan north_pins is {north!r}, not a list of intervals [[lo, hi], ...]")
    for key in ("clock_pin", "clock_gap", "north_pitch"):
        if not isinstance(plan.get(key), (int, float)):
            raise CannotRun(f"plan {key} is {plan.get(key)!r}, not a number")
    return {"east": interval(plan, "east_pins"), "west": interval(plan, "west_pins"), "north": north,
            "clock": plan["clock_pin"], "gap": plan["clock_gap"], "pitch": plan["north_pitch"]}


def check_pins(design, plan):
    bands = pin_plan(plan)
    pins = design["pins"]
    faults = []
    converter = [pin for lane in LANE_ORDER for pin in lane]
    named = set(converter) | set(WEST_ORDER) | set(NORTH_ORDER) | {"clk"}

    for pin in sorted(set(pins) - named):
        faults.append(f"port {pin} belongs to no port group")
    for pin in sorted(named - set(pins)):
        faults.append(f"port {pin} is missing")
    for pin in sorted(named & set(pins)):
        if pins[pin] is None:
            faults.append(f"port {pin} is not placed")

    def placed(order, edge):
        """The ports of an order that are placed, checked for their edge."""
        found = []
        for pin in order:
            point = pins.get(pin)
            if point is None:
                continue
            where = edge_of(design, point)
            if where != edge:
                side = "inside the die" if where == "inside" else f"on the {where} edge"
                faults.append(f"port {pin} at {point[0]} {point[1]} is {side}, not on the {edge} edge")
            found.append((pin, point))
        return found

    def ordered(found, axis, falling, words):
        for (pin, point), (next_pin, next_point) in zip(found, found[1:]):
            if (next_point[axis] >= point[axis]) if falling else (next_point[axis] <= point[axis]):
                faults.append(f"port {next_pin} at {words} {next_point[axis]} is out of order after "
                              f"{pin} at {point[axis]}")

    def within(found, axis, low, high, band):
        for pin, point in found:
            if not low - 1e-9 <= point[axis] <= high + 1e-9:
                faults.append(f"port {pin} at {'xy'[axis]} = {point[axis]} is off {band} [{low}, {high}]")

    # East: converter bits by lane, clock between lanes 3 and 4
    east = placed(converter, "east")
    within(east, 1, *bands["east"], "east_pins")
    ordered(east, 1, True, "y")
    for lane, order in enumerate(LANE_ORDER):
        lane_pins = [(pin, pins[pin]) for pin in order if pins.get(pin)]
        if lane < 4:
            within(lane_pins, 1, bands["clock"] + bands["gap"], bands["east"][1], f"lane {lane}")
        else:
            within(lane_pins, 1, bands["east"][0], bands["clock"] - bands["gap"], f"lane {lane}")

    clock = placed(["clk"], "east")
    if clock:
        y = clock[0][1][1]
        if abs(y - bands["clock"]) > CLOCK_TOLERANCE:
            faults.append(f"port clk at y = {y} is more than {CLOCK_TOLERANCE} um off clock_pin {bands['clock']}")
        above, below = pins.get(LANE_ORDER[3][-1]), pins.get(LANE_ORDER[4][0])
        if above and below and not below[1] < y < above[1]:
            faults.append(f"port clk at y = {y} is not between {LANE_ORDER[3][-1]} at {above[1]} "
                          f"and {LANE_ORDER[4][0]} at {below[1]}")

    # West: modem and security ports
    west = placed(WEST_ORDER, "west")
    within(west, 1, *bands["west"], "west_pins")
    ordered(west, 1, True, "y")

    # North: resets, ring and test ports
    north = placed(NORTH_ORDER, "north")
    for pin, (x, y) in north:
        if not any(low - 1e-9 <= x <= high + 1e-9 for low, high in bands["north"]):
            faults.append(f"port {pin} at x = {x} is in no north_pins interval {bands['north']}")
    ordered(north, 0, False, "x")
    for (pin, point), (next_pin, next_point) in zip(north, north[1:]):
        if next_point[0] - point[0] < bands["pitch"] - 1e-6:
            faults.append(f"port {next_pin} at x = {next_point[0]} is closer than {bands['pitch']} um "
                          f"to {pin} at {point[0]}")

    if len(faults) > 20:
        faults = faults[:20] + [f"{len(faults)} port faults in all"]
    return faults


def check_supply(design, plan):
    faults = []
    nets = design["nets"]
    for net, pin_names in SUPPLY_PINS.items():
        if net not in nets:
            faults.append(f"no supply net {net}")
    connected = {(inst, pin) for net in SUPPLY_PINS for inst, pin in nets.get(net, [])
                 if pin in SUPPLY_PINS[net]}
    everywhere = {pin for inst, pin in connected if inst == "*"}
    missing = 0
    for inst, component in design["components"].items():
        master = component["master"]
        if master == plan["sram"]["master"]:
            wanted = [(inst, "VDD!"), (inst, "VDDARRAY!"), (inst, "VSS!")]
        elif master.startswith("sg13g2_"):
            wanted = [(inst, "VDD"), (inst, "VSS")]
        else:
            continue
        lost = [pin for pin in wanted if pin not in connected and pin[1] not in everywhere]
        if lost:
            missing += 1
            if missing <= 10:
                faults.append(f"{inst} has no supply on {', '.join(pin for _, pin in lost)}")
    if missing > 10:
        faults.append(f"{missing} instances without supply in all")
    return faults


def clock_of(design, pin_net, driver, inst):
    at = (inst, "CLK")
    for _ in range(64):
        net = pin_net.get(at)
        source = driver.get(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        through = THROUGH.get(source[1])
        if through is None:
            return None
        at = (source[0], through)
    return None


def source_of(pin_net, driver, at):
    for _ in range(64):
        source = driver.get(pin_net.get(at))
        if source is None or source[0] == "PIN" or source[1] not in THROUGH:
            return source
        at = (source[0], THROUGH[source[1]])
    return None


def check_scan(design, plan):
    faults = []
    components = design["components"]
    pin_net, driver = connections(design)
    loads = {}
    for net, ends in design["nets"].items():
        loads[net] = [end for end in ends if end[0] != "PIN" and end[1] not in OUTPUT_PINS]

    flops = {inst for inst, component in components.items() if component["master"] in SCAN_MASTERS}
    clock = {inst: clock_of(design, pin_net, driver, inst) for inst in flops}
    unclocked = sorted(inst for inst, name in clock.items() if name not in ("clk", "ring_clk"))
    if unclocked:
        faults.append(f"{len(unclocked)} scan flops on no clock port, such as {unclocked[0]}")

    def repeater(inst):
        return components.get(inst, {}).get("master", "").startswith(REPEATERS)

    def next_in_chain(net, chain):
        """The scan flops and scan_out ports that a net reaches through repeaters."""
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif pin == "A" and repeater(inst):
                    pending.append(pin_net.get((inst, "X"), pin_net.get((inst, "Y"))))
        return found

    chained = set()
    lengths = []
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order, ends_out = [], False
        for _ in range(len(flops) + 1):
            found = next_in_chain(net, chain)
            if len(found) != 1:
                break
            inst, pin = found[0]
            if inst == "PIN":
                ends_out = True
                break
            order.append(inst)
            net = pin_net.get((inst, "Q"))
        if not order or not ends_out:
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            lengths.append(0)
            continue
        domains = {clock.get(inst) for inst in order}
        if len(domains) != 1:
            faults.append(f"chain {chain} mixes the clocks {sorted(map(str, domains))}")
        ring = domains == {"ring_clk"}
        if (chain == RING_CHAIN) != ring:
            faults.append(f"chain {chain} {'does not hold' if chain == RING_CHAIN else 'holds'} the ring clock")
        if chain == RING_CHAIN:
            node = {inst for inst in flops if inst.startswith("u_ring_node.")}
            if not node or not node <= set(order):
                faults.append(f"chain {chain} misses {len(node - set(order))} flops of the ring node")
        last = order[-1]
        source = source_of(pin_net, driver, (last, "D"))
        if source and ((source[0] == "PIN" and source[1] in SYNC_RESETS)
                       or (source[0] in clock and clock[source[0]] != clock[last])):
            faults.append(f"chain {chain} ends on the synchronizer first stage {last}")
        chained.update(order)
        lengths.append(len(order))

    if chained != flops:
        faults.append(f"{len(flops - chained)} scan flops are on no chain")
    clk_lengths = [length for chain, length in enumerate(lengths) if chain != RING_CHAIN and length]
    if clk_lengths and max(clk_lengths) > BALANCE * min(clk_lengths):
        faults.append(f"clk chains range from {min(clk_lengths)} to {max(clk_lengths)} flops")

    # scan_en tree: no net of it drives more than FANOUT pins
    pending = [pin_net.get(("PIN", "scan_en"))]
    reached = 0
    while pending:
        net = pending.pop()
        ends = loads.get(net, [])
        if len(ends) > FANOUT:
            faults.append(f"scan_en net {net} drives {len(ends)} pins")
        for inst, pin in ends:
            if pin == "A" and repeater(inst):
                pending.append(pin_net.get((inst, "X"), pin_net.get((inst, "Y"))))
            else:
                reached += 1
    if reached < len(flops):
        faults.append(f"scan_en reaches {reached} pins, fewer than the {len(flops)} scan flops")
    return faults


def check_slack(timing, pending):
    faults = []
    figures = {}
    for line in Path(timing).read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[0].endswith(("_wns", "_tns")):
            figures[parts[0]] = float(parts[1])
    if "setup_wns" not in figures:
        return [f"{timing} gives no setup slack"]
    rows = Path(pending).read_text().splitlines() if pending and Path(pending).exists() else []
    listed = any(re.match(r"elmvale_dpd(-\S+)?:slack", row) for row in rows)
    if figures["setup_wns"] < 0 and not listed:
        faults.append(f"placed setup slack {figures['setup_wns']} ns, and signoff/pending lists none")
    return faults


# ------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------

def damaged(design, plan):
    """(check, damage, damaged design): each must fail its check."""
    cases = []
    broken = copy.deepcopy(design)
    sram = next(inst for inst, c in broken["components"].items() if c["master"] == plan["sram"]["master"])
    broken["components"][sram]["x"] += 1.0
    cases.append(("macros", "SRAM moved 1 um east", broken))

    broken = copy.deepcopy(design)
    broken["pins"]["clk"] = (design["die"][0], design["pins"]["clk"][1])
    cases.append(("pins", "clk on the west edge", broken))

    # Lanes 2 and 5 exchange their places
    broken = copy.deepcopy(design)
    for pin, other in zip(LANE_ORDER[2], LANE_ORDER[5]):
        broken["pins"][pin], broken["pins"][other] = design["pins"].get(other), design["pins"].get(pin)
    cases.append(("pins", "lanes 2 and 5 swapped", broken))

    # First and last north port off the ends of the band, on the north edge.
    # Without a readable band no copy can be made, and None stands for it.
    try:
        north = pin_plan(plan)["north"]
    except CannotRun:
        north = None
    lx, _, ux, _ = design["die"]
    for index in (0, -1):
        pin = NORTH_ORDER[index]
        if north is None or design["pins"].get(pin) is None:
            cases.append(("pins", f"{pin} off the north band", None))
            continue
        x = (lx + min(low for low, _ in north)) / 2 if index == 0 else (max(high for _, high in north) + ux) / 2
        broken = copy.deepcopy(design)
        broken["pins"][pin] = (round(x, 3), design["pins"][pin][1])
        cases.append(("pins", f"{pin} off the north band", broken))

    # Second north port one Metal2 track from the first
    first, second = NORTH_ORDER[0], NORTH_ORDER[1]
    broken = copy.deepcopy(design)
    if design["pins"].get(first) and design["pins"].get(second):
        broken["pins"][second] = (round(design["pins"][first][0] + 0.48, 3), design["pins"][second][1])
        cases.append(("pins", f"{second} one track from {first}", broken))
    else:
        cases.append(("pins", f"{second} one track from {first}", None))

    broken = copy.deepcopy(design)
    inst = next(inst for inst, c in broken["components"].items() if c["master"].startswith("sg13g2_"))
    broken["nets"]["VDD"] = [end for end in broken["nets"]["VDD"] if end[0] not in (inst, "*")]
    broken["nets"]["VDD"] += [(other, "VDD") for other, c in broken["components"].items()
                              if other != inst and c["master"].startswith("sg13g2_")]
    cases.append(("supply", "cell without VDD", broken))

    broken = copy.deepcopy(design)
    member = next(iter(broken["groups"]), None)
    if member:
        broken["components"][member]["x"] = design["die"][0]
    cases.append(("regions", "cell out of its region", broken))

    broken = copy.deepcopy(design)
    cut = next(net for net, ends in broken["nets"].items() if any(pin == "SCD" for _, pin in ends)
               and not net.startswith("scan_chain_"))
    broken["nets"][cut] = [end for end in broken["nets"][cut] if end[1] != "SCD"]
    cases.append(("scan", "chain cut", broken))
    return cases


def cell_widths(path):
    widths = {}
    if path:
        for cell, width in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY", Path(path).read_text(), re.S):
            widths[cell] = float(width)
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--cells-lef", help="cell LEF, for the widths in the region check")
    args = parser.parse_args()

    design = read_def(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    widths = cell_widths(args.cells_lef)
    checks = {
        "outline": lambda d: check_outline(d, plan),
        "macros": lambda d: check_macros(d, plan),
        "pins": lambda d: check_pins(d, plan),
        "supply": lambda d: check_supply(d, plan),
        "regions": lambda d: check_regions(d, plan, widths),
        "scan": lambda d: check_scan(d, plan),
    }

    passed = failed = 0
    for check, run in checks.items():
        try:
            faults = run(design)
        except CannotRun as error:
            faults = [f"cannot run: {error}"]
        print(f"{'PASS' if not faults else 'FAIL'}  {check}")
        for fault in faults:
            print(f"        {fault}")
        passed, failed = passed + (not faults), failed + bool(faults)

    faults = check_slack(args.timing, args.pending)
    print(f"{'PASS' if not faults else 'FAIL'}  slack")
    for fault in faults:
        print(f"        {fault}")
    passed, failed = passed + (not faults), failed + bool(faults)

    # A check that cannot run rejects nothing.
    for check, damage, broken in damaged(design, plan):
        try:
            caught = broken is not None and bool(checks[check](broken))
        except CannotRun:
            caught = False
        print(f"{'PASS' if caught else 'FAIL'}  {check} rejects a damaged copy ({damage})")
        passed, failed = passed + caught, failed + (not caught)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
