#!/usr/bin/env python3
# ============================================================
# open_gates.py  Netlist copy with every clock gate held open
# ============================================================
import re
import sys
from pathlib import Path

GATE = re.compile(r"^( sg13g2_s?lgcp_\d+ (\\\S+ |\S+) .*?\.GATE\()([^()]*)(\))", re.S | re.M)


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: open_gates.py NETLIST OUTPUT [INSTANCE_PREFIX]")
        return 2
    text = Path(sys.argv[1]).read_text()
    prefix = sys.argv[3] if len(sys.argv) == 4 else ""
    count = 0

    def hold_open(match):
        nonlocal count
        if not match.group(2).lstrip("\\").startswith(prefix):
            return match.group(0)
        count += 1
        return match.group(1) + "1'b1" + match.group(4)

    changed = GATE.sub(hold_open, text)
    if count == 0:
        print(f"no clock gate named {prefix}* in {sys.argv[1]}")
        return 1
    Path(sys.argv[2]).write_text(changed)
    print(f"{count} clock gates held open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
