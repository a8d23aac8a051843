#!/usr/bin/env python3
# ============================================================
# run_cases.py  Planner of the metal-only fix on damaged inputs
# ============================================================
#
#   python3 tests/cases/metal_fix/run_cases.py RESULTS KIT OUT

import copy
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
PLANNER = ROOT / "flow" / "metal_fix_plan.py"
SPARE_TRIAL = HERE / "spare_trial.json"
REVISION_TRIAL = HERE / "revision_0x04.json"
READ_BACK = "u_regs._05862_/Y"
READ_BACK_INPUTS = {"address": "u_ring_node.access_address[*]$_DFFE_PP_",
                    "clip": "u_clip_counter.clip_count[0]$_DFFE_PP0P_"}
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SITE_DBU = 480
GROUP = "spare_x414_y1004"
ID_SELECT = "u_regs._01834_"


class CaseError(Exception):
    pass


# ------------------------------------------------------------
# Edits
# ------------------------------------------------------------

def tap(driver=None, function=None, inputs=None, name="id_select"):
    def edit(change):
        if driver:
            change["taps"][name]["driver"] = driver
        if function:
            change["taps"][name]["function"] = function
        if inputs:
            change["taps"][name]["inputs"] = inputs
    return edit


def join_path(path):
    def edit(change):
        change["joins"]["read_value_0"]["path"] = path
    return edit


def group(name):
    def edit(change):
        change["group"]["name"] = name
    return edit


def enable(kind, value):
    def edit(change):
        next(cell for cell in change["cells"] if cell["kind"] == kind)["enable"] = value
    return edit


def revision(**entries):
    def edit(change):
        for key in [key for key in change if key not in ("comment", "fix")]:
            del change[key]
        change.update(entries)
    return edit


def once(pattern, replace, text, what):
    result, count = re.subn(pattern, replace, text, count=1, flags=re.M)
    if count != 1:
        raise CaseError(f"cannot {what}")
    return result


def shift_cell(inst, dx):
    def damage(text):
        def moved(match):
            return f"{match.group(1)}( {int(match.group(2)) + dx} {match.group(3)} )"
        return once(rf"^(    - {re.escape(inst)} \S+ \+ FIXED )\( (-?\d+) (-?\d+) \)", moved, text, f"move {inst}")
    return damage


def set_status(inst, status):
    def damage(text):
        return once(rf"^(    - {re.escape(inst)} \S+ \+ )FIXED ", rf"\g<1>{status} ", text, f"unfix {inst}")
    return damage


def rewire(old, new):
    """The first load of net old moved to net new, in the Verilog netlist."""
    def damage(text):
        return once(rf"^(\s*\.\w+\()\\{re.escape(old)} \)", lambda match: f"{match.group(1)}\\{new} )", text,
                    f"move a load of {old} to {new}")
    return damage


def gate_enable(inst, net):
    """The enable of clock gate inst moved to net, in the Verilog netlist."""
    def damage(text):
        return once(rf"^(\s*sg13g2_\w*lgcp_\d+\s+{re.escape(inst)}\s*\(.*?\.GATE\()[^()]*(\))",
                    lambda match: f"{match.group(1)}\\{net} {match.group(2)}", text.replace("\r", ""),
                    f"move the enable of {inst}")
    return damage


