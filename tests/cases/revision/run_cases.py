#!/usr/bin/env python3
# ============================================================
# run_cases.py  Damaged layouts for the revision pair check
# ============================================================
import re
import subprocess
import sys
from pathlib import Path

HERE  = Path(__file__).resolve().parent
CHECK = HERE.parents[2] / "scripts" / "check_revision.py"


def move_low(text):
    pattern = r"(- u_regs\.u_revision\.u_bit3_low sg13g2_tielo \+ FIXED \( )(-?\d+)"
    return re.sub(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + 4800}", text, count=1)


def pair_far(text):
    for side, master in (("high", "tiehi"), ("low", "tielo")):
        pattern = rf"(- u_regs\.u_revision\.u_bit3_{side} sg13g2_{master} \+ FIXED \( )(-?\d+)"
        text = re.sub(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + 300000}", text, count=1)
    return text


def unfix_high(text):
    pattern = r"(- u_regs\.u_revision\.u_bit5_high sg13g2_tiehi \+ )FIXED"
    return re.sub(pattern, r"\1PLACED", text, count=1)


def remove_low(text):
    text, count = re.subn(r"\n\s*- u_regs\.u_revision\.u_bit6_low sg13g2_tielo [^;]*;", "", text, count=1)
    total = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {total - count} ;", text, count=1, flags=re.M)
    return re.sub(r"\( u_regs\.u_revision\.u_bit6_low L_LO \)", "", text)


def both_drive(text):
    bit_net = re.search(r"^\s*- (\S+) \( u_regs\.u_revision\.u_bit0_high L_HI \) \( (\S+) (\S+) \)", text, re.M)
    load = f"( {bit_net.group(2)} {bit_net.group(3)} )"
    return re.sub(r"(\( u_regs\.u_revision\.u_bit0_low L_LO \))", rf"\1 {load}", text, count=1)


def wrong_master(text):
    return text.replace("- u_regs.u_revision.u_bit2_high sg13g2_tiehi", "- u_regs.u_revision.u_bit2_high sg13g2_tielo", 1)


CASES = [
    ("clean",        None,         [],                   "PASS"),
    ("moved_low",    move_low,     [],                   "bit 3: the pair is not side by side"),
    ("pair_far",     pair_far,     [],                   "bit 3: the pair lies"),
    ("unfixed_high", unfix_high,   [],                   "u_bit5_high is PLACED, not FIXED"),
    ("removed_low",  remove_low,   [],                   "u_bit6_low is missing"),
    ("both_drive",   both_drive,   [],                   "bit 0: 2 cells of the pair drive a load"),
    ("wrong_master", wrong_master, [],                   "u_bit2_high is a sg13g2_tielo"),
    ("other_value",  None,         ["--revision", "0x04"], "not 0x04"),
]


def main():
    if len(sys.argv) != 4:
        print("usage: run_cases.py FINAL_DEF KIT OUT")
        return 2
    final, kit, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    text = final.read_text()

    failed = 0
    for name, damage, extra, expected in CASES:
        layout = out / f"{name}.def"
        damaged = damage(text) if damage else text
        if damage and damaged == text:
            print(f"{name:<14} FAIL  the damage did not apply")
            failed += 1
            continue
        layout.write_text(damaged)
        result = subprocess.run([sys.executable, str(CHECK), "--def", str(layout),
                                 "--lef", str(kit / "lef" / "sg13g2_stdcell.lef"), "--revision", "0x03", *extra],
                                capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
        if expected == "PASS":
            good = result.returncode == 0
        else:
            good = result.returncode == 1 and expected in verdict
        print(f"{name:<14} {'ok' if good else 'FAIL':<5} {verdict}")
        failed += not good
        layout.unlink()

    print(f"revision cases: {len(CASES) - failed} of {len(CASES)} as listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
