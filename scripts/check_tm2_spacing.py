#!/usr/bin/env python3
# ============================================================
# check_tm2_spacing.py  Wide TopMetal2 line spacing in a GDS
# ============================================================
import argparse
import sys

import klayout.db as db

# Gaps are measured out to this distance, so that the closest pair of
# long runs is printed even when it keeps the rule.
SEARCH_UM = 20.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file holds more than one")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer/datatype")
    parser.add_argument("--width", type=float, default=5.0, help="um; lines wider than this are wide")
    parser.add_argument("--run", type=float, default=50.0, help="um; parallel runs longer than this count")
    parser.add_argument("--space", type=float, default=5.0, help="um; least space beside a wide line")
    args = parser.parse_args()

    # Layout and layer
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"TM2 FAIL cannot read {args.gds}: {error}")
        return 1
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        names = [cell.name for cell in layout.top_cells()]
        print(f"TM2 FAIL no single top cell among {names}; name one with --top")
        return 1
    top = tops[0]
    layer, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    dbu = layout.dbu

    metal = db.Region()
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()

    # Wide parts and their long runs beside other TopMetal2. Shielding is
    # off: with it, a wide line's own edge hides the gap to its neighbour.
    half = int(round(args.width / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    runs = metal.separation_check(
        wide, int(round(SEARCH_UM / dbu)), shielded=False,
        min_projection=int(round(args.run / dbu)) + 1)
    pairs = {}
    for pair in runs.each():
        pairs.setdefault(pair.bbox().to_s(), pair)
    pairs = sorted(pairs.values(), key=lambda pair: pair.distance())
    gaps = [pair.distance() * dbu for pair in pairs]
    faults = [pair for pair in pairs if pair.distance() * dbu < args.space]

    print(f"top cell           {top.name}")
    print(f"TopMetal2 shapes   {metal.count()}  ({metal.area() * dbu * dbu:.0f} um2)")
    print(f"wide shapes        {wide.count()}  (wider than {args.width} um)")
    print(f"long runs          {len(gaps)}  (over {args.run} um within {SEARCH_UM} um)")
    if gaps:
        print(f"closest long run   {gaps[0]:.3f} um  (least {args.space} um)")
    for pair in faults[:20]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
              f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if faults:
        print(f"TM2 FAIL {len(faults)} long runs beside wide TopMetal2 closer than {args.space} um")
        return 1
    print("TM2 PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
