#!/usr/bin/env python3
# ============================================================
# power_sources.py  Supply feed points for the drop analysis
# ============================================================
"""Writes the feed points of VDD and VSS as sign-off power sources.

The chip feeds the block only where its TopMetal2 straps cross the block's
TopMetal1 straps. The chip's straps run east to west at PITCH for each net,
VDD from OFFSET and VSS half a pitch above, counted from the block's lower
edge. Each crossing with a TopMetal1 strap of the same net is one source.
"""

import argparse
import re
from pathlib import Path

PITCH  = 75.6    # chip TopMetal2 straps of one net; the kit's stock pitch
OFFSET = 13.6    # first VDD strap above the block's lower edge


def straps(text, net, scale):
    """(x, y_low, y_high) of each TopMetal1 strap of a supply net."""
    body = re.search(rf"^    - {net} .*?;\s*$", text, re.S | re.M).group(0)
    found = []
    for x1, y1, x2, y2 in re.findall(
            r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 == x2:
            found.append((int(x1) / scale, min(int(y1), int(y2)) / scale, max(int(y1), int(y2)) / scale))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)) / scale
    specials = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

    lines = [
        "# Written by flow/power_sources.py from the placed DEF; do not edit.",
        f"# The chip's TopMetal2 straps: {PITCH} um a net, VDD from {OFFSET} um,",
        "# VSS half a pitch above; a source where each crosses a TopMetal1 strap.",
        "",
        "[power]",
    ]
    for net, first in (("VDD", OFFSET), ("VSS", OFFSET + PITCH / 2)):
        rails = [first + k * PITCH for k in range(int((height - first) / PITCH) + 1)]
        points = [(x, y) for x, low, high in straps(specials, net, scale)
                  for y in rails if low <= y <= high]
        if not points:
            raise SystemExit(f"power_sources: no TopMetal1 strap of {net} meets a chip strap")
        entries = ", ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in sorted(points))
        lines.append(f"sources.{net} = [{entries}]")
        print(f"{net}: {len(points)} feed points")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
