#!/usr/bin/env python3
# ============================================================
# power_breakdown.py  Power of a layout by unit, clock and cell
# ============================================================
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCOPE = "elmvale_dpd_power_tb.bench.dut"
TIMING_S = 1800
SECTIONS = ("groups", "instances", "tree", "sinks", "flops")
GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total")
REPAIR_ORIGINS = ("hold", "rebuffer", "fanout")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w+)_\d+$")


class BreakdownError(Exception):
    pass


def unit_of(name):
    """Top module instance of a cell, or the name prefix of a flow cell."""
    name = name.lstrip("\\").replace("\\", "")
    match = re.match(r"([^./]+)[./]", name)
    if match:
        return match.group(1), True
    if re.match(r"_\d+_$", name):
        return "(top level)", True
    eco, rest = re.match(r"(eco\d+_)?(.*)", name).groups()
    prefix = re.sub(r"(_u_|\d).*$", "", rest).strip("_")
    if not prefix:
        return (eco or "_").rstrip("_") or name, False
    return (eco or "") + prefix, False


def power_of(record):
    return record["internal"] + record["switching"] + record["leakage"]


def add_power(total, record):
    for key in ("internal", "switching", "leakage"):
        total[key] += record[key]


def blank_power(**extra):
    return dict(internal=0.0, switching=0.0, leakage=0.0, **extra)


# ------------------------------------------------------------
# Analysis run
# ------------------------------------------------------------

def analyze(raw, layout_def, spef, saif, scope):
    raw.mkdir(parents=True, exist_ok=True)
    for stale in raw.iterdir():
        stale.unlink()
    environment = dict(os.environ,
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR",
                                                   f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2"),
                       POWER_DEF=str(layout_def), POWER_SPEF=str(spef or ""), POWER_SAIF=str(saif),
                       POWER_SDC=str(ROOT / "constraints/elmvale_dpd_func.sdc"),
                       POWER_OUT=str(raw), POWER_SCOPE=scope)
    log = raw.parent / "breakdown.log"
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4",
                                     str(ROOT / "scripts/power_breakdown.tcl")],
                                    cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMING_S)
        except subprocess.TimeoutExpired:
            raise BreakdownError(f"power analysis over {TIMING_S} s, see {log}")
    text = log.read_text()
    if result.returncode != 0:
        raise BreakdownError(f"power analysis failed (exit {result.returncode}), see {log}")

    coverage = re.search(r"^ACTIVITY ([\d.]+) ns (\d+) of (\d+) nets$", text, re.M)
    if not coverage:
        raise BreakdownError(f"no activity read, see {log}")
    window_ns = float(coverage.group(1))
    annotated, total = int(coverage.group(2)), int(coverage.group(3))
    if annotated < 0.99 * total:
        raise BreakdownError(f"activity for {annotated} of {total} nets only")
    for section in SECTIONS:
        if not re.search(rf"^SECTION {section}\b", text, re.M):
            raise BreakdownError(f"report section {section} missing, see {log}")
    return window_ns, annotated, total


def read_rows(path, numbers):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            rows = list(reader)
    except OSError as error:
        raise BreakdownError(f"report section {path.stem} not read: {error}")
    if not rows:
        raise BreakdownError(f"report section {path.stem} is empty")
    for line, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise BreakdownError(f"{path.name} line {line}: wrong number of fields")
        try:
            for key in numbers:
                row[key] = float(row[key])
        except ValueError:
            raise BreakdownError(f"{path.name} line {line}: {key} is not a number")
    return rows


def read_groups(path):
    try:
        report = json.loads(path.read_text())
        return {group: {key: float(report[group][key]) for key in ("internal", "switching", "leakage", "total")}
                for group in GROUPS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"report section groups not read: {error}")


# ------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------

def by_unit(instances):
    units = defaultdict(lambda: blank_power(cells=0))
    design = {}
    for record in instances.values():
        unit, is_design = unit_of(record["name"])
        if not is_design and re.match(r"eco\d+", unit):
            unit = re.match(r"eco\d+", unit).group() + "_*"
        units[unit]["cells"] += 1
        add_power(units[unit], record)
        design[unit] = is_design
    ordered = sorted(units, key=lambda unit: (not design[unit], -power_of(units[unit])))
    return [dict(unit=unit, design=design[unit], **units[unit]) for unit in ordered]


