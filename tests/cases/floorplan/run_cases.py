#!/usr/bin/env python3
# ============================================================
# run_cases.py  Floorplan script on small generated netlists
# ============================================================
#
#   python3 tests/cases/floorplan/run_cases.py KIT OUT

import json
import subprocess
import sys
from pathlib import Path

FLOORPLAN = Path(__file__).resolve().parents[3] / "flow" / "floorplan.py"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CELL = "sg13g2_buf_16"

# Top-level ports as the synthesized netlist declares them
PORTS = [
    ("input", 1, "clk"), ("input", 1, "rst_n"),
    ("input", 1, "modem_start"), ("input", 1, "modem_valid"), ("output", 1, "modem_ready"),
    ("input", 16, "modem_data"), ("output", 1, "modem_busy"), ("output", 1, "modem_error"),
    ("input", 1, "sec_valid"), ("output", 1, "sec_ready"), ("input", 4, "sec_data"),
    ("output", 96, "dac_i"), ("output", 96, "dac_q"), ("input", 96, "obs_i"), ("input", 96, "obs_q"),
    ("input", 1, "ring_clk"), ("input", 1, "ring_rst_n"), ("input", 1, "ring_in_valid"),
    ("input", 8, "ring_in_data"), ("output", 1, "ring_out_valid"), ("output", 8, "ring_out_data"),
    ("input", 1, "test_mode"), ("input", 1, "scan_en"), ("input", 16, "scan_in"), ("output", 16, "scan_out"),
]

SRAMS = [
    "u_coef_store.u_sram.u_macro",
    "u_capture.u_out_bank[2].u_sram.u_macro",
    "u_capture.u_out_bank[1].u_sram.u_macro",
    "u_capture.u_out_bank[0].u_sram.u_macro",
    "u_capture.u_obs_bank[2].u_sram.u_macro",
    "u_capture.u_obs_bank[1].u_sram.u_macro",
    "u_capture.u_obs_bank[0].u_sram.u_macro",
]

# Case, cells, SRAMs, verdict, and the text a failure must give
CASES = [
    ("too_few",   32000, 7, "fail", "the least core reaches"),
    ("at_floor",  32650, 7, "pass", None),
    ("release",   33300, 7, "pass", None),
    ("six_srams", 33300, 6, "fail", "holds 6 SRAMs, not 7"),
]


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

def netlist(cells, srams):
    names = ", ".join(name for _, _, name in PORTS)
    lines = [f"module elmvale_dpd({names});"]
    for direction, width, name in PORTS:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {bus}{name};")
    lines.append("  wire chain;")
    for name in SRAMS[:srams]:
        lines.append(f"  {SRAM} \\{name}  (")
        lines.append("    .A_CLK(clk)")
        lines.append("  );")
    for index in range(cells):
        lines.append(f"  {CELL} cell_{index} (.A(clk), .X(chain));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------
# Plan
# ------------------------------------------------------------

def slot_faults(plan):
    faults = []
    lx, ly, ux, uy = plan["core"]
    width, height = plan["sram"]["width"], plan["sram"]["height"]
    slots = plan["north_row"] + plan["south_row"] + [plan["coef"]]
    if len(slots) != len(SRAMS):
        faults.append(f"{len(slots)} SRAM slots, not {len(SRAMS)}")
    boxes = [(x, y, x + width, y + height) for x, y, _ in slots]
    for box in boxes:
        if box[0] < lx or box[1] < ly or box[2] > ux + 1e-6 or box[3] > uy + 1e-6:
            faults.append(f"SRAM slot at {box[0]} {box[1]} leaves the core {plan['core']}")
    for at, box in enumerate(boxes):
        for other in boxes[at + 1:]:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                faults.append(f"SRAM slots at {box[0]} {box[1]} and {other[0]} {other[1]} overlap")
    return faults


def main():
    if len(sys.argv) != 3:
        print("usage: run_cases.py KIT OUT")
        return 2
    kit, out = Path(sys.argv[1]), Path(sys.argv[2])
    liberty = kit / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    sram_lef = kit / "lef" / f"{SRAM}.lef"

    failures = 0
    for case, cells, srams, verdict, message in CASES:
        folder = out / case
        folder.mkdir(parents=True, exist_ok=True)
        plan_file = folder / "floorplan.json"
        plan_file.unlink(missing_ok=True)
        source = folder / "netlist.v"
        source.write_text(netlist(cells, srams))

        result = subprocess.run([sys.executable, str(FLOORPLAN), "--netlist", str(source), "--liberty", str(liberty),
                                 "--sram-lef", str(sram_lef), "--out", str(folder)],
                                capture_output=True, text=True)
        (folder / "floorplan.log").write_text(result.stdout + result.stderr)
        said = (result.stderr.strip().splitlines() or [""])[-1]

        # A traceback also exits 1, so a failure must give its own message.
        faults = []
        if verdict == "fail":
            if result.returncode == 0:
                faults.append("passed")
            if "Traceback" in result.stderr or message not in result.stderr:
                faults.append(f"no message '{message}'")
            if plan_file.exists():
                faults.append("floorplan.json written")
        else:
            if result.returncode != 0:
                faults.append(f"exit {result.returncode}")
            elif not plan_file.exists():
                faults.append("no floorplan.json")
            else:
                plan = json.loads(plan_file.read_text())
                faults += slot_faults(plan)
                said = f"core {plan['core']}, planned utilization {plan['derivation']['planned_utilization']:.2%}"

        print(f"{case:10s} {'ok  ' if not faults else 'FAIL'}  {cells} cells, {srams} SRAMs, wanted {verdict}: {said}")
        for fault in faults:
            print(f"           {fault}")
        failures += bool(faults)

    print("run_cases: " + ("FAIL" if failures else f"PASS, all {len(CASES)} verdicts as expected"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
