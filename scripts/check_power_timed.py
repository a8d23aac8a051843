#!/usr/bin/env python3
# ============================================================
# check_power_timed.py  Workload power with cell and wire delays
# ============================================================
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sdf_coverage  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "elmvale_dpd_power_tb"
SCOPE = "elmvale_dpd_power_tb.bench.dut"
WINDOWS = ("idle", "data", "full")
LIMITS = {"idle": 15.0, "data": 45.0}
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Whole timed run from reset through the three windows to the bench's
# verdict: 114 s on the release 1.7 layout (runs/power-timed-1.7.rst).
TIMED_S = 1800
ZERO_S = 900
ANALYSIS_S = 1800

# Every flop starts from a random value, and the harness holds both
# resets from time 0 until the bench first drives them low itself
# (tests/power/elmvale_dpd_power_tb.sv), and prints when. Timing checks
# flag the start-up's pulses before then; later violations fail the run.
HANDOVER = re.compile(r"^RESETS HANDED OVER ([\d.]+) ns$", re.M)

# Each SRAM model has a path from its BIST clock to its read data that
# no Liberty arc matches. The BIST clock is tied off, so the path never
# fires, and each SRAM counts as partly annotated.
SRAM_DEFAULT_PATHS = 1

# Zero-delay figures of this one run against the window runs of the
# project's power check. Both runs simulate the same netlist from the
# same start without delays, so only rounding may part them.
MATCH_PCT = 0.1

GROUPS = (
    ("lanes", r"^u_lane\["),
    ("gain table", r"^u_gain_table\."),
    ("shaper", r"^u_pulse_shaper\."),
    ("mapper", r"^u_chip_mapper\."),
    ("update engine", r"^(u_update|u_coef_store)\."),
    ("capture", r"^u_capture\."),
    ("registers", r"^(u_regs|u_ring_node|u_clip_counter|u_reset_sync_main|u_reset_sync_ring)\."),
    ("spares", r"^spare"),
)


class PowerError(Exception):
    pass


def kit():
    return Path(os.environ.get("PLATFORM_DIR", f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2"))


# ------------------------------------------------------------
# Simulations
# ------------------------------------------------------------

def start(function, arguments, log):
    command = ["bash", "-c", f'source tools/simulator.sh && {function} "$@"', "_", *map(str, arguments)]
    stream = open(log, "w")
    return subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT), stream, time.time()


def finish(job, limit, log, what):
    process, stream, began = job
    try:
        process.wait(timeout=max(1, limit - (time.time() - began)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise PowerError(f"{what} over {limit} s, see {log}")
    finally:
        stream.close()
    seconds = time.time() - began
    text = Path(log).read_text()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "\t", "["))]
    if "BENCH FAIL" in text or "BENCH PASS" not in lines:
        raise PowerError(f"the {what} does not pass the workload, see {log}")
    figures = dict(re.findall(r"^FIGURE (\w+_(?:start|end)_ns) ([\d.]+)$", text, re.M))
    windows = {}
    for window in WINDOWS:
        try:
            windows[window] = (float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"]))
        except KeyError:
            raise PowerError(f"the {what} prints no {window} window, see {log}")
    if not re.search(r"^DUMP END", text, re.M) and "DUMP START" in text:
        raise PowerError(f"the {what} ended before its dump did, see {log}")
    return windows, seconds


def dump_arguments(netlist, vcd, span):
    return ["-f", "tests/power/netlist_bench.f", netlist, "+test=workload", "+hold_resets",
            f"+dump_file={vcd}",
            f"+dump_from_ns={span[0]:.1f}", f"+dump_to_ns={span[1]:.1f}"]


def convert(vcd, windows, out, log):
    command = ["python3", "scripts/vcd_activity.py", "--vcd", str(vcd), "--scope", SCOPE, "--out", str(out)]
    for window in WINDOWS:
        begin, end = windows[window]
        command += ["--window", f"{window}:{round(begin * 1000)}:{round(end * 1000)}"]
    stream = open(log, "w")
    return subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT), stream, time.time()


