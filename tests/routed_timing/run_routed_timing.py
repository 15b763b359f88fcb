#!/usr/bin/env python3
"""Runs the routed slack check (scripts/check_routed_timing.py) on small log folders and broken copies.

Each case writes one log for each mode and corner, with one of them changed, and a pending list,
and expects the check's exit code and lines of its output.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "check_routed_timing.py"
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]


def figures(mode, corner, setup="15.62", hold="10.51"):
    return f"[INFO ODB-0227] LEF file read\nROUTED TIMING blk {mode} {corner} setup {setup} hold {hold}\n"


HOLD_ROW = "flow_blk_routed_hold_shift_fast  -7.2 ps on axil_wdata[26], listed\n"

CASES = [
    # name, changed log (mode, corner, text; text None: no log), pending text, exit code, lines
    ("meets", None, "", 0,
     [r"^FIGURE blk\.routed_setup_func_slow_ps 15\.62$", r"^FIGURE blk\.routed_hold_shift_fast_ps 10\.51$",
      r"^routed timing: every level, mode and corner passed$"]),
    ("shift_hold_miss", ("shift", "fast", figures("shift", "fast", hold="-7.20")), "", 1,
     [r"^FAIL blk: hold slack -7\.20 ps in mode shift at fast, not listed as flow_blk_routed_hold_shift_fast$"]),
    ("func_setup_miss", ("func", "slow", figures("func", "slow", setup="-0.40")), "", 1,
     [r"^FAIL blk: setup slack -0\.40 ps in mode func at slow, not listed as flow_blk_routed_setup_func_slow$"]),
    ("listed_miss", ("shift", "fast", figures("shift", "fast", hold="-7.20")), HOLD_ROW, 0,
     [r"^routed timing: every level, mode and corner passed$"]),
    ("listed_but_met", None, HOLD_ROW, 1,
     [r"^FAIL blk: flow_blk_routed_hold_shift_fast is listed but hold slack is 10\.51 ps; remove the row$"]),
    ("no_log", ("shift", "slow", None), "", 1, [r"^FAIL blk: no routed timing log at .*shift_slow\.log$"]),
    ("no_figures", ("func", "fast", "ECO ERROR no max path is timed\n"), "", 1,
     [r"^FAIL blk func fast: .*gives 0 figure lines, not one$", r"^FAIL blk func fast: func_fast\.log: ECO ERROR"]),
    ("two_figures", ("func", "fast", figures("func", "fast") + figures("func", "fast")), "", 1,
     [r"^FAIL blk func fast: .*gives 2 figure lines, not one$"]),
    ("wrong_corner", ("func", "fast", figures("func", "slow")), "", 1,
     [r"^FAIL blk: .*func_fast\.log times func slow, not func fast$"]),
    ("unmatched", ("shift", "slow", "[WARNING STA-0366] port 'scan_enable' not found.\n" + figures("shift", "slow")),
     "", 1, [r"^FAIL blk shift slow: shift_slow\.log: \[WARNING STA-0366\]"]),
    ("tool_error", ("func", "slow", "[ERROR ORD-0007] cannot read file\n" + figures("func", "slow")), "", 1,
     [r"^FAIL blk func slow: func_slow\.log: \[ERROR ORD-0007\]"]),
    ("unreadable", ("func", "slow", figures("func", "slow", setup="nan?")), "", 1,
     [r"^FAIL blk func slow: unreadable slack in "]),
    ("not_finite", ("shift", "fast", figures("shift", "fast", hold="nan")), "", 1,
     [r"^FAIL blk shift fast: unreadable slack in "]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/routed_timing/test"))
    args = parser.parse_args()
    if args.out.exists():
        shutil.rmtree(args.out)

    failures = 0
    for name, changed, pending, code, patterns in CASES:
        work = args.out / name
        work.mkdir(parents=True)
        for mode in MODES:
            for corner in CORNERS:
                text = figures(mode, corner)
                if changed and changed[:2] == (mode, corner):
                    text = changed[2]
                if text is not None:
                    (work / f"{mode}_{corner}.log").write_text(text)
        (args.out / f"{name}.pending").write_text(pending)
        result = subprocess.run([sys.executable, str(SCRIPT), "--pending", str(args.out / f"{name}.pending"),
                                 f"blk:{work}"], capture_output=True, text=True)
        output = result.stdout + result.stderr
        (args.out / f"{name}.log").write_text(output)
        problems = []
        if result.returncode != code:
            problems.append(f"exit {result.returncode}, expected {code}")
        for pattern in patterns:
            if not re.search(pattern, output, re.MULTILINE):
                problems.append(f"no line matches {pattern!r}")
        if problems:
            failures += 1
            print(f"FAIL {name}: " + "; ".join(problems))
            print(output)
        else:
            print(f"PASS {name}")

    if failures:
        print(f"routed timing test: {failures} of {len(CASES)} cases failed")
        return 1
    print(f"routed timing test: all {len(CASES)} cases passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
