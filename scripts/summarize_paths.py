#!/usr/bin/env python3
# ============================================================
# summarize_paths.py  Tables of the worst paths' delay parts
# ============================================================
import argparse
import re
import sys
from pathlib import Path

LISTS = (
    ("func", "slow_1p08V_125C", "setup"),
    ("shift", "slow_1p08V_125C", "setup"),
    ("func", "fast_1p32V_m40C", "hold"),
    ("shift", "fast_1p32V_m40C", "hold"),
)
PATHS_A_LIST = 10

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(\S.*)$")
PIN = re.compile(r"^([v^]) (\S+) \((\S+)\)$")
ADJUSTMENTS = (
    "clock uncertainty",
    "clock reconvergence pessimism",
    "library setup time",
    "library hold time",
    "library recovery time",
    "library removal time",
    "output external delay",
)
INTRODUCTION = """\
=====================
Worst timing paths
=====================

Every path is split into the parts that take slack from it, and the
largest of them is named as dominant. Cells are counted in contiguous
stretches of one module, and a buffer that repair added at the top level
counts with the stretch it sits in. Wires are the interconnect delays
alone, since the delay that a long net's load causes is charged to its
driver. Clock skew is the launch latency less the capture latency and the
reconvergence pessimism for setup, and the reverse for hold. The data
path runs from the launch clock pin, or from the input port, to the
endpoint. Register names are given without the synthesis cell suffix
(such as ``$_DFF_PP0_``), and all times are in ns.
"""
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_(?:[A-Z0-9]+_)?$")


class PathError(Exception):
    pass


# ------------------------------------------------------------
# Report reading
# ------------------------------------------------------------

def split_paths(text, name):
    paths = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint: "):
            current = {"lines": [], "first": number}
            paths.append(current)
        if current is None:
            if line.strip():
                raise PathError(f"{name}:{number}: text before the first path: {line!r}")
            continue
        current["lines"].append((number, line))
    return paths


def parse_point(line, where):
    match = POINT.match(line)
    if not match:
        raise PathError(f"{where}: line not understood: {line!r}")
    numbers = [float(value) for value in match.group(1).split()]
    description = match.group(2).strip()
    pin = PIN.match(description)
    point = {"numbers": numbers, "text": description, "delay": None, "time": numbers[-1]}
    if len(numbers) >= 2:
        point["delay"] = numbers[-2]

    if pin:
        object_name, kind = pin.group(2), pin.group(3)
        if kind == "in" and len(numbers) == 5:
            point.update(kind="input_port", name=object_name)
        elif kind == "out" and len(numbers) == 3:
            point.update(kind="output_port", name=object_name)
        elif len(numbers) == 5 and "/" in object_name:
            point.update(kind="output_pin", name=object_name, cell=kind, load=numbers[1])
        elif len(numbers) == 3 and "/" in object_name:
            point.update(kind="input_pin", name=object_name, cell=kind)
        else:
            raise PathError(f"{where}: pin line not understood: {line!r}")
        return point

    bare = description.lstrip("^v ").strip()
    if len(numbers) == 2 and re.fullmatch(r"clock \S+ \((rise|fall) edge\)", bare):
        point["kind"] = "edge"
    elif len(numbers) == 2 and bare == "clock source latency":
        point["kind"] = "source"
    elif len(numbers) == 2 and bare == "input external delay":
        point["kind"] = "input_delay"
    elif len(numbers) == 2 and bare in ("max_delay", "min_delay"):
        point["kind"] = "budget"
    elif len(numbers) == 2 and bare in ADJUSTMENTS:
        point.update(kind="adjustment", label=bare)
    elif len(numbers) == 1 and bare in ("data arrival time", "data required time"):
        point["kind"] = "total"
    elif len(numbers) == 1 and re.fullmatch(r"slack \((MET|VIOLATED)\)", bare):
        point["kind"] = "slack"
    else:
        raise PathError(f"{where}: line not understood: {line!r}")
    return point