def wait_plain(job, limit, log, what):
    process, stream, began = job
    try:
        code = process.wait(timeout=max(1, limit - (time.time() - began)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise PowerError(f"{what} over {limit} s, see {log}")
    finally:
        stream.close()
    if code != 0:
        raise PowerError(f"{what} failed (exit {code}), see {log}")
    return time.time() - began


# ------------------------------------------------------------
# Annotation and timing checks
# ------------------------------------------------------------

# The scan flops' scan data and scan enable pins select nothing while
# scan_en is low, and a scan input is the previous flop of the chain,
# which a clock gate of another branch can change just ahead of this
# flop's edge. Their setup and hold checks are left to static timing
# in the shift mode, and the run drops them.
# The first flop of each synchronizer samples a signal of the other
# clock or a reset pin, so its setup and hold checks fail by design; the
# second flop takes its settled value. Such violations on these five
# flops are counted and pass; their reset and width checks still count.
SYNCHRONIZER_FIRST = re.compile(
    r"\.(u_regs\.u_request_sync|u_ring_node\.u_main_reset_sync|u_ring_node\.u_acknowledge_sync"
    r"|u_reset_sync_main|u_reset_sync_ring)\.stage1(\[\d+\])?\$")

SYNCHRONIZER_CHECKS = ("setup", "hold", "setuphold")
SCAN_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) (SCD|SCE)\) ")
SCAN_CHECKS_PER_FLOP = 8


def functional_sdf(source, target):
    """Copy of the SDF without the scan pins' checks of the scan flops."""
    dropped = 0
    flops = 0
    counts = []
    scan_flop = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if line.lstrip().startswith("(CELLTYPE"):
                scan_flop = re.search(r'"sg13g2_sdf\w*"', line) is not None
                flops += scan_flop
                counts.append(0)
            elif scan_flop and SCAN_CHECK.match(line):
                dropped += 1
                counts[-1] += 1
                continue
            out.write(line)

    # A scan pin that a constant drives has no check in the file, so a flop
    # may lose fewer than eight rows, never more.
    if dropped == 0 or max(counts) > SCAN_CHECKS_PER_FLOP:
        raise PowerError(f"{dropped} scan-pin checks dropped from {flops} scan flops, "
                         f"at most {max(counts, default=0)} from one")
    return dropped

def exempt(row):
    return row["check"] in SYNCHRONIZER_CHECKS and SYNCHRONIZER_FIRST.search(row["instance"]) is not None


def judge_annotation(log, report, coverage, srams, overlays=()):
    result = subprocess.run(["python3", "tools/sdf_summary.py", str(log), str(report)], cwd=ROOT,
                            capture_output=True, text=True)
    try:
        summary = json.loads(result.stdout)
    except ValueError:
        raise PowerError(f"annotation summary not read: {result.stdout[:200]} {result.stderr[:200]}")
    if result.returncode != 0:
        raise PowerError(f"annotation summary not read: {summary.get('error')}")
    given = summary["annotation"]
    expected = {
        "cells_matched": given["cells_total"],
        "not_found": 0,
        "celltype_mismatch": 0,
        "iopath_applied": given["iopath_total"],
        "interconnect_applied": given["interconnect_total"] - coverage["layout_only_pairs"]
                                - coverage["zero_port_wires"],
        "interconnect_unresolved": coverage["layout_only_pairs"],
        "timingcheck_applied": given["timingcheck_total"],
        "empty_components": coverage["empty_fields"],
        "negative_clamped": 0,
        "skipped": 0,
        "parse_errors": 0,
        "not_applied_warning": coverage["layout_only_pairs"],
        "annotatable": coverage["with_arcs"],
        "fully": coverage["with_arcs"] - srams,
        "partial": srams,
        "not_annotated": 0,
        "default_rows": srams * SRAM_DEFAULT_PATHS,
    }
    faults = [f"annotation {key} is {given[key]}, expected {value}" for key, value in expected.items()
              if given[key] != value]
    if summary["overlays"] != [str(path) for path in overlays]:
        faults.append(f"pulse files {summary['overlays']}, expected {[str(path) for path in overlays]}")
    if given["selection"].lower() != "typ":
        faults.append(f"annotation selected {given['selection']} values, expected typ")
    handed = HANDOVER.search(Path(log).read_text())
    if not handed:
        raise PowerError(f"the harness did not hand the resets over, see {log}")
    settle_ps = round(float(handed.group(1)) * 1000)
    summary["settle_ps"] = settle_ps
    late = [row for row in summary["violations"] if row["time_ps"] >= settle_ps and not exempt(row)]
    for row in late[:10]:
        faults.append(f"timing check {row['check']} of {row['instance']} ({row['cell']}) at {row['time_ps']} ps, "
                      f"short by {row['short_by_ps']} ps")
    if len(late) > 10:
        faults.append(f"{len(late) - 10} more timing-check violations")
    return given, summary, late, faults


