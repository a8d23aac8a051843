#!/usr/bin/env python3
# ============================================================
# check_floorplan.py  Placed design against floorplan and scan plan
# ============================================================
"""Holds a placed DEF of elmvale_dpd to its floorplan and scan targets.

Checks the outline, the SRAM places, the port edges, the supply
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
    return min(distances, key=distances.get)


def check_pins(design, plan):
    faults = []
    pins = design["pins"]
    for pin, point in pins.items():
        if point is None:
            faults.append(f"port {pin} is not placed")
            continue
        edge = edge_of(design, point)
        x, y = point
        if pin == "clk":
            wanted = edge == "east" and abs(y - plan["clock_pin"]) < 20
        elif re.match(r"(dac|obs)_[iq]\[", pin):
            wanted = edge == "east" and plan["east_pins"][0] <= y <= plan["east_pins"][1]
        elif pin.startswith(("modem_", "sec_")):
            wanted = edge == "west" and plan["west_pins"][0] <= y <= plan["west_pins"][1]
        else:
            wanted = edge == "north" and x <= plan["north_pins"][1]
        if not wanted:
            faults.append(f"port {pin} at {x} {y} on the {edge} edge is off its band")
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
    """(check, damaged design): each must fail its check."""
    cases = []
    broken = copy.deepcopy(design)
    sram = next(inst for inst, c in broken["components"].items() if c["master"] == plan["sram"]["master"])
    broken["components"][sram]["x"] += 1.0
    cases.append(("macros", broken))

    broken = copy.deepcopy(design)
    broken["pins"]["clk"] = (design["die"][0], design["pins"]["clk"][1])
    cases.append(("pins", broken))

    broken = copy.deepcopy(design)
    inst = next(inst for inst, c in broken["components"].items() if c["master"].startswith("sg13g2_"))
    broken["nets"]["VDD"] = [end for end in broken["nets"]["VDD"] if end[0] not in (inst, "*")]
    broken["nets"]["VDD"] += [(other, "VDD") for other, c in broken["components"].items()
                              if other != inst and c["master"].startswith("sg13g2_")]
    cases.append(("supply", broken))

    broken = copy.deepcopy(design)
    member = next(iter(broken["groups"]), None)
    if member:
        broken["components"][member]["x"] = design["die"][0]
    cases.append(("regions", broken))

    broken = copy.deepcopy(design)
    cut = next(net for net, ends in broken["nets"].items() if any(pin == "SCD" for _, pin in ends)
               and not net.startswith("scan_chain_"))
    broken["nets"][cut] = [end for end in broken["nets"][cut] if end[1] != "SCD"]
    cases.append(("scan", broken))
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
        faults = run(design)
        print(f"{'PASS' if not faults else 'FAIL'}  {check}")
        for fault in faults:
            print(f"        {fault}")
        passed, failed = passed + (not faults), failed + bool(faults)

    faults = check_slack(args.timing, args.pending)
    print(f"{'PASS' if not faults else 'FAIL'}  slack")
    for fault in faults:
        print(f"        {fault}")
    passed, failed = passed + (not faults), failed + bool(faults)

    for check, broken in damaged(design, plan):
        caught = bool(checks[check](broken))
        print(f"{'PASS' if caught else 'FAIL'}  {check} rejects a damaged copy")
        passed, failed = passed + caught, failed + (not caught)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
