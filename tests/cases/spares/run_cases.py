#!/usr/bin/env python3
# ============================================================
# run_cases.py  Spare check on damaged copies of a layout
# ============================================================
#
#   python3 tests/cases/spares/run_cases.py DEF RECORD KIT OUT [--fix FIX_RECORD]

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "scripts" / "check_spares.py"
PLAN = ROOT / "flow" / "spares.json"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

sys.path.insert(0, str(ROOT / "scripts"))
import check_spares  # noqa: E402

# Move steps that keep a cell on the site grid and its row orientation
SITE = 0.48
ROW_PAIR = 7.56


class CaseError(Exception):
    pass


# ------------------------------------------------------------
# DEF edits
# ------------------------------------------------------------

def once(pattern, replace, text, what):
    result, count = re.subn(pattern, replace, text, count=1, flags=re.M)
    if count != 1:
        raise CaseError(f"cannot {what}")
    return result


def drop_pin(text, inst, pin):
    return once(rf"\( {re.escape(inst)} {re.escape(pin)} \) ?", "", text, f"take {inst} {pin} off its net")


def add_pin(text, net, inst, pin):
    start = text.index("\nNETS ")
    return text[:start] + once(rf"^(    - {re.escape(net)} )", rf"\g<1>( {inst} {pin} ) ", text[start:],
                               f"put {inst} {pin} on {net}")


def add_net(text, net, ends):
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in ends)
    return once(r"^NETS \d+ ;\n", f"NETS {count + 1} ;\n    - {net} {pins} ;\n", text, f"add net {net}")


def remove_cell(text, inst):
    text = once(rf"^    - {re.escape(inst)} .*\n", "", text, f"remove {inst}")
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = once(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", text, "count the components")
    return re.sub(rf"\( {re.escape(inst)} \S+ \) ?", "", text)


def set_master(text, inst, master):
    return once(rf"^(    - {re.escape(inst)} )\S+", rf"\g<1>{master}", text, f"resize {inst}")


def shift_cell(text, inst, dx, dy, scale):
    def moved(match):
        x, y = int(match.group(2)) + round(dx * scale), int(match.group(3)) + round(dy * scale)
        return f"{match.group(1)}( {x} {y} )"
    return once(rf"^(    - {re.escape(inst)} \S+ \+ FIXED )\( (-?\d+) (-?\d+) \)", moved, text, f"move {inst}")


# ------------------------------------------------------------
# Choices from the data
# ------------------------------------------------------------

def logic_nets(design, netlist):
    """Plain nets of the design, one driver and a few loads, far from clocks and resets."""
    found = []
    for net in sorted(design["nets"]):
        if not re.fullmatch(r"_\d+_", net):
            continue
        ends = design["nets"][net]
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or not 2 <= len(ends) <= 5:
            continue
        if any(inst == "PIN" or inst.startswith("spare_") or pin in ("CLK", "GCLK", "RESET_B")
               for inst, pin in ends):
            continue
        master = netlist.master(drivers[0][0])
        if master.startswith(("sg13g2_buf_", "sg13g2_inv_")) or "lgcp" in master:
            continue
        found.append(net)
        if len(found) == 2:
            return found
    raise CaseError("no plain logic net found")


def spread(design, cells, record, plan, left=None):
    """Group centres and the judged cells, with the control registers marked."""
    components = design["components"]
    members = {}
    for group in record["groups"]:
        if left is not None and group["name"] not in left:
            continue
        for cell in group["cells"]:
            members.setdefault(group["name"], []).append(cell["name"])
    names = sorted(members)
    ring = {group["name"] for group in record["groups"] if group["ring"]}
    centres = []
    for group in names:
        boxes = []
        for inst in members[group]:
            component = components[inst]
            cell = cells[component["master"]]
            boxes.append((component["x"], component["y"], component["x"] + cell["width"],
                          component["y"] + cell["height"]))
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))

    masters = re.compile(plan["register_masters"])
    control = [re.compile(pattern) for pattern in plan["control_registers"]]
    judged, points, is_control = [], [], []
    for inst, component in components.items():
        master = component["master"]
        if inst.startswith("spare_") or cells[master]["class"][0] == "BLOCK" \
                or master.startswith(("sg13g2_fill_", "sg13g2_decap_")) or component["x"] is None:
            continue
        judged.append(inst)
        points.append(check_spares.centre(component, cells[master]))
        is_control.append(bool(masters.search(master)) and any(p.search(inst) for p in control))
    return names, ring, np.array(centres), judged, np.array(points), np.array(is_control)