# ------------------------------------------------------------
# Power
# ------------------------------------------------------------

def analyze(out, layout_def, spef):
    environment = dict(os.environ, PLATFORM_DIR=str(kit()), POWER_DEF=str(layout_def), POWER_SPEF=str(spef or ""),
                       POWER_SDC=str(ROOT / "constraints/elmvale_dpd_func.sdc"), POWER_OUT=str(out),
                       POWER_SCOPE=SCOPE, POWER_WINDOWS=" ".join(WINDOWS))
    log = out / "power.log"
    stream = open(log, "w")
    process = subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "4",
                                str(ROOT / "scripts/check_power.tcl")],
                               cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    return process, stream, time.time(), out, log


def read_power(job):
    process, stream, began, out, log = job
    try:
        code = process.wait(timeout=max(1, ANALYSIS_S - (time.time() - began)))
    except subprocess.TimeoutExpired:
        process.kill()
        raise PowerError(f"power analysis over {ANALYSIS_S} s, see {log}")
    finally:
        stream.close()
    if code != 0:
        raise PowerError(f"power analysis failed (exit {code}), see {log}")
    text = log.read_text()
    power = {}
    for window in WINDOWS:
        coverage = re.search(rf"^ACTIVITY {window} [\d.]+ ns (\d+) of (\d+) nets$", text, re.M)
        if not coverage or int(coverage.group(1)) < 0.99 * int(coverage.group(2)):
            raise PowerError(f"{window}: activity missing or partial, see {log}")
        try:
            groups = json.loads((out / f"{window}.json").read_text())
            cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
            power[window] = {"cells": cells, "clock": groups["Clock"]["total"],
                             "sequential": groups["Sequential"]["total"],
                             "combinational": groups["Combinational"]["total"]}
        except (OSError, ValueError, KeyError) as error:
            raise PowerError(f"{window}: power report not read: {error}")
    return power


def reference_power(folder):
    power = {}
    for window in WINDOWS:
        try:
            groups = json.loads((Path(folder) / f"{window}.json").read_text())
            power[window] = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        except (OSError, ValueError, KeyError) as error:
            raise PowerError(f"reference {window} not read: {error}")
    return power


# ------------------------------------------------------------
# Breakdown by group
# ------------------------------------------------------------

def start_breakdown(netlist, layout_def, spef, saif, out):
    command = ["python3", "scripts/power_breakdown.py", "--netlist", str(netlist), "--def", str(layout_def),
               "--saif", str(saif), "--out", str(out)]
    if spef:
        command += ["--spef", str(spef)]
    out.mkdir(parents=True, exist_ok=True)
    log = out.parent / f"{out.name}.log"
    stream = open(log, "w")
    return subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT), stream, time.time(), log