def parse_path(block, name):
    lines = block["lines"]
    path = {"points": [], "required": [], "totals": []}
    section = "head"
    for number, line in lines:
        where = f"{name}:{number}"
        stripped = line.strip()
        if section == "head":
            if line.startswith("Startpoint: "):
                path["startpoint"] = line.split()[1]
                path["start_port"] = "(input port" in line
            elif line.startswith("Endpoint: "):
                path["endpoint"] = line.split()[1]
            elif line.startswith("Path Group: "):
                path["group"] = line[len("Path Group: "):]
            elif line.startswith("Path Type: "):
                path["type"] = line.split()[2]
            elif re.fullmatch(r"\(.*\)", stripped) or not stripped:
                pass
            elif re.fullmatch(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", stripped):
                section = "rule"
            else:
                raise PathError(f"{where}: header line not understood: {line!r}")
            continue
        if re.fullmatch(r"-{20,}", stripped):
            section = {"rule": "arrival", "required": "totals", "totals": "slack"}.get(section, section)
            continue
        if not stripped:
            if section == "arrival_done":
                section = "required"
            elif section != "end":
                raise PathError(f"{where}: blank line inside a path")
            continue
        point = parse_point(line, where)
        if section == "arrival":
            if point["kind"] == "total":
                path["arrival"] = point["time"]
                section = "arrival_done"
            else:
                path["points"].append(point)
        elif section == "required":
            if point["kind"] == "total":
                path["required_time"] = point["time"]
            else:
                path["required"].append(point)
        elif section == "totals" and point["kind"] == "total":
            path["totals"].append(point["time"])
        elif section == "slack" and point["kind"] == "slack":
            path["slack"] = point["time"]
            section = "end"
        else:
            raise PathError(f"{where}: line out of place: {line!r}")
    for key in ("startpoint", "endpoint", "group", "type", "arrival", "required_time", "slack"):
        if key not in path:
            raise PathError(f"{name}:{block['first']}: path has no {key.replace('_', ' ')}")
    expected = [path["required_time"], -path["arrival"]]
    if len(path["totals"]) != 2 or any(abs(a - b) > 0.00005 for a, b in zip(path["totals"], expected)):
        raise PathError(f"{name}:{block['first']}: the closing totals differ from the path's own")
    return path


# ------------------------------------------------------------
# Delay parts
# ------------------------------------------------------------

def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def module_of(instance):
    depth = 0
    for index in range(len(instance) - 1, -1, -1):
        character = instance[index]
        if character == "]":
            depth += 1
        elif character == "[":
            depth -= 1
        elif character == "." and depth == 0:
            return instance[:index]
    return None


def short(name):
    return REGISTER_SUFFIX.sub("", name)


def analyse(path, name):
    sign = 1 if path["type"] == "max" else -1
    points = path["points"]
    where = f"{name}: path to {path['endpoint']}"

    # Launch: the clock up to the start register, or the input budget
    launch_edge = 0.0
    launch_at = None
    for index, point in enumerate(points):
        if point["kind"] == "edge":
            launch_edge = point["time"]
        if path["start_port"] and point["kind"] == "input_delay":
            launch_at = index
            break
        if not path["start_port"] and point["kind"] in ("input_pin", "output_pin"):
            if point["name"] == path["startpoint"] or instance_of(point["name"]) == path["startpoint"]:
                launch_at = index
                break
    if launch_at is None:
        raise PathError(f"{where}: startpoint {path['startpoint']} not found in the path")

    # Each part is counted by what it takes from the slack.
    parts = {}
    if path["start_port"]:
        latency = points[launch_at - 1]["time"] - launch_edge if launch_at else 0.0
        if launch_at + 1 >= len(points) or points[launch_at + 1]["kind"] != "input_port":
            raise PathError(f"{where}: no input port after the input external delay")
        parts["input external delay"] = sign * (points[launch_at]["delay"] + points[launch_at + 1]["delay"])
        data_from = launch_at + 1
        launch_cell = None
    else:
        latency = points[launch_at]["time"] - launch_edge
        data_from = launch_at
        launch_cell = points[launch_at + 1] if launch_at + 1 < len(points) else None
        if launch_cell is None or launch_cell["kind"] != "output_pin" \
                or instance_of(launch_cell["name"]) != path["startpoint"]:
            raise PathError(f"{where}: no output of {path['startpoint']} after its clock pin")
        label = "SRAM clock-to-output" if launch_cell["cell"].startswith("RM_") else "clock-to-Q"
        parts[label] = sign * launch_cell["delay"]

    # Data path: cells by module stretch, and wires
    data = path["arrival"] - points[data_from]["time"]
    wires = 0.0
    stretches = []
    largest = None
    for point in points[data_from + 1:]:
        if point["kind"] in ("input_pin", "output_port"):
            wires += point["delay"]
            continue
        if point["kind"] != "output_pin":
            raise PathError(f"{where}: {point['text']} inside the data path")
        if point is launch_cell:
            continue
        if largest is None or point["delay"] > largest["delay"]:
            largest = point
        # A buffer that repair added at the top level counts with the stretch around it.
        owner = module_of(instance_of(point["name"]))
        if stretches and (owner is None or stretches[-1][0] in (None, owner)):
            stretches[-1][0] = owner or stretches[-1][0]
            stretches[-1][1] += point["delay"]
        else:
            stretches.append([owner, point["delay"]])
    cells = data - wires
    if stretches:
        owner, delay = max(stretches, key=lambda stretch: stretch[1])
        parts[f"cells in {owner or 'top level'}"] = sign * delay
    parts["wires"] = sign * wires

    # Capture: the clock up to the end register, then the check's own terms
    capture_edge = None
    capture = 0.0
    crpr = 0.0
    for point in path["required"]:
        if point["kind"] in ("edge", "budget"):
            capture_edge = point["time"]
        elif point["kind"] in ("source", "input_pin", "output_pin", "input_port"):
            if capture_edge is None:
                raise PathError(f"{where}: clock point before the capture edge")
            capture = point["time"] - capture_edge
        elif point["kind"] == "adjustment" and point["label"] == "clock reconvergence pessimism":
            crpr = point["delay"]
        elif point["kind"] == "adjustment":
            parts[point["label"]] = -sign * point["delay"]
        else:
            raise PathError(f"{where}: {point['text']} on the required side")
    if capture_edge is None:
        raise PathError(f"{where}: no capture edge or path delay budget")

    # A launch later than the capture costs setup, and the reverse costs hold.
    parts["clock skew"] = sign * (latency - capture - crpr)

    computed = sign * (path["required_time"] - path["arrival"])
    if abs(computed - path["slack"]) > 0.0002:
        raise PathError(f"{where}: slack {path['slack']} does not follow from its times ({computed:.4f})")

    end = points[-1]
    if end["kind"] == "input_pin":
        endpoint = f"{short(instance_of(end['name']))}/{end['name'].rsplit('/', 1)[1]}"
    elif end["kind"] == "output_port":
        endpoint = end["name"]
    else:
        raise PathError(f"{where}: the path does not end on a pin or port")

    dominant = max(parts.items(), key=lambda item: item[1])
    return {
        "startpoint": short(path["startpoint"]),
        "endpoint": endpoint,
        "group": path["group"],
        "slack": path["slack"],
        "dominant": f"{dominant[0]} {dominant[1]:.3f}",
        "data": f"{data:.3f} = {cells:.3f} cells + {wires:.3f} wires",
        "largest": "{} {} {:.3f} at {:.1f} fF".format(short(instance_of(largest["name"])),
                                                    largest["cell"].removeprefix("sg13g2_"),
                                                    largest["delay"], largest["load"]) if largest else "",
    }


# ------------------------------------------------------------
# Tables
# ------------------------------------------------------------

def literal(text):
    return f"``{text}``" if text else ""


def table(rows):
    heads = ("Rank", "Startpoint", "Endpoint", "Group", "Slack (ns)", "Dominant (ns)", "Data path (ns)",
             "Largest stage (ns)")
    cells = [heads] + [
        (str(rank), literal(row["startpoint"]), literal(row["endpoint"]), row["group"], f"{row['slack']:.4f}",
         row["dominant"], row["data"], literal(row["largest"]))
        for rank, row in enumerate(rows, 1)
    ]
    widths = [max(len(line[column]) for line in cells) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heads, widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Summarize the reports of scripts/report_paths.sh.")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    folder = Path(arguments.out_dir)

    sections = [INTRODUCTION]
    try:
        for number, (mode, corner, check) in enumerate(LISTS, 1):
            report = folder / f"{mode}_{corner}_{check}.rpt"
            if not report.is_file() or report.stat().st_size == 0:
                raise PathError(f"no report {report}")
            blocks = split_paths(report.read_text(), report.name)
            if len(blocks) != PATHS_A_LIST:
                raise PathError(f"{report.name}: {len(blocks)} paths, not {PATHS_A_LIST}")
            rows = [analyse(parse_path(block, report.name), report.name) for block in blocks]
            title = f"{number}. {mode.capitalize()} mode, {check} at {corner}"
            lead = f"The ten worst {check} endpoints of {mode} mode at {corner} are listed below ({report.name})."
            sections.append(f"{title}\n{'=' * len(title)}\n\n{lead}\n\n{table(rows)}\n")
    except PathError as error:
        print(f"SUMMARY FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(sections), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