def table(points, where):
    return np.abs(points[:, None, 0] - where[None, :, 0]) + np.abs(points[:, None, 1] - where[None, :, 1])


def group_move(design, cells, record, plan, left=None):
    """A non-ring group whose move leaves some cell beyond the radius of every group, and its shift."""
    names, ring, centres, _, points, is_control = spread(design, cells, record, plan, left)

    distance = table(points, centres)
    order = np.argsort(distance, axis=1)
    nearest, second = order[:, 0], order[:, 1]
    rows = np.arange(len(points))
    radius, control_radius = plan["radius_um"], plan["control_radius_um"]
    before = distance.min(axis=1)
    for index in np.argsort([-(nearest == k).sum() for k in range(len(names))]):
        if names[index] in ring:
            continue
        mine = nearest == index
        orphans = mine & (distance[rows, second] > radius)
        if not orphans.any() or (mine & is_control & (distance[rows, second] > control_radius)).any():
            continue

        # Destination beside the group farthest from the orphaned cells
        far = distance[orphans].min(axis=0)
        far[index] = -1
        target = int(far.argmax())
        above = 2 * ROW_PAIR if centres[target, 1] < (design["die"][1] + design["die"][3]) / 2 else -2 * ROW_PAIR
        dx = round((centres[target, 0] - centres[index, 0]) / SITE) * SITE
        dy = round((centres[target, 1] - centres[index, 1] + above) / ROW_PAIR) * ROW_PAIR
        moved = centres.copy()
        moved[index] += (dx, dy)
        after = table(points, moved).min(axis=1)
        control_before = set(np.nonzero(is_control & (before > control_radius))[0])
        control_after = set(np.nonzero(is_control & (after > control_radius))[0])
        if after.max() > radius and control_after <= control_before:
            return names[index], dx, dy, int((after > radius).sum()), float(after.max())
    raise CaseError("no group whose move breaks the radius rule alone")


def group_taken(design, cells, record, plan, left, taken):
    """The group nearest the taken ones whose loss breaks the control distance rule and no other."""
    names, ring, centres, judged, points, is_control = spread(design, cells, record, plan, left)
    distance = table(points, centres)
    order = np.argsort(distance, axis=1)
    rows = np.arange(len(points))
    nearest, second = order[:, 0], distance[rows, order[:, 1]]
    fixed = np.array([group["centre"] for group in record["groups"]
                      if any(cell["name"] in taken for cell in group["cells"])])
    found = []
    for index, group in enumerate(names):
        mine = nearest == index
        beyond = mine & is_control & (second > plan["control_radius_um"])
        if group in ring or not beyond.any() or (mine & (second > plan["radius_um"])).any():
            continue
        gap = float(np.abs(fixed - centres[index]).sum(axis=1).min())
        worst = int(np.nonzero(beyond)[0][second[beyond].argmax()])
        found.append((gap, group, int(beyond.sum()), judged[worst], float(second[worst])))
    if not found:
        raise CaseError("no group whose loss breaks the control distance rule alone")
    return min(found)[1:]


class Tally(check_spares.Report):
    def __init__(self):
        super().__init__(0)

    def line(self, label, text):
        pass

    def faults(self, rule, found):
        self.total += len(found)


def distance_faults(netlist, record, plan, taken, memo, dropped=None):
    """Faults of the check's distance rules with one cell left out of the record."""
    spares = {cell["name"]: group["name"] for group in record["groups"] for cell in group["cells"]
              if cell["name"] != dropped}
    tally = Tally()
    check_spares.check_distances(netlist, record, plan, spares, memo, tally, taken)
    return tally.total


# ------------------------------------------------------------
# Running the check
# ------------------------------------------------------------

