#!/usr/bin/env python3
# ============================================================
# sdf_summary.py  Annotation and timing-check results of poppy
# ============================================================
"""Reads a poppy log and its -tchk_report file, and prints them as JSON
for scripts/check_power_timed.py, so that no other script reads poppy's
own messages. Exit 1 when either cannot be read in full."""
import json
import re
import sys

SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<selection>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells_total>\d+) matched "
    r"\((?P<not_found>\d+) not found, (?P<celltype_mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath_total>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<interconnect_total>\d+) \((?P<interconnect_applied>\d+) applied, "
    r"(?P<interconnect_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<timingcheck_total>\d+) \((?P<timingcheck_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty_components>\d+); "
    r"negative delays clamped (?P<negative_clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); "
    r"parse errors (?P<parse_errors>\d+); "
    r"NTC \([\d.]+\) (?P<ntc_nets>\d+) delayed nets shifted on (?P<ntc_instances>\d+) instances "
    r"\(max (?P<ntc_max_ticks>\d+) ticks\), (?P<ntc_offsets>\d+) check offsets "
    r"\((?P<ntc_looser>\d+) looser than their own limit from sharing\), (?P<ntc_infeasible>\d+) infeasible; "
    r"coverage: (?P<fully>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<not_annotated>\d+) not, (?P<default_rows>\d+) path rows at default\)$",
    re.M)
NOT_APPLIED = re.compile(r"^poppy: warning: (\S+): (\d+) entries were not applied$", re.M)
VIOLATIONS = re.compile(r"^\[tchk\] timing checks \(([^,]+), unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$",
                        re.M)
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def fail(message):
    print(json.dumps({"error": message}))
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: sdf_summary.py LOG TCHK_REPORT")
    log, report = sys.argv[1:]
    try:
        text = open(log).read()
    except OSError as error:
        fail(f"log not read: {error}")

    # The first file read holds the delays; a second one may only set
    # pulse limits.
    found = list(SUMMARY.finditer(text))
    if not found:
        fail(f"no annotation summary in {log}")
    annotation = {key: (value if key in ("file", "selection", "scope") else int(value))
                  for key, value in found[0].groupdict().items()}
    overlays = [match.group("file") for match in found[1:]]
    annotation["not_applied_warning"] = sum(int(match.group(2)) for match in NOT_APPLIED.finditer(text)
                                            if match.group(1) == annotation["file"])

    counted = VIOLATIONS.search(text)
    if not counted:
        fail(f"no timing-check total in {log}")
    violations = []
    try:
        with open(report) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != REPORT_HEADER:
                fail(f"{report}: header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(REPORT_HEADER):
                    fail(f"{report} line {number}: {len(fields)} fields")
                row = dict(zip(REPORT_HEADER, fields))
                violations.append({"time_ps": int(row["t"]), "instance": row["instance"], "cell": row["cell"],
                                   "check": row["check"].lstrip("$"), "limit_ps": int(row["limit"]),
                                   "short_by_ps": int(row["short_by"])})
    except (OSError, ValueError) as error:
        fail(f"{report} not read: {error}")
    if len(violations) != int(counted.group(2)):
        fail(f"{report} holds {len(violations)} violations, the log counts {counted.group(2)}")

    print(json.dumps({"annotation": annotation, "overlays": overlays, "check_mode": counted.group(1),
                      "violations": violations}))


if __name__ == "__main__":
    main()
