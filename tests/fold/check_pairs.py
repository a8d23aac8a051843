#!/usr/bin/env python3
# ============================================================
# check_pairs.py  Revision tie pairs of a synthesized netlist
# ============================================================
"""Check the eight revision tie pairs in a flat netlist.

Every bit must keep a tie-high cell named u_bitN_high and a tie-low cell
named u_bitN_low, and exactly one cell of the pair may drive a net that
something reads. A pair whose unread cell is of the wrong kind would
leave a later metal-only fix without the value it needs.
"""

import argparse
import re
import sys

KINDS = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PAIR = re.compile(r"(?:^|\.)u_revision\.u_bit([0-7])_(high|low)$")


def connections(text):
    """Each term of a connection, with bus joins split."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [term.strip() for term in text[1:-1].split(",") if term.strip()]
    return [text] if text else []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"PAIRS FAIL: {error}")
        return 2

    # Cells and readers
    cells = {}
    readers = {}
    for kind, name, body in INSTANCE.findall(text):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = PIN.findall(body)
        cells[name] = (kind, pins)
        for _, net in pins:
            for term in connections(net):
                readers.setdefault(term, []).append(name)
    for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", text, re.M):
        for term in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?", source):
            readers.setdefault(term.replace(" ", ""), []).append(f"assign {target}")

    pairs = {}
    for name, (kind, pins) in cells.items():
        match = PAIR.search(name)
        if match:
            pairs[(int(match.group(1)), match.group(2))] = (name, kind, pins)

    # Pairs
    faults = []
    revision = 0
    print(f"{'bit':<4} {'high':<14} {'low':<14} {'read':<5}")
    for bit in range(8):
        kinds = {}
        read = []
        for side in ("high", "low"):
            if (bit, side) not in pairs:
                faults.append(f"bit {bit} has no {side} cell")
                kinds[side] = "-"
                continue
            name, kind, pins = pairs[(bit, side)]
            kinds[side] = kind
            if kind != KINDS[side]:
                faults.append(f"{name} is a {kind}, not a {KINDS[side]}")
            outputs = [net.strip() for _, net in pins]
            if any(reader != name for net in outputs for reader in readers.get(net, [])):
                read.append(side)
        if len(read) != 1:
            faults.append(f"bit {bit} is read from {len(read)} cells of its pair, not one")
        elif read[0] == "high":
            revision |= 1 << bit
        print(f"{bit:<4} {kinds['high']:<14} {kinds['low']:<14} {','.join(read) or '-':<5}")

    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        print(f"PAIRS FAIL: {len(faults)} faults")
        return 1
    print(f"PAIRS PASS: revision 0x{revision:02x} from the pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