def clock_tree(clock, tree, sinks, instances):
    cells = [row for row in tree if row["clock"] == clock]
    if not cells:
        raise BreakdownError(f"no tree for clock {clock}")
    root = next(row for row in cells if row["kind"] == "root")
    levels = defaultdict(lambda: blank_power(cells=0, loads=0, input_cap=0.0, wire_cap=0.0, load_cap=0.0))
    whole = blank_power(cells=0, input_cap=0.0, wire_cap=0.0, load_cap=0.0)
    gates = blank_power(cells=0, input_cap=0.0, wire_cap=0.0, load_cap=0.0, toggles=0.0)
    for row in cells:
        key = (int(row["level"]), row["cell"])
        level = levels[key]
        for total in (level, whole) + ((gates,) if row["kind"] == "gate" else ()):
            for cap in ("input_cap", "wire_cap", "load_cap"):
                total[cap] += row[cap]
            if row["kind"] != "root":
                total["cells"] += 1
                add_power(total, instances[row["name"]])
        level["loads"] += int(row["loads"])
        if row["kind"] == "gate":
            gates["toggles"] += row["toggles"]
    gates["open_share"] = gates["toggles"] / (gates["cells"] * root["toggles"]) if gates["cells"] else 0.0
    del gates["toggles"]

    reached = [row for row in sinks if row["clock"] == clock]
    sink_levels = defaultdict(lambda: dict(flops=0, gated=0, sram=0, other=0))
    per_driver = defaultdict(int)
    for row in reached:
        counts = sink_levels[int(row["level"])]
        kind = row["kind"] if row["kind"] in ("sram", "other") else "flops"
        counts[kind] += 1
        if kind == "flops" and row["gated"] == "1":
            counts["gated"] += 1
        per_driver[row["driver"]] += 1

    leaves = blank_power(cells=0, sinks=0, most_sinks=0, cell_types=defaultdict(int))
    upper = blank_power(cells=0)
    for row in cells:
        if row["kind"] == "root":
            continue
        group = leaves if row["name"] in per_driver else upper
        group["cells"] += 1
        add_power(group, instances[row["name"]])
        if row["name"] in per_driver:
            leaves["cell_types"][row["cell"]] += 1
            leaves["sinks"] += per_driver[row["name"]]
            leaves["most_sinks"] = max(leaves["most_sinks"], per_driver[row["name"]])

    macros = [dict(instance=row["instance"], level=int(row["level"]), gated=row["gated"] == "1",
                   clock_toggles=row["toggles"], **{key: instances[row["instance"]][key]
                                                    for key in ("internal", "switching", "leakage")})
              for row in reached if row["kind"] == "sram"]
    report = dict(
        levels=[dict(level=level, cell=cell, **levels[(level, cell)]) for level, cell in sorted(levels)],
        sinks=[dict(level=level, **sink_levels[level]) for level in sorted(sink_levels)],
        macros=sorted(macros, key=lambda macro: macro["instance"]),
        total=whole, gates=gates, leaves=leaves, upper=upper, root_toggles=root["toggles"])
    return report, {row["name"] for row in cells}


def flop_activity(flops, sinks, instances, groups):
    gated = {row["instance"]: row["gated"] == "1" for row in sinks if row["kind"] == "flop"}
    classes = defaultdict(lambda: blank_power(flops=0, clock_internal=0.0))
    units = defaultdict(lambda: dict(flops=0, clocked=0, changing=0, idle=0, unclocked=0, gated=0,
                                     ungated=0, unreached=0, idle_internal=0.0))
    for row in flops:
        record = instances[row["name"]]
        if row["clock_toggles"] < 0 or row["output_toggles"] < 0:
            kind = "no activity"
        elif row["clock_toggles"] == 0:
            kind = "not clocked"
        elif row["output_toggles"] > 0:
            kind = "Q toggles"
        else:
            kind = "Q constant"
        classes[kind]["flops"] += 1
        classes[kind]["clock_internal"] += row["clock_internal"]
        add_power(classes[kind], record)

        unit = units[unit_of(row["name"])[0]]
        unit["flops"] += 1
        if kind in ("Q toggles", "Q constant"):
            unit["clocked"] += 1
        if kind == "Q toggles":
            unit["changing"] += 1
        elif kind == "Q constant":
            unit["idle"] += 1
            unit["idle_internal"] += record["internal"]
        elif kind == "not clocked":
            unit["unclocked"] += 1
        if row["name"] not in gated:
            unit["unreached"] += 1
        elif gated[row["name"]]:
            unit["gated"] += 1
        else:
            unit["ungated"] += 1

    order = [kind for kind in ("Q toggles", "Q constant", "not clocked", "no activity") if kind in classes]
    flop_internal = sum(classes[kind]["internal"] for kind in order)
    return dict(
        classes=[dict(kind=kind, **classes[kind]) for kind in order],
        other_sequential_internal=groups["Sequential"]["internal"] - flop_internal,
        units=[dict(unit=unit, **units[unit]) for unit in sorted(units, key=lambda unit: -units[unit]["flops"])])


