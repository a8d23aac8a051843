#!/usr/bin/env python3
# ============================================================
# check_slack.py  Fail on negative slack that is not pending
# ============================================================

import argparse
import fnmatch
import sys
from pathlib import Path

FIGURES = ("setup_wns", "hold_wns", "slow_hold_wns", "shift_hold_wns", "shift_slow_hold")


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in FIGURES:
            figures[words[0]] = float(words[1])
    return figures


def pending_keys(path):
    if not path.exists():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", type=Path, required=True, help="a stage's _timing.txt")
    parser.add_argument("--pending", type=Path, required=True, help="the sign-off pending list")
    parser.add_argument("--design", default="elmvale_dpd")
    args = parser.parse_args()

    if not args.timing.exists():
        sys.exit(f"{args.timing} is missing")
    figures = read_figures(args.timing)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"{args.timing} lacks {', '.join(missing)}")

    # A pending row on the slack check, or on one of its items, covers a
    # negative figure; anything else fails.
    keys = pending_keys(args.pending)
    covered = any(fnmatch.fnmatch(f"{args.design}:slack", ":".join(key.split(":")[:2])) for key in keys)
    failed = False
    for name in FIGURES:
        value = figures[name]
        state = "ok" if value >= 0 else ("pending" if covered else "FAIL")
        print(f"{name:16s} {value:8.3f}  {state}")
        failed |= state == "FAIL"
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
