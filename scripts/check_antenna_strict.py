#!/usr/bin/env python3
# ============================================================
# check_antenna_strict.py  Verdict from a strict antenna report
# ============================================================
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# A ratio up to a tenth over the rule's limit may stand, 220 against 200.
ALLOWANCE = 1.10

# Property that holds the judged cumulative ratio of each layer's rules
CUMULATIVE = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1":      "sum_v1",
    "Via2":      "sum_v1_v2",
    "Via3":      "sum_v1_v3",
    "Via4":      "sum_v1_v4",
    "TopVia1":   "sum_v1_tv1",
    "TopVia2":   "sum_v1_tv2",
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED = (["Ant.a", "Ant.c"]
            + [f"Ant.b_{layer}" for layer in METALS]
            + [f"Ant.d_{layer}" for layer in VIAS])

RATIO_RULE = re.compile(r"^Ant\.[bdef]_(\w+)$")
LIMIT = re.compile(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")
PROPERTY = re.compile(r"^\[#(\w+)\]\s+\w+:\s*(\S+)$")
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?")


class Item:
    def __init__(self, category, cell, shape, properties):
        self.category = category
        self.cell = cell
        self.shape = shape
        self.properties = properties
        self.ratio = None
        self.limit = None

    def location(self):
        numbers = [float(value) for value in NUMBER.findall(self.shape.split(":", 1)[-1])]
        xs = numbers[0::2]
        ys = numbers[1::2]
        if not xs or len(xs) != len(ys):
            return self.shape
        return f"({min(xs):.3f}, {min(ys):.3f}) to ({max(xs):.3f}, {max(ys):.3f})"

    def gate(self):
        return (self.cell, self.shape)

    def excess(self):
        return self.ratio / self.limit


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def category_names(element, prefix=""):
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        yield name, category.findtext("description", "")
        nested = category.find("categories")
        if nested is not None:
            yield from category_names(nested, name + ".")


def read_item(element):
    category = ".".join(part.strip("'") for part in element.findtext("category", "").split("'.'"))
    shape = ""
    properties = {}
    for value in element.findall("values/value"):
        text = (value.text or "").strip()
        match = PROPERTY.match(text)
        if match:
            properties[match.group(1)] = float(match.group(2))
        elif not shape:
            shape = text
    return Item(category, element.findtext("cell", ""), shape, properties)


def read_report(path):
    categories = {}
    cells = {}
    items = []
    top = None
    path_tags = []
    for event, element in ElementTree.iterparse(path, events=("start", "end")):
        if event == "start":
            path_tags.append(element.tag)
            continue
        path_tags.pop()
        if path_tags == ["report-database"]:
            if element.tag == "top-cell":
                top = element.text
            elif element.tag == "categories":
                categories.update(category_names(element))
            elif element.tag == "cells":
                for cell in element.findall("cell"):
                    cells[cell.findtext("name")] = len(cell.findall("references/reference"))
        elif path_tags == ["report-database", "items"] and element.tag == "item":
            items.append(read_item(element))
            element.clear()
    return top, categories, cells, items


def judge(item, categories):
    match = RATIO_RULE.match(item.category)
    limit = LIMIT.search(categories.get(item.category, ""))
    if not match or not limit:
        return
    key = CUMULATIVE.get(match.group(1))
    if key in item.properties:
        item.ratio = item.properties[key]
        item.limit = float(limit.group(1))


def worst_by_gate(group):
    gates = {}
    for item in group:
        held = gates.get(item.gate())
        if held is None or item.excess() > held.excess():
            gates[item.gate()] = item
    return sorted(gates.values(), key=Item.excess, reverse=True)


def place(item, top, cells):
    if item.cell == top:
        return item.location()
    return f"{item.location()} in cell {item.cell} ({cells.get(item.cell, 0)} placements)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="lyrdb of the strict antenna deck")
    parser.add_argument("--top", required=True, help="top cell that the deck was run on")
    parser.add_argument("--worst", type=int, default=20, help="items listed in each group")
    args = parser.parse_args()

    try:
        top, categories, cells, items = read_report(args.report)
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA STRICT FAIL cannot read {args.report}: {error}")
        return 1
    if top != args.top:
        print(f"ANTENNA STRICT FAIL report is of top cell {top}, not {args.top}")
        return 1
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        print(f"ANTENNA STRICT FAIL report lacks the rules {' '.join(missing)}")
        return 1

    for item in items:
        judge(item, categories)
    over = [item for item in items if item.ratio is not None and item.ratio > item.limit * ALLOWANCE]
    within = [item for item in items if item.ratio is not None and item.ratio <= item.limit * ALLOWANCE]
    bare = [item for item in items if item.ratio is None]

    # Rule table
    print(f"report        {args.report}")
    print(f"top cell      {top}")
    print(f"allowance     ratio up to {ALLOWANCE:.2f} times the rule's limit")
    print()
    print(f"{'rule':18s} {'limit':>9s} {'items':>7s} {'over':>7s} {'within':>7s} {'no ratio':>9s}")
    tallies = [Counter(item.category for item in group) for group in (items, over, within, bare)]
    for name, description in categories.items():
        limit = LIMIT.search(description)
        shown = limit.group(1) if limit and "ratio" in description else "-"
        all_items, over_items, within_items, bare_items = (tally[name] for tally in tallies)
        print(f"{name:18s} {shown:>9s} {all_items:7d} {over_items:7d} {within_items:7d} {bare_items:9d}")

    # A gate shows up once for every layer from the first it breaks on, so
    # each list names a gate once, by its worst rule.
    over_gates = worst_by_gate(over)
    failed = {item.gate() for item in over_gates}
    within_gates = [item for item in worst_by_gate(within) if item.gate() not in failed]
    for title, group in (("gates over the allowance", over_gates), ("gates within the allowance", within_gates)):
        if group:
            print()
            print(f"{title} ({len(group)}), worst first")
            print(f"  {'ratio':>9s} {'limit':>9s}  {'rule':18s} location (um)")
            for item in group[:args.worst]:
                print(f"  {item.ratio:9.1f} {item.limit:9.1f}  {item.category:18s} {place(item, top, cells)}")
    if bare:
        print()
        print(f"items without a ratio in the report ({len(bare)}), each counted as a failure")
        for item in bare[:args.worst]:
            print(f"  {item.category:18s} {place(item, top, cells)}")

    print()
    if over_gates or bare:
        worst = f", worst {over_gates[0].ratio:.1f} against {over_gates[0].limit:.1f} in {over_gates[0].category}" \
            if over_gates else ""
        print(f"ANTENNA STRICT FAIL {count(len(over_gates), 'gate')} over the allowance, "
              f"{count(len(bare), 'item')} without a ratio{worst}")
        return 1
    print(f"ANTENNA STRICT PASS no gate over the allowance, {count(len(within_gates), 'gate')} within it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
