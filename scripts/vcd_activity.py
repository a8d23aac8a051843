#!/usr/bin/env python3
# ============================================================
# vcd_activity.py  Window activity of a value-change dump
# ============================================================
import argparse
import re
import sys
from pathlib import Path


class DumpError(Exception):
    pass


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ------------------------------------------------------------
# Header
# ------------------------------------------------------------

def read_header(stream, scope):
    """Return {code: [bit names, most significant first]} of the scope's own variables."""
    path = []
    variables = {}
    timescale = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if text not in ("1 ps", "1ps"):
                raise DumpError(f"time unit {text}, expected 1 ps")
            timescale = text
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if path != scope:
                raise DumpError(f"variable {words[4]} outside the scope {'.'.join(scope)}")
            width = int(words[2])
            code = words[3]
            name = words[4]
            if name.startswith("\\"):
                name = name[1:]
            if width == 1:
                bits = [name]
            else:
                if len(words) < 7 or not re.fullmatch(r"\[(\d+):(\d+)\]", words[5]):
                    raise DumpError(f"vector {name} without its range")
                msb, lsb = map(int, re.fullmatch(r"\[(\d+):(\d+)\]", words[5]).groups())
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                if len(bits) != width:
                    raise DumpError(f"vector {name}: range and width differ")
            if code in variables:
                raise DumpError(f"code {code} given twice")
            variables[code] = bits
        elif words[0] == "$enddefinitions":
            if timescale is None:
                raise DumpError("no time unit")
            if not variables:
                raise DumpError("no variables")
            return variables
    raise DumpError("the dump ends inside its header")


# ------------------------------------------------------------
# Value changes
# ------------------------------------------------------------

def accumulate(path, scope, windows):
    """Count time at 0, 1 and unknown and the 0-1 transitions of every bit in each window."""
    with open(path) as stream:
        variables = read_header(stream, scope)
        codes = list(variables)
        value = {code: ["x"] * len(variables[code]) for code in codes}
        known = {code: ["x"] * len(variables[code]) for code in codes}
        since = {code: [0] * len(variables[code]) for code in codes}
        totals = [{code: [[0, 0, 0, 0] for _ in variables[code]] for code in codes} for _ in windows]
        slot = {"0": 0, "1": 1}

        boundaries = sorted([(start, 0, index) for index, (start, end) in enumerate(windows)] +
                            [(end, 1, index) for index, (start, end) in enumerate(windows)])
        active = None
        now = 0
        reached = -1
        in_off = False

        def close_window(index, time):
            table = totals[index]
            for code in codes:
                stamps = since[code]
                for bit, state in enumerate(value[code]):
                    table[code][bit][slot.get(state, 2)] += time - stamps[bit]

        def open_window(time):
            for code in codes:
                since[code] = [time] * len(since[code])

        def advance(time):
            nonlocal active, reached
            while boundaries and boundaries[0][0] <= time:
                stamp, kind, index = boundaries.pop(0)
                if kind == 0:
                    if active is not None:
                        raise DumpError("windows overlap")
                    open_window(stamp)
                    active = index
                else:
                    close_window(index, stamp)
                    active = None
                    reached = index

        def change(code, bit, state):
            old = value[code][bit]
            if active is not None:
                entry = totals[active][code][bit]
                time = since[code][bit]
                entry[slot.get(old, 2)] += now - time
                since[code][bit] = now
                if state in "01":
                    last = known[code][bit]
                    if last in "01" and last != state:
                        entry[3] += 1
            value[code][bit] = state
            if state in "01":
                known[code][bit] = state

        for line in stream:
            if not line or line == "\n":
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if time < now:
                    raise DumpError(f"time goes back at #{time}")
                now = time
                advance(now)
            elif head in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code not in value:
                    raise DumpError(f"unknown code {code}")
                if not in_off:
                    change(code, 0, head.lower() if head in "xXzZ" else head)
            elif head == "b":
                bits, code = line[1:].split()
                if code not in value:
                    raise DumpError(f"unknown code {code}")
                width = len(value[code])
                bits = bits.lower().rjust(width, "0" if bits[0] in "01" else bits[0].lower())
                if not in_off:
                    for bit, state in enumerate(bits):
                        if state != value[code][bit]:
                            change(code, bit, state)
            elif head == "$":
                word = line.split()[0]
                if word == "$dumpoff":
                    in_off = True
                elif word in ("$dumpon", "$dumpvars", "$dumpall"):
                    in_off = False
                elif word == "$end":
                    in_off = False if in_off else in_off
            else:
                raise DumpError(f"line not read: {line[:60]!r}")
        advance(now)
        if reached != len(windows) - 1 or boundaries:
            raise DumpError(f"the dump ends at {now} ps, before the last window ends")
    return variables, totals


# ------------------------------------------------------------
# Activity files
# ------------------------------------------------------------

def write_saif(path, scope, variables, table, duration):
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write('(PROGRAM_NAME "vcd_activity.py")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        out.write(f"(DURATION {duration})\n")
        for level in scope:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for code, bits in variables.items():
            for bit, name in enumerate(bits):
                low, high, unknown, toggles = table[code][bit]
                if low + high + unknown != duration:
                    raise DumpError(f"{name}: {low + high + unknown} ps counted of {duration}")
                out.write(f"({escaped(name)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
        out.write(")\n" + ")\n" * len(scope) + ")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted path of the dumped scope")
    parser.add_argument("--window", action="append", required=True, metavar="NAME:FROM_PS:TO_PS")
    parser.add_argument("--out", required=True, help="folder for NAME.saif")
    args = parser.parse_args()

    scope = args.scope.split(".")
    names = []
    windows = []
    try:
        for text in args.window:
            match = re.fullmatch(r"(\w+):(\d+):(\d+)", text)
            if not match:
                raise DumpError(f"window {text} not read")
            start, end = int(match.group(2)), int(match.group(3))
            if end <= start:
                raise DumpError(f"window {text} ends before it starts")
            names.append(match.group(1))
            windows.append((start, end))
        variables, totals = accumulate(args.vcd, scope, windows)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for name, (start, end), table in zip(names, windows, totals):
            write_saif(out / f"{name}.saif", scope, variables, table, end - start)
            nets = sum(len(bits) for bits in variables.values())
            toggles = sum(entry[3] for entries in table.values() for entry in entries)
            print(f"WINDOW {name} {start} {end} ps {nets} nets {toggles} transitions")
    except (DumpError, OSError, ValueError) as error:
        print(f"ACTIVITY FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