def read_groups(job, out):
    process, stream, began, log = job
    try:
        code = process.wait(timeout=max(1, ANALYSIS_S - (time.time() - began)))
    except subprocess.TimeoutExpired:
        process.kill()
        raise PowerError(f"breakdown over {ANALYSIS_S} s, see {log}")
    finally:
        stream.close()
    if code != 0:
        raise PowerError(f"breakdown failed (exit {code}), see {log}")
    tree = set()
    try:
        with open(out / "raw/tree.tsv", newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["kind"] != "root":
                    tree.add(row["name"])
        totals = defaultdict(float)
        with open(out / "raw/instances.tsv", newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["cell"].startswith(SRAM):
                    continue
                power = float(row["internal"]) + float(row["switching"]) + float(row["leakage"])
                name = row["name"].lstrip("\\").replace("\\", "")
                if name in tree and not name.startswith("spare"):
                    totals["clock tree and gates"] += power
                    continue
                for group, pattern in GROUPS:
                    if re.match(pattern, name):
                        totals[group] += power
                        break
                else:
                    totals["flow buffers and remapped cells"] += power
    except (OSError, KeyError, ValueError) as error:
        raise PowerError(f"breakdown of {out} not read: {error}")
    return dict(totals)


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", help="typical-corner SPEF; without it wires are estimated from the placement")
    parser.add_argument("--sdf", required=True, help="typical-corner delays of the same layout")
    parser.add_argument("--reference", required=True, help="folder of the power check's window results")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-breakdown", action="store_true")
    parser.add_argument("--transport", action="store_true",
                        help="cell paths pass every pulse, a bound on what the inertial model drops")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    lib = kit() / "lib"
    try:
        paths = [Path(path).resolve() for path in (args.netlist, args.def_file, args.sdf)]
        spef = Path(args.spef).resolve() if args.spef else None
        for path in paths + ([spef] if spef else []):
            if not path.is_file():
                raise PowerError(f"no file {path}")
        netlist, layout_def, sdf = paths
        reference = reference_power(args.reference)

        # The SDF against the netlist and the Liberty arcs
        try:
            coverage = sdf_coverage.compare([lib / "sg13g2_stdcell_typ_1p20V_25C.lib",
                                             lib / f"{SRAM}_typ_1p20V_25C.lib"], netlist, sdf, layout_def)
        except (sdf_coverage.CoverageError, OSError, AttributeError) as error:
            raise PowerError(f"SDF coverage not read: {error}")
        (out / "coverage.json").write_text(json.dumps(coverage, indent=1))
        if coverage["faults"]:
            raise PowerError("; ".join(coverage["faults"]))
        srams = coverage["masters_with_arcs"].get(SRAM, 0)

        # Windows from a plain run, then both dumped runs side by side
        log = out / "windows.log"
        windows, _ = finish(start("simulate_netlist_activity",
                                  [out / "plain", TOP, "-", SCOPE, 0, "-f", "tests/power/netlist_bench.f", netlist,
                                   "+test=workload", "+hold_resets"], log), ZERO_S, log, "plain run")
        span = (windows["idle"][0], max(end for _, end in windows.values()))
        zero_log, timed_log = out / "zero.log", out / "timed.log"
        zero = start("simulate_netlist_activity", [out / "zero", TOP, "-", SCOPE, 0,
                                                   *dump_arguments(netlist, out / "zero.vcd", span)], zero_log)
        dropped = functional_sdf(sdf, out / "functional.sdf")
        overlays = []
        if args.transport:
            overlays = [out / "transport.sdf"]
            subprocess.run(["bash", "-c", 'source tools/simulator.sh && write_transport_sdf "$@"', "_",
                            str(overlays[0]), *sorted(coverage["masters_with_arcs"])], cwd=ROOT, check=True)
        timed = start("simulate_netlist_timed", [out / "timed", TOP, SCOPE,
                                                 ",".join(map(str, [out / "functional.sdf"] + overlays)),
                                                 out / "violations.tsv",
                                                 *dump_arguments(netlist, out / "timed.vcd", span)], timed_log)
        zero_windows, _ = finish(zero, ZERO_S, zero_log, "zero-delay run")
        zero_convert = convert(out / "zero.vcd", windows, out / "zero", out / "zero_activity.log")
        timed_windows, timed_seconds = finish(timed, TIMED_S, timed_log, "timed run")
        for name, found in (("zero-delay", zero_windows), ("timed", timed_windows)):
            if found != windows:
                raise PowerError(f"the {name} run's windows differ from the plain run's")
        annotation, summary, late, faults = judge_annotation(timed_log, out / "violations.tsv", coverage, srams,
                                                             overlays)
        if faults:
            raise PowerError("; ".join(faults))
        timed_convert = convert(out / "timed.vcd", windows, out / "timed", out / "timed_activity.log")
        wait_plain(zero_convert, ANALYSIS_S, out / "zero_activity.log", "zero-delay activity")
        wait_plain(timed_convert, ANALYSIS_S, out / "timed_activity.log", "timed activity")
        for scratch in (out / "zero.vcd", out / "timed.vcd", out / "functional.sdf"):
            scratch.unlink()

        # Power of both, then the breakdown of every window both ways
        jobs = [analyze(out / mode, layout_def, spef) for mode in ("zero", "timed")]
        power = {mode: read_power(job) for mode, job in zip(("zero", "timed"), jobs)}
        groups = {}
        if not args.no_breakdown:
            pending = [(mode, window) for window in WINDOWS for mode in ("zero", "timed")]
            while pending:
                batch, pending = pending[:3], pending[3:]
                running = [((mode, window), start_breakdown(netlist, layout_def, spef,
                                                            out / mode / f"{window}.saif",
                                                            out / "breakdown" / f"{mode}_{window}"))
                           for mode, window in batch]
                for key, job in running:
                    groups[key] = read_groups(job, out / "breakdown" / f"{key[0]}_{key[1]}")
    except PowerError as error:
        print(f"TIMED POWER FAIL cannot measure: {error}")
        return 1

    # Figures
    faults = []
    lines = [f"parasitics  {spef.name if spef else 'placement estimate'}",
             f"delays      {sdf.name}, typical values, {annotation['fully']} of {annotation['annotatable']} timed "
             f"instances fully annotated ({annotation['partial']} SRAMs without their BIST clock path), "
             f"{annotation['interconnect_applied']} wires",
             f"pulses      {'passed by every cell path (transport), wires inertial' if args.transport else 'inertial'}",
             f"timed run   {timed_seconds:.0f} s from reset through the three windows, limit {TIMED_S} s",
             f"checks      {dropped} scan-pin checks of scan flops left to static timing",
             f"violations  {sum(row['time_ps'] < summary['settle_ps'] for row in summary['violations'])} before the "
             f"bench's first reset at {summary['settle_ps'] / 1000:.1f} ns, "
             f"{sum(row['time_ps'] >= summary['settle_ps'] and exempt(row) for row in summary['violations'])} "
             f"on synchronizer first stages, {len(late)} others",
             f"NTC         {annotation['ntc_infeasible']} infeasible negative check pairs", ""]
    lines.append(f"{'window':8} {'zero_mW':>9} {'check_mW':>9} {'diff':>6} {'timed_mW':>9} {'glitch':>7} "
                 f"{'zero_share':>10} {'timed_share':>11} {'limit':>6}")
    for window in WINDOWS:
        zero_mw, timed_mw = power["zero"][window]["cells"], power["timed"][window]["cells"]
        difference = 100.0 * (zero_mw - reference[window]) / reference[window]
        glitch = 100.0 * (timed_mw - zero_mw) / timed_mw
        zero_share = 100.0 * zero_mw / power["zero"]["full"]["cells"]
        timed_share = 100.0 * timed_mw / power["timed"]["full"]["cells"]
        limit = LIMITS.get(window)
        lines.append(f"{window:8} {zero_mw * 1e3:9.3f} {reference[window] * 1e3:9.3f} {difference:+5.2f}% "
                     f"{timed_mw * 1e3:9.3f} {glitch:6.1f}% {zero_share:9.1f}% {timed_share:10.1f}% "
                     f"{f'{limit:.0f}%' if limit else '':>6}")
        if abs(difference) > MATCH_PCT:
            faults.append(f"{window}: zero-delay {zero_mw * 1e3:.3f} mW differs from the power check's "
                          f"{reference[window] * 1e3:.3f} mW by {difference:+.2f}%, over {MATCH_PCT}%")
        if limit is not None and timed_share > limit:
            faults.append(f"{window}: timed power is {timed_share:.1f}% of full load, over {limit:.0f}%")

    if groups:
        names = [group for group, _ in GROUPS[:-1]] + ["clock tree and gates", "spares",
                                                          "flow buffers and remapped cells"]
        lines += ["", "Standard-cell power by group (mW), zero-delay / timed", ""]
        lines.append(f"{'group':32}" + "".join(f"{window + ' zero':>12}{window + ' timed':>12}"
                                               for window in WINDOWS))
        for group in names + ["all"]:
            row = f"{group:32}"
            for window in WINDOWS:
                for mode in ("zero", "timed"):
                    table = groups[(mode, window)]
                    value = sum(table.values()) if group == "all" else table.get(group, 0.0)
                    row += f"{value * 1e3:12.3f}"
            lines.append(row)
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    (out / "summary.json").write_text(json.dumps({"power": power, "reference": reference, "groups":
                                                  {f"{mode}_{window}": table for (mode, window), table
                                                   in groups.items()},
                                                  "annotation": annotation, "timed_seconds": timed_seconds},
                                                 indent=1))
    print(text, end="")
    for fault in faults:
        print(f"TIMED POWER FAIL {fault}")
    if faults:
        return 1
    print("TIMED POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