def repair_cells(instances, tree_names):
    types = defaultdict(lambda: blank_power(cells=0, **{origin: 0 for origin in REPAIR_ORIGINS + ("other",)}))
    for record in instances.values():
        unit, is_design = unit_of(record["name"])
        if is_design or record["name"] in tree_names:
            continue
        cell = record["cell"] if REPEATER.match(record["cell"]) else "other cells"
        origin = unit.split("_", 1)[1] if re.match(r"eco\d+_", unit) else unit
        types[cell][origin if origin in REPAIR_ORIGINS else "other"] += 1
        types[cell]["cells"] += 1
        add_power(types[cell], record)
    ordered = sorted(types, key=lambda cell: (cell == "other cells", -power_of(types[cell])))
    return [dict(cell=cell, **types[cell]) for cell in ordered]


def compare(groups, reference_path, tolerance):
    try:
        reference = json.loads(Path(reference_path).read_text())
        figures = {group: float(reference[group]["total"]) for group in GROUPS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"reference {reference_path} not read: {error}")
    rows = []
    for group in GROUPS:
        ours, theirs = groups[group]["total"], figures[group]
        difference = 100.0 * (ours - theirs) / theirs if theirs else None
        rows.append(dict(group=group, breakdown=ours, reference=theirs, difference_pct=difference))
    total = rows[-1]["difference_pct"]
    return dict(file=str(reference_path), tolerance_pct=tolerance, groups=rows,
                matched=total is not None and abs(total) <= tolerance)


# ------------------------------------------------------------
# Text report
# ------------------------------------------------------------

