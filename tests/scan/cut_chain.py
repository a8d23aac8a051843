#!/usr/bin/env python3
# ============================================================
# cut_chain.py  Netlist copy with one scan chain broken
# ============================================================
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (sg13g2_\w+|RM_\w+) (\\\S+ |\S+) \((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,|$)", re.S)


def plain(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="stitch report, 'chain N length L first F last L' a line")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--skip", action="store_true",
                        help="bypass the chain's last flop instead of tying its scan input low")
    args = parser.parse_args()

    last = None
    for line in Path(args.report).read_text().splitlines():
        words = line.split()
        if len(words) == 8 and words[:2] == ["chain", str(args.chain)]:
            last = plain(words[7])
    if last is None:
        print(f"chain {args.chain} is not in {args.report}")
        return 1

    text = Path(args.netlist).read_text()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (master, pins, match)
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    if last not in instances or "SCD" not in instances[last][1]:
        print(f"no scan flop {last} in {args.netlist}")
        return 1

    # The scan input of the last flop, tied low or moved one flop back.
    master, pins, match = instances[last]
    net = pins["SCD"]
    replacement = "1'b0"
    if args.skip:
        driver = drivers.get(net)
        while driver and instances[driver][0].startswith(("sg13g2_buf_", "sg13g2_inv_")):
            driver = drivers.get(instances[driver][1]["A"])
        if not driver or "SCD" not in instances[driver][1]:
            print(f"no scan flop drives {net}")
            return 1
        replacement = instances[driver][1]["SCD"]
    statement = match.group(0)
    changed = statement.replace(f".SCD({net})", f".SCD({replacement})")
    if changed == statement:
        print(f"cannot rewrite the scan input of {last}")
        return 1
    Path(args.out).write_text(text[:match.start()] + changed + text[match.end():])
    print(f"chain {args.chain}: scan input of {last} now {replacement}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