def run(def_file, record, fix, lefs, log):
    start = time.time()
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(def_file), "--record", str(record),
                             "--plan", str(PLAN), "--shown", "0"] + lefs + (["--fix", str(fix)] if fix else []),
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    faults = {line for line in lines if line.startswith(("FAIL  ", "cannot run:"))}
    verdict = lines[-1] if lines else ""
    got = {(0, "SPARES PASS"): "pass", (1, "SPARES FAIL"): "fail"}.get((result.returncode, verdict), "crash")
    if result.stderr.strip():
        got = "crash"
    return got, faults, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="final DEF")
    parser.add_argument("record_file", type=Path, help="spares_plan.json of the run")
    parser.add_argument("kit", type=Path, help="platform folder of the kit")
    parser.add_argument("out", type=Path, help="folder for the logs and failed copies")
    parser.add_argument("--fix", type=Path, help="record of the metal-only fix on the DEF")
    args = parser.parse_args()
    def_file, record_file, kit, out, fix_file = args.def_file, args.record_file, args.kit, args.out, args.fix
    out.mkdir(parents=True, exist_ok=True)
    lefs = []
    for name in ("sg13g2_stdcell.lef", f"{SRAM}.lef"):
        lefs += ["--lef", str(kit / "lef" / name)]

    # Baseline
    print(f"run_cases: reading {def_file}")
    text = def_file.read_text()
    record = json.loads(record_file.read_text())
    plan = json.loads(PLAN.read_text())
    cells = check_spares.read_cells([kit / "lef" / "sg13g2_stdcell.lef", kit / "lef" / f"{SRAM}.lef"])
    design = check_spares.read_def(def_file)
    netlist = check_spares.Netlist(design, cells)
    scale = design["scale"]

    # Spares of the fix, and the groups that still count for the distances
    fix, taken, left = {}, {}, None
    if fix_file:
        fix, taken = check_spares.read_fix(fix_file, record, cells)
        spares = {cell["name"]: group["name"] for group in record["groups"] for cell in group["cells"]}
        left = check_spares.groups_left(spares, taken, check_spares.rule_kinds(plan, cells))["radius_um"]
        print(f"run_cases: {fix_file} takes {len(taken)} spares in "
              f"{', '.join(sorted({spares[inst] for inst in taken})) or 'no group'}, {len(left)} groups left, "
              f"and moves {len(fix.get('revision', {}).get('moves', []))} revision bits")

    # The damaged ring group is the first untaken one whose clock gate can
    # be lost without a distance fault, since gate_missing drops it and a
    # fix record then stops counting the group.
    memo = {}
    counted = taken if fix_file else None
    baseline_distances = distance_faults(netlist, record, plan, counted, memo)
    group = next((group for group in record["groups"]
                  if group["ring"] and not any(cell["name"] in taken for cell in group["cells"])
                  and distance_faults(netlist, record, plan, counted, memo, next(iter(group["gates"])))
                  <= baseline_distances), None)
    if group is None:
        raise CaseError("no untaken ring group whose clock gate can be lost without a distance fault")
    base = group["name"]
    tie_nets = {tie: netlist.pin_net[(tie, "L_LO")] for tie in group["ties"]}
    lightest = min(tie_nets, key=lambda tie: (len(design["nets"][tie_nets[tie]]), tie))
    flop = f"{base}_flop_0"

    # The group's clock gate, the tree net that clocks it and the ring
    # flop's tree net
    gate_pins = plan["clock_gate"]["pins"]
    gate = next(iter(group["gates"]))
    gate_clock = netlist.pin_net[(gate, gate_pins["clock"])]
    gated = netlist.pin_net[(gate, gate_pins["gated_clock"])]
    ring_clock = netlist.pin_net[(f"{base}_ringflop_0", "CLK")]
    tree_buffer = netlist.driver(gate_clock)[0]
    tie_high = f"{base}_{plan['clock_gate']['enable_tie']}_0"
    enable_net = f"{base}_damaged_enable"

    def drop_gate(case_record):
        for entry in case_record["groups"]:
            if entry["name"] == base:
                entry["cells"] = [cell for cell in entry["cells"] if cell["name"] != gate]
                entry["ties"] = {tie: [load for load in loads if load[0] != gate]
                                 for tie, loads in entry["ties"].items()}
                entry["gates"] = {}
    untie_net, output_net = logic_nets(design, netlist)
    moved_group, dx, dy, orphans, worst = group_move(design, cells, record, plan, left)
    print(f"run_cases: {base} damaged; {moved_group} moved by ({dx:.2f}, {dy:.2f}) um leaves {orphans} cells "
          f"beyond {plan['radius_um']} um, the farthest at {worst:.1f} um")

    # Case, damage, verdict, the fault it must give, and what its new faults may hold
    cases = [
        ("clean", None, "pass", None, []),
        ("removed", lambda t: remove_cell(t, f"{base}_nand2_0"), "fail",
         f"{base}_nand2_0 of the record is missing from the layout", []),
        ("untied_logic", lambda t: add_pin(drop_pin(t, f"{base}_nor2_1", "B"), untie_net, f"{base}_nor2_1", "B"),
         "fail", f"{base}_nor2_1 B is on net {untie_net}", []),
        ("untied_open", lambda t: drop_pin(t, f"{base}_xor2_0", "A"), "fail", f"{base}_xor2_0 A is open", []),
        ("output_wired", lambda t: add_pin(t, output_net, f"{base}_inv_0", "Y"), "fail",
         f"{base}_inv_0 Y drives net {output_net}", []),
        ("group_moved", "move", "fail", "(radius_um)", []),
        ("clock_on_tie", lambda t: add_pin(drop_pin(t, flop, "CLK"), tie_nets[lightest], flop, "CLK"), "fail",
         f"{flop} CLK net {tie_nets[lightest]} traces to", [f"{flop} CLK"]),
        ("resized", lambda t: set_master(t, f"{base}_nand2_1", "sg13g2_nand2_2"), "fail",
         f"{base}_nand2_1 is a sg13g2_nand2_2, recorded as sg13g2_nand2_1", []),
        ("gate_opened", lambda t: add_net(drop_pin(t, gate, gate_pins["enable"]), enable_net,
                                          [(tie_high, "L_HI"), (gate, gate_pins["enable"])]), "fail",
         f"{gate} {gate_pins['enable']} is on tie-high net {enable_net}",
         [f"{gate} {gate_pins['enable']} is on net {enable_net}", f"{tie_high} L_HI drives net {enable_net}"]),
        ("gate_bypassed", lambda t: add_pin(drop_pin(t, flop, "CLK"), gate_clock, flop, "CLK"), "fail",
         f"{flop} CLK net {gate_clock} is driven by {tree_buffer} X, not by its clock gate {gate}",
         [f"{gate} {gate_pins['gated_clock']} reaches nothing", f"clock net {gate_clock} drives"]),
        ("gate_missing", "drop_gate", "fail", f"{base} holds 0 gate cells, not 1",
         [f"{base} has 0 clock gates in the record", f"{flop} CLK"]),
        ("gate_domain", lambda t: add_pin(drop_pin(t, gate, gate_pins["clock"]), ring_clock, gate,
                                          gate_pins["clock"]), "fail",
         f"{gate} {gate_pins['clock']} net {ring_clock} traces to port ring_clk, not to port clk",
         [f"{flop} CLK net {gated} traces to port ring_clk", f"clock net {ring_clock} drives"]),
        ("missing_def", "missing", "fail", "cannot run: no DEF", []),
        ("nets_cut", lambda t: t[:t.index("\nNETS ") + (t.index("\nEND NETS") - t.index("\nNETS ")) // 2], "fail",
         "cannot run:", []),
    ]

    # Cases of the fix
    fix_edits = {}
    if taken:
        unrecorded = next(inst for inst in taken if any(
            pin in cells[netlist.master(inst)]["outputs"] and len(design["nets"].get(net, [])) > 1
            for pin, net in taken[inst]["pins"].items()))
        tie_of = {tuple(load): tie for entry in record["groups"] for tie, loads in entry["ties"].items()
                  for load in loads}
        tie_net = {tie: netlist.pin_net.get((tie, cells[netlist.master(tie)]["outputs"][0])) for tie in
                   set(tie_of.values())}
        restored, pin, tie = next((inst, pin, tie_net[tie_of[(inst, pin)]]) for inst in taken
                                  for pin, net in taken[inst]["pins"].items()
                                  if (inst, pin) in tie_of and net and net != tie_net[tie_of[(inst, pin)]]
                                  and tie_net[tie_of[(inst, pin)]])

        # A design input and a combinational output of the taken spares
        clock_reset = (plan["flop_pins"]["clock"], plan["flop_pins"]["reset"])
        rewired, rewired_pin, rewired_net = next(
            (inst, pin, net) for inst in sorted(taken) for pin, net in sorted(taken[inst]["pins"].items())
            if pin in cells[netlist.master(inst)]["inputs"] and pin not in clock_reset and net
            and net not in tie_net.values())
        shared, shared_pin = next(
            (inst, pin) for inst in sorted(taken) if clock_reset[0] not in cells[netlist.master(inst)]["inputs"]
            for pin, net in sorted(taken[inst]["pins"].items()) if pin in cells[netlist.master(inst)]["outputs"]
            and net)
        also, lost, farthest, far = group_taken(design, cells, record, plan, left, taken)
        print(f"run_cases: {also} taken as well leaves {lost} control registers beyond "
              f"{plan['control_radius_um']} um, the farthest {farthest} at {far:.1f} um")

        def drop_entry(fix):
            fix["taken"] = [entry for entry in fix["taken"] if entry["cell"] != unrecorded]

        def share_entry(fix):
            entry = next(entry for entry in fix["taken"] if entry["cell"] == shared)
            entry["pins"][shared_pin] = output_net

        # H's flop and clock gate stay untaken, so that its closed gate
        # is no fault of the case.
        kept = {f"{also}_{kind}_0" for kind in plan["clock_gate"]["flops"] + [plan["clock_gate"]["kind"]]}

        def take_group(fix):
            for entry in record["groups"]:
                if entry["name"] != also:
                    continue
                for cell in entry["cells"]:
                    inst, master = cell["name"], cell["master"]
                    if inst in kept:
                        continue
                    fix["taken"].append({
                        "cell": inst, "master": master, "role": "whole group taken",
                        "pins": {pin: netlist.pin_net.get((inst, pin))
                                 for pin in cells[master]["inputs"] + cells[master]["outputs"]}})

        # The gate opened for a taken flop, and its enable net
        opened = next(entry for group_entry in record["groups"] for name, entry in group_entry["gates"].items()
                      if any(flop_name in taken for flop_name in entry["flops"]))
        opened_gate = next(name for group_entry in record["groups"] for name, entry in group_entry["gates"].items()
                           if entry is opened)
        opened_flop = next(flop_name for flop_name in opened["flops"] if flop_name in taken)
        opened_enable = taken[opened_gate]["pins"][gate_pins["enable"]]
        opened_tie = tie_net[tie_of[(opened_gate, gate_pins["test_enable"])]]

        def drop_gate_entry(fix):
            fix["taken"] = [entry for entry in fix["taken"] if entry["cell"] != opened_gate]

        fix_edits = {"unrecorded": drop_entry, "output_shared": share_entry, "distance_taken": take_group,
                     "gate_unrecorded": drop_gate_entry}
        cases += [
            ("unrecorded", None, "fail", f"{unrecorded} is taken but not in the fix record", []),
            ("left_on_ties", lambda t: add_pin(drop_pin(t, restored, pin), tie, restored, pin), "fail",
             f"{restored} {pin} is on tie net {tie}, left on its ties", []),
            ("wrong_net", lambda t: add_pin(drop_pin(t, rewired, rewired_pin), untie_net, rewired, rewired_pin),
             "fail", f"{rewired} {rewired_pin} is on net {untie_net}, not on net {rewired_net} as the fix record",
             []),
            ("output_shared", lambda t: add_pin(drop_pin(t, shared, shared_pin), output_net, shared, shared_pin),
             "fail", f"{shared} {shared_pin} shares net {output_net} with the driver", []),
            ("distance_taken", None, "fail", "(control_radius_um)", []),
            ("gate_closed", lambda t: add_pin(drop_pin(t, opened_gate, gate_pins["enable"]), opened_tie,
                                              opened_gate, gate_pins["enable"]), "fail",
             f"{opened_gate} {gate_pins['enable']} is still on tie-low net {opened_tie}, so the clock of the "
             f"taken {opened_flop} stays off", [f"{opened_gate} {gate_pins['enable']} is on tie net {opened_tie}"]),
            ("gate_unrecorded", None, "fail",
             f"{opened_flop} is taken, but its clock gate {opened_gate} is not in the fix record",
             [f"{opened_gate} {gate_pins['enable']} is on net {opened_enable}"]),
        ]

    # A revision bit put back on the cell that drove it before the fix
    if fix.get("revision"):
        move = fix["revision"]["moves"][0]
        bit, source, target = move["bit"], (move["from"], move["from_pin"]), (move["to"], move["to_pin"])

        def undo(text):
            text = drop_pin(drop_pin(text, *target), *source)
            text = add_pin(text, move["bit_net"], *source)
            return add_pin(text, move["idle_net"], *target) if move["idle_net"] else text

        cases.append(("revision_undone", undo, "fail",
                      f"revision bit {bit}: {' '.join(target)} is on net {move['idle_net']}, not on the bit net "
                      f"{move['bit_net']}", [f"revision bit {bit}: "]))

    baseline = set()
    failures = 0
    for case, damage, verdict, expected, allowed in cases:
        case_def, case_record, case_fix = def_file, record_file, fix_file
        if damage == "missing":
            case_def = out / f"{case}.def"
            case_def.unlink(missing_ok=True)
        elif damage == "move":
            case_def, case_record = out / f"{case}.def", out / f"{case}.json"
            moved_text = text
            moved_record = json.loads(record_file.read_text())
            for entry in moved_record["groups"]:
                if entry["name"] != moved_group:
                    continue
                entry["centre"] = [round(entry["centre"][0] + dx, 3), round(entry["centre"][1] + dy, 3)]
                for cell in entry["cells"]:
                    moved_text = shift_cell(moved_text, cell["name"], dx, dy, scale)
                    cell["x"], cell["y"] = round(cell["x"] + dx, 3), round(cell["y"] + dy, 3)
            case_def.write_text(moved_text)
            case_record.write_text(json.dumps(moved_record, indent=1))
        elif damage == "drop_gate":
            case_def, case_record = out / f"{case}.def", out / f"{case}.json"
            case_def.write_text(remove_cell(text, gate))
            dropped = json.loads(record_file.read_text())
            drop_gate(dropped)
            case_record.write_text(json.dumps(dropped, indent=1))
        elif damage:
            case_def = out / f"{case}.def"
            case_def.write_text(damage(text))
        if case in fix_edits:
            case_fix = out / f"{case}.json"
            edited = json.loads(fix_file.read_text())
            fix_edits[case](edited)
            case_fix.write_text(json.dumps(edited, indent=1))

        got, faults, seconds = run(case_def, case_record, case_fix, lefs, out / f"{case}.log")
        if case == "clean":
            baseline = faults
        new = sorted(faults - baseline)
        problems = []
        if got != verdict:
            problems.append(f"{got}, wanted {verdict}")
        if expected and not any(expected in line for line in new):
            problems.append(f"no new fault with '{expected}'")
        for line in new:
            if not any(fragment in line for fragment in [expected] + allowed if fragment):
                problems.append(f"unrelated fault: {line}")
        shown = next((line for line in new if expected and expected in line), new[0] if new else "no new fault")
        print(f"{case:16s} {'ok  ' if not problems else 'FAIL'}  {got}, {len(new)} new faults, {seconds:5.1f} s: "
              f"{shown}")
        for problem in problems[:5]:
            print(f"{'':20s}{problem}")
        failures += bool(problems)
        if not problems:
            for copy in {case_def, case_record, case_fix} - {def_file, record_file, fix_file}:
                copy.unlink(missing_ok=True)

    print("run_cases: " + ("FAIL" if failures else f"PASS, all {len(cases)} verdicts as expected"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CaseError, check_spares.CannotRun, KeyError, StopIteration) as error:
        print(f"run_cases: cannot write the cases: {error!r}")
        print("run_cases: FAIL")
        sys.exit(1)
