#!/usr/bin/env python3
# ============================================================
# check_gating.py  Share of flops behind clock gates
# ============================================================
import argparse
import re
import sys

CLOCK_GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
FLOP_PATTERN = re.compile(r"^sg13g2_s?df\w+$")
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|inv)_\d+$")
SRAM_PATTERN = re.compile(r"^RM_IHPSG13_")
SPARE_PREFIX = "spare_"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[^\]]*\])?)?\s*\)")


def parse_instances(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        if pins:
            instances.append((cell, name, pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-pct", type=float, default=90.0)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"GATING FAIL cannot read {args.netlist}: {error}")
        return 1
    if "module elmvale_dpd" not in text:
        print("GATING FAIL no module elmvale_dpd in the netlist")
        return 1
    instances = parse_instances(text)

    # Nets driven by a gate, through buffers
    gated_nets = {pins["GCLK"] for cell, _, pins in instances if cell in CLOCK_GATE_CELLS and "GCLK" in pins}
    buffers = [(pins.get("A"), pins.get("X") or pins.get("Y")) for cell, _, pins in instances if BUFFER_PATTERN.match(cell)]
    changed = True
    while changed:
        changed = False
        for source, sink in buffers:
            if source in gated_nets and sink and sink not in gated_nets:
                gated_nets.add(sink)
                changed = True

    # Flops by their clock net
    flops = [(name, pins.get("CLK")) for cell, name, pins in instances if FLOP_PATTERN.match(cell)]
    if not flops:
        print("GATING FAIL no flip-flops found")
        return 1
    gates = sum(1 for cell, _, _ in instances if cell in CLOCK_GATE_CELLS)
    behind = sum(1 for _, net in flops if net in gated_nets)
    share = 100.0 * behind / len(flops)
    print(f"flops {len(flops)}  behind gates {behind}  clock gates {gates}  share {share:.2f}%")

    # Shares without the spare cells, for comparison only
    design = [(name, net) for name, net in flops if not name.lstrip("\\").startswith(SPARE_PREFIX)]
    if not design:
        print("GATING FAIL every flip-flop is a spare")
        return 1
    design_gates = sum(1 for cell, name, _ in instances
                       if cell in CLOCK_GATE_CELLS and not name.lstrip("\\").startswith(SPARE_PREFIX))
    design_behind = sum(1 for _, net in design if net in gated_nets)
    print(f"without spares: flops {len(design)}  behind gates {design_behind}  clock gates {design_gates}  "
          f"share {100.0 * design_behind / len(design):.2f}%")
    print(f"spares: flops {len(flops) - len(design)}  behind gates {behind - design_behind}  "
          f"clock gates {gates - design_gates}")
    if share < args.min_pct:
        print(f"GATING FAIL {share:.2f}% of flops behind clock gates, below {args.min_pct}%")
        return 1
    print("GATING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
