#!/usr/bin/env python3
# ============================================================
# timed_cases.py  Damaged SDF copies that the timed run must refuse
# ============================================================
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_power_timed as timed  # noqa: E402
import sdf_coverage  # noqa: E402

STOP_NS = 200


def copy_without(source, target, pattern, most=None):
    """The SDF without the first CELL entries that match pattern."""
    dropped = 0
    with open(source) as stream, open(target, "w") as out:
        block = None
        for line in stream:
            if block is None and line.startswith(" (CELL"):
                block = [line]
                continue
            if block is not None:
                block.append(line)
                if line.startswith(" )"):
                    if re.search(pattern, "".join(block[:3])) and (most is None or dropped < most):
                        dropped += 1
                    else:
                        out.writelines(block)
                    block = None
                continue
            out.write(line)
    return dropped


def copy_with_zero_resets(source, target):
    """The SDF with every reset-to-output arc at zero."""
    changed = 0
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if "(IOPATH RESET_B Q" in line:
                line = re.sub(r"-?[\d.]+:-?[\d.]+:-?[\d.]+", "0.0000:0.0000:0.0000", line)
                changed += 1
            out.write(line)
    return changed


def copy_without_typical(source, target):
    """The SDF with every triple's typical value left empty."""
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            out.write(re.sub(r"\((-?[\d.]+):-?[\d.]+:(-?[\d.]+)\)", r"(\1::\2)", line))
    return 1


def judge(name, netlist, layout_def, sdf, out):
    """Faults that the timed run's two checks find in one SDF."""
    lib = timed.kit() / "lib"
    found = []
    try:
        coverage = sdf_coverage.compare([lib / "sg13g2_stdcell_typ_1p20V_25C.lib",
                                         lib / f"{timed.SRAM}_typ_1p20V_25C.lib"], netlist, sdf, layout_def)
    except (sdf_coverage.CoverageError, OSError, AttributeError) as error:
        return [f"coverage not read: {error}"], []
    found += [f"coverage: {fault}" for fault in coverage["faults"]]

    # The annotation is judged against the netlist's own counts, so a
    # damaged file is run as the real one would be, for a short span.
    clean_counts = dict(coverage)
    if coverage["faults"]:
        clean_counts = judge.reference
    log = out / f"{name}.log"
    command = ["bash", "-c", 'source tools/simulator.sh && simulate_netlist_timed "$@"', "_", str(out / "work"),
               timed.TOP, timed.SCOPE, str(sdf), str(out / f"{name}_violations.tsv"),
               "-f", "tests/power/netlist_bench.f", str(netlist), "+test=workload", "+hold_resets",
               f"+power_stop_ns={STOP_NS}"]
    with open(log, "w") as stream:
        subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timed.TIMED_S)
    srams = clean_counts["masters_with_arcs"].get(timed.SRAM, 0)
    try:
        _, _, _, faults = timed.judge_annotation(log, out / f"{name}_violations.tsv", clean_counts, srams)
    except timed.PowerError as error:
        faults = [str(error)]
    annotation = [f"annotation: {fault}" for fault in faults]
    return found, annotation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdf", required=True, help="the layout's clean SDF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist, layout_def, sdf = (Path(path).resolve() for path in (args.netlist, args.def_file, args.sdf))
    lib = timed.kit() / "lib"
    judge.reference = sdf_coverage.compare([lib / "sg13g2_stdcell_typ_1p20V_25C.lib",
                                            lib / f"{timed.SRAM}_typ_1p20V_25C.lib"], netlist, sdf, layout_def)

    cases = [
        ("clean", None, False),
        ("one_cell_missing", lambda target: copy_without(sdf, target, r"CELLTYPE \"sg13g2_\w*nand2_1\"", 1), True),
        ("srams_missing", lambda target: copy_without(sdf, target, r"CELLTYPE \"RM_IHPSG13"), True),
        ("typical_empty", lambda target: copy_without_typical(sdf, target), True),
        ("reset_arcs_zero", lambda target: copy_with_zero_resets(sdf, target), True),
    ]
    failures = 0
    for name, damage, must_fail in cases:
        target = sdf
        if damage:
            target = out / f"{name}.sdf"
            if damage(target) == 0:
                print(f"{name:18} ERROR the damage matched nothing")
                failures += 1
                continue
        coverage, annotation = judge(name, netlist, layout_def, target, out)
        refused = bool(coverage or annotation)
        verdict = "refused" if refused else "accepted"
        good = refused == must_fail
        failures += not good
        print(f"{name:18} {verdict:9} {'as required' if good else 'WRONG'}")
        for line in (coverage + annotation)[:4]:
            print(f"    {line}")
        if target != sdf:
            target.unlink()
    # The violation rules, on the clean run's report with one row added
    clean_log, clean_report = out / "clean.log", out / "clean_violations.tsv"
    srams = judge.reference["masters_with_arcs"].get(timed.SRAM, 0)
    rows = [
        ("scan_flop_d_hold", "u_lane[0].u_unit.dac_i[0]$_DFF_PP0_", "sg13g2_sdfrbpq_1", "$hold", True),
        ("synchronizer_recovery", "u_regs.u_request_sync.stage1$_DFF_PP0_", "sg13g2_sdfrbpq_1", "$recovery", True),
        ("synchronizer_setup", "u_regs.u_request_sync.stage1$_DFF_PP0_", "sg13g2_sdfrbpq_1", "$setup", False),
    ]
    header = clean_report.read_text().splitlines()[0]
    body = clean_report.read_text().splitlines()[1:]
    for name, instance, cell, check, must_fail in rows:
        report = out / f"{name}_violations.tsv"
        added = f"{STOP_NS * 1000 - 1}\t{timed.SCOPE}.{instance}\t{cell}\t{check}\t0\t0\t100\t40"
        report.write_text("\n".join([header] + body + [added]) + "\n")
        log = out / f"{name}.log"
        text = clean_log.read_text()
        text = re.sub(r"(\[tchk\] timing checks \([^,]+, unit 1ps\): )(\d+)",
                      lambda match: match.group(1) + str(int(match.group(2)) + 1), text)
        log.write_text(text)
        try:
            _, _, _, faults = timed.judge_annotation(log, report, judge.reference, srams)
        except timed.PowerError as error:
            faults = [str(error)]
        good = bool(faults) == must_fail
        failures += not good
        print(f"{name:22} {'refused' if faults else 'accepted':9} {'as required' if good else 'WRONG'}")
        for line in faults[:2]:
            print(f"    {line}")
    print("timed_cases: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