def hash_of(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# ------------------------------------------------------------
# Cases
# ------------------------------------------------------------

# name, base list, edit of the list, damage of the DEF, damage of the
# netlist, verdict, and words of the planner's report (pass) or message
# (fail)
CASES = [
    ("clean", SPARE_TRIAL, None, None, None, "pass", f"group {GROUP} at"),
    ("gate_opened", SPARE_TRIAL, None, None, None, "pass",
     f"gate {GROUP}_gate_0 opened for {GROUP}_flop_0: {GROUP}_gate_0_enable from {GROUP}_tiehi_0"),
    ("gate_by_net", SPARE_TRIAL, enable("flop", "tap:id_select"), None, None, "pass",
     f"gate {GROUP}_gate_0 opened for {GROUP}_flop_0: {ID_SELECT} from net {ID_SELECT}"),
    ("gate_already_open", SPARE_TRIAL, None, None, gate_enable(f"{GROUP}_gate_0", ID_SELECT), "fail",
     f"{GROUP}_gate_0 GATE is not on a tie-low, so {GROUP}_gate_0 is open already"),
    ("enable_ungated", SPARE_TRIAL, enable("inv", "tap:id_select"), None, None, "fail",
     f"{GROUP}_inv_0 is behind no clock gate, so its enable cannot be given"),
    ("merged_decode", SPARE_TRIAL, tap(READ_BACK, "~(address == 0x0000)"), None, None, "fail",
     "which its function does not name"),
    ("tie_constant", SPARE_TRIAL,
     tap(READ_BACK, "~((address == 0x0000) | ((address == 0x0036) & clip))", READ_BACK_INPUTS), None, None,
     "pass", "with u_regs.u_revision.u_bit0_high as a constant"),
    ("tie_level", SPARE_TRIAL, tap(READ_BACK, "~((address == 0x0036) & clip)", READ_BACK_INPUTS), None, None,
     "fail", "differs from ~((address == 0x0036) & clip) at 2 of 131072 values"),
    ("wrong_function", SPARE_TRIAL, tap(function="address == 0x0001"), None, None, "fail",
     "differs from address == 0x0001"),
    ("not_driver", SPARE_TRIAL, tap("u_regs._05780_/A"), None, None, "fail", "does not drive"),
    ("memory_join", SPARE_TRIAL, join_path(["D", "B1"]), None, None, "fail", "return-path registers"),
    ("no_group", SPARE_TRIAL, group("spare_x1_y1"), None, None, "fail", "is not a spare group"),
    ("wrong_base", SPARE_TRIAL, None, None, None, "fail", "which does not match"),
    ("revision_value", REVISION_TRIAL, None, None, None, "pass", "revision 0x03 -> 0x04, 3 bits moved"),
    ("revision_bit", REVISION_TRIAL, revision(revision={"bit": 2, "to": "high"}), None, None, "pass",
     "revision 0x03 -> 0x07, 1 bit moved"),
    ("value_unchanged", REVISION_TRIAL, revision(revision_value="0x03"), None, None, "fail",
     "the revision is 0x03 already"),
    ("bit_out_of_range", REVISION_TRIAL, revision(revision={"bit": 8, "to": "high"}), None, None, "fail",
     "revision bit 8 is not a bit of ID[7:0]"),
    ("already_driving", REVISION_TRIAL, revision(revision={"bit": 0, "to": "high"}), None, None, "fail",
     "revision bit 0: u_regs.u_revision.u_bit0_high drives the bit already"),
    ("not_abutted", REVISION_TRIAL, None, shift_cell("u_regs.u_revision.u_bit2_low", SITE_DBU), None, "fail",
     "revision bit 2: u_regs.u_revision.u_bit2_high at (419.52, 1050.84) FS and u_regs.u_revision.u_bit2_low at "
     "(421.92, 1050.84) FS are not abutted"),
    ("not_fixed", REVISION_TRIAL, None, set_status("u_regs.u_revision.u_bit2_high", "PLACED"), None, "fail",
     "revision bit 2: u_regs.u_revision.u_bit2_high is PLACED, not FIXED"),
    ("target_busy", REVISION_TRIAL, revision(revision={"bit": 2, "to": "high"}), None, rewire("u_regs._00195_", "u_regs.u_revision._06_"), "fail",
     "revision bit 2: 2 cells of the pair drive a load, not one"),
]


def main():
    if len(sys.argv) != 4:
        print("usage: run_cases.py RESULTS KIT OUT")
        return 2
    results, kit, out = (Path(argument) for argument in sys.argv[1:])
    out.mkdir(parents=True, exist_ok=True)
    netlist, layout = results / "6_final.v", results / "6_final.def"
    base_hash = out / "6_final_def.sha256"
    base_hash.write_text(f"{hash_of(layout)}  6_final.def\n")
    failed = 0
    for name, listed, edit, def_damage, netlist_damage, wanted, words in CASES:
        start = time.time()
        change = copy.deepcopy(json.loads(listed.read_text()))
        if edit:
            edit(change)
        change_path = out / f"{name}.json"
        change_path.write_text(json.dumps(change, indent=2))

        case_def, case_netlist, case_hash = layout, netlist, base_hash
        written = []
        try:
            if def_damage:
                case_def = out / f"{name}.def"
                case_def.write_text(def_damage(layout.read_text()))
                case_hash = out / f"{name}.sha256"
                case_hash.write_text(f"{hash_of(case_def)}  {case_def.name}\n")
                written += [case_def, case_hash]
            if netlist_damage:
                case_netlist = out / f"{name}.v"
                case_netlist.write_text(netlist_damage(netlist.read_text()))
                written.append(case_netlist)
            if name == "wrong_base":
                case_hash = out / f"{name}.sha256"
                case_hash.write_text(f"{hashlib.sha256(b'another layout').hexdigest()}  6_final.def\n")
        except CaseError as error:
            print(f"{name:18s} BAD  cannot write the case: {error}")
            failed += 1
            continue

        command = [sys.executable, str(PLANNER), "--change", str(change_path), "--netlist", str(case_netlist),
                   "--def", str(case_def), "--spares", str(results / "spares_plan.json"),
                   "--lef", str(kit / "lef" / "sg13g2_stdcell.lef"), "--lef", str(kit / "lef" / f"{SRAM}.lef"),
                   "--liberty", str(kit / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"),
                   "--base-hash", str(case_hash), "--tcl", str(out / f"{name}.tcl"),
                   "--record", str(out / f"{name}_record.json")]
        run = subprocess.run(command, capture_output=True, text=True)
        message = (run.stderr.strip().splitlines() or [""])[-1]
        verdict = {0: "pass", 1: "fail"}.get(run.returncode, "crash")
        said = run.stdout if verdict == "pass" else message
        good = verdict == wanted and words in said
        shown = message or next((line for line in run.stdout.splitlines() if words in line),
                                run.stdout.splitlines()[-1] if run.stdout.strip() else "")
        print(f"{name:18s} {'ok ' if good else 'BAD'}  {verdict}, wanted {wanted}, {time.time() - start:4.1f} s: "
              f"{shown}")
        failed += not good
        if good:
            for path in written:
                path.unlink(missing_ok=True)
    print(f"run_cases: {'PASS' if not failed else 'FAIL'}, {len(CASES) - failed} of {len(CASES)} verdicts as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