def table(title, headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    lines = [title, ""]
    for row in [headers] + cells:
        lines.append("  ".join(value.ljust(widths[0]) if column == 0 else value.rjust(widths[column])
                               for column, value in enumerate(row)).rstrip())
        if row is headers:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{round(value * 1e3, 3) + 0.0:.3f}"


def uw(value):
    return f"{round(value * 1e6, 2) + 0.0:.2f}"


def pf(value):
    return f"{value * 1e12:.3f}"


def power_columns(record):
    return [mw(record["internal"]), mw(record["switching"]), uw(record["leakage"]), mw(power_of(record))]


POWER_HEADERS = ["internal_mW", "switching_mW", "leakage_uW", "total_mW"]


def render(report):
    groups = report["groups"]
    total = groups["Total"]["total"]
    activity = report["activity"]
    parts = [
        "elmvale_dpd power breakdown at the typical corner (1.20 V, 25 C)\n\n"
        f"layout      {report['inputs']['def']}\n"
        f"parasitics  {report['inputs']['parasitics']}\n"
        f"activity    {report['inputs']['saif']}\n"
        f"window      {activity['window_ns']:.1f} ns, {activity['annotated']} of {activity['nets']} nets annotated\n"]

    parts.append(table("1. Power by group", ["group"] + POWER_HEADERS + ["share"],
                       [[group] + power_columns(groups[group]) + [f"{100 * groups[group]['total'] / total:.1f}%"]
                        for group in GROUPS]))

    parts.append(table("2. Power by unit",
                       ["unit", "origin", "cells"] + POWER_HEADERS + ["share"],
                       [[row["unit"], "design" if row["design"] else "flow", row["cells"]] + power_columns(row)
                        + [f"{100 * power_of(row) / total:.1f}%"] for row in report["units"]])
                 + "  Cells that the flow added are grouped by name prefix, the ECO's own cells as eco1_*.\n")

    tree = report["clock_tree"]
    clock = report["clock"]
    rows = []
    for row in tree["levels"]:
        is_root = row["cell"] == "port"
        rows.append([row["level"], f"port {clock}" if is_root else row["cell"], "" if is_root else row["cells"],
                     row["loads"], pf(row["input_cap"]), pf(row["wire_cap"]), pf(row["load_cap"])]
                    + (["", "", "", ""] if is_root else power_columns(row)))
    parts.append(table(f"3. Clock tree of {clock} by level and cell type (caps in pF)",
                       ["level", "cell", "cells", "loads", "input_pF", "wire_pF", "load_pF"] + POWER_HEADERS, rows))
    parts.append(table(f"Sinks of {clock} by level",
                       ["level", "flops", "gated_flops", "sram_clock_pins", "other"],
                       [[row["level"], row["flops"], row["gated"], row["sram"], row["other"]]
                        for row in tree["sinks"]]))
    parts.append(table(f"SRAM macros on {clock}",
                       ["macro", "level", "gated", "clock_toggles"] + POWER_HEADERS,
                       [[row["instance"], row["level"], "yes" if row["gated"] else "no", f"{row['clock_toggles']:.0f}"]
                        + power_columns(row) for row in tree["macros"]]))
    whole, gates, leaves, upper = tree["total"], tree["gates"], tree["leaves"], tree["upper"]
    switched = whole["wire_cap"] + whole["load_cap"]
    rows = [
        ["whole tree", whole["cells"], pf(whole["input_cap"]), pf(whole["wire_cap"]), pf(whole["load_cap"]),
         pf(switched)] + power_columns(whole),
        ["clock gates", gates["cells"], pf(gates["input_cap"]), pf(gates["wire_cap"]), pf(gates["load_cap"]),
         pf(gates["wire_cap"] + gates["load_cap"])] + power_columns(gates),
        ["leaf cells", leaves["cells"], "", "", "", ""] + power_columns(leaves),
        ["cells above", upper["cells"], "", "", "", ""] + power_columns(upper),
        ["Clock group", "", "", "", "", ""] + power_columns(groups["Clock"]),
    ]
    parts.append(table(f"Totals of the {clock} tree", ["part", "cells", "input_pF", "wire_pF", "load_pF",
                                                       "switched_pF"] + POWER_HEADERS, rows)
                 + f"  Leaf cells drive {leaves['sinks']} sinks, {leaves['sinks'] / max(leaves['cells'], 1):.2f} "
                   f"each on average and {leaves['most_sinks']} at most. They are\n  "
                 + ", ".join(f"{count} {cell}" for cell, count in
                             sorted(leaves["cell_types"].items(), key=lambda item: -item[1])) + ".\n"
                   f"  Gated clocks toggle {100 * gates['open_share']:.1f}% as often as the port "
                   f"({tree['root_toggles']:.0f} toggles in the window).\n"
                   f"  Switched cap is wire plus load pin cap of every net in the tree, port net included.\n"
                   f"  The Clock group holds the cells of every clock's tree "
                   f"({report['other_trees']} cells outside the {clock} tree).\n")

    flops = report["flops"]
    rows = [[row["kind"], row["flops"], mw(row["internal"]), mw(row["clock_internal"]),
             mw(row["internal"] - row["clock_internal"]), mw(row["switching"]), mw(power_of(row))]
            for row in flops["classes"]]
    parts.append(table("4. Flop power by output activity",
                       ["flops", "count", "internal_mW", "clock_pin_mW", "other_pins_mW", "switching_mW",
                        "total_mW"],
                       rows)
                 + f"  Sequential group internal {mw(groups['Sequential']['internal'])} mW, of which "
                   f"{mw(flops['other_sequential_internal'])} mW in cells other than flops.\n"
                   "  Clock-pin power is each flop's internal power with every pin but CLK held still. The\n"
                   "  rest comes from D, the scan input (the chain's previous Q) and Q.\n")
    rows = [[row["unit"], row["flops"], row["clocked"], row["changing"], row["idle"], row["unclocked"],
             row["gated"], row["ungated"], mw(row["idle_internal"])] for row in flops["units"]]
    sums = [sum(row[column] for row in flops["units"]) for column in
            ("flops", "clocked", "changing", "idle", "unclocked", "gated", "ungated")]
    rows.append(["all"] + sums + [mw(sum(row["idle_internal"] for row in flops["units"]))])
    unreached = sum(row["unreached"] for row in flops["units"])
    parts.append(table("Flops by unit",
                       ["unit", "flops", "clocked", "changing", "clocked_idle", "unclocked", "gated", "ungated",
                        "idle_internal_mW"], rows)
                 + "  Clocked flops see their CLK toggle in the window; idle ones never change their output.\n"
                 + (f"  {unreached} flops are reached by no clock tree.\n" if unreached else ""))

    rows = [[row["cell"], row["cells"]] + [row[origin] for origin in REPAIR_ORIGINS + ("other",)]
            + power_columns(row) for row in report["repair"]]
    repair_total = blank_power(cells=0)
    for row in report["repair"]:
        repair_total["cells"] += row["cells"]
        add_power(repair_total, row)
    rows.append(["all", repair_total["cells"]] + [sum(row[origin] for row in report["repair"])
                                                  for origin in REPAIR_ORIGINS + ("other",)]
                + power_columns(repair_total))
    parts.append(table("5. Cells that the flow added, outside the clock trees, by type",
                       ["cell", "cells"] + list(REPAIR_ORIGINS) + ["other"] + POWER_HEADERS, rows)
                 + "  Name prefixes count the eco1_ cells of the same prefix. Other cells are logic and\n"
                   "  antenna cells of the repair and ECO steps.\n")

    if report.get("reference"):
        reference = report["reference"]
        rows = [[row["group"], mw(row["breakdown"]), mw(row["reference"]),
                 "" if row["difference_pct"] is None else f"{row['difference_pct']:+.2f}%"]
                for row in reference["groups"]]
        parts.append(table(f"Reference {reference['file']}", ["group", "breakdown_mW", "reference_mW", "difference"],
                           rows)
                     + f"  Total {'within' if reference['matched'] else 'outside'} "
                       f"{reference['tolerance_pct']}% of the reference.\n")
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="Verilog netlist of the layout (checked, not read)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--spef", help="typical-corner SPEF; without it wires are estimated from the placement")
    parser.add_argument("--saif", required=True, help="activity of the window from the simulator")
    parser.add_argument("--scope", default=SCOPE, help="instance path of the design in the SAIF")
    parser.add_argument("--clock", default="clk", help="clock whose tree is broken down")
    parser.add_argument("--reference", help="report_power JSON of the same window to compare totals with")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent, for --reference")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        inputs = {"def": args.def_file, "saif": args.saif, "spef": args.spef, "netlist": args.netlist}
        inputs = {key: Path(os.path.abspath(path)) for key, path in inputs.items() if path}
        for path in inputs.values():
            if not path.is_file():
                raise BreakdownError(f"no file {path}")

        raw = out / "raw"
        window_ns, annotated, nets = analyze(raw, inputs["def"], inputs.get("spef"), inputs["saif"], args.scope)
        groups = read_groups(raw / "groups.json")
        instances = {row["name"]: row for row in read_rows(raw / "instances.tsv",
                                                           ("internal", "switching", "leakage"))}
        tree = read_rows(raw / "tree.tsv", ("input_cap", "wire_cap", "load_cap", "toggles"))
        sinks = read_rows(raw / "sinks.tsv", ("toggles",))
        flops = read_rows(raw / "flops.tsv", ("clock_toggles", "output_toggles", "data_toggles", "clock_internal"))
        for row in tree:
            if row["kind"] != "root" and row["name"] not in instances:
                raise BreakdownError(f"clock cell {row['name']} has no power figure")

        summed = sum(power_of(record) for record in instances.values())
        if abs(summed - groups["Total"]["total"]) > 1e-3 * groups["Total"]["total"]:
            raise BreakdownError(f"instances add up to {summed:.6e} W, the design to "
                                 f"{groups['Total']['total']:.6e} W")

        clock_tree_report, clock_names = clock_tree(args.clock, tree, sinks, instances)
        tree_names = {row["name"] for row in tree if row["kind"] != "root"}
        report = dict(
            inputs=dict(def_file=str(inputs["def"]), saif=str(inputs["saif"]),
                        parasitics=str(inputs["spef"]) if "spef" in inputs else "placement estimate"),
            activity=dict(window_ns=window_ns, annotated=annotated, nets=nets),
            groups=groups, units=by_unit(instances), clock=args.clock,
            clock_tree=clock_tree_report, other_trees=len(tree_names - clock_names),
            flops=flop_activity(flops, sinks, instances, groups),
            repair=repair_cells(instances, tree_names))
        report["inputs"]["def"] = report["inputs"].pop("def_file")
        if args.reference:
            report["reference"] = compare(groups, args.reference, args.tolerance)
    except BreakdownError as error:
        print(f"BREAKDOWN FAIL {error}")
        return 1

    report["seconds"] = round(time.monotonic() - started, 1)
    text = render(report)
    (out / "breakdown.json").write_text(json.dumps(report, indent=2) + "\n")
    (out / "breakdown.txt").write_text(text)
    print(text)
    if report.get("reference") and not report["reference"]["matched"]:
        print(f"BREAKDOWN FAIL total differs from {args.reference} by more than {args.tolerance}%")
        return 1
    print(f"BREAKDOWN DONE in {report['seconds']:.0f} s, {out / 'breakdown.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
