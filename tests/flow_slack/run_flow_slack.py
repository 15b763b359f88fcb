#!/usr/bin/env python3
"""Runs the placement slack check (scripts/check_flow.py) on small work folders and broken copies.

Each case writes a work folder with a placement timing report and one placement log, and a
pending list, and expects the check's exit code and lines of its output.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "check_flow.py"
BAR = "-43"
ROW = "flow_blk_place_setup  -7.0 ps at placement, listed\n"


def report(wns, tns):
    return f"[INFO EST-0322] estimates\ntns max {tns}\nwns max {wns}\nmax_delay/setup group core_clk\n"


CLEAN_LOG = "[INFO GPL-0002] placed\n"

CASES = [
    # name, report text (None: no report), log text, pending text, extra options, exit code, lines
    ("within_bar", report("-6.99", "-7.94"), CLEAN_LOG, "", [], 0,
     [r"^FIGURE blk\.place_setup_ws_ps -7\.0$", r"^FIGURE blk\.place_setup_tns_ps -7\.9$",
      r"^flow check: every level passed$"]),
    ("meets", report("12.50", "0.00"), CLEAN_LOG, "", [], 0, [r"^flow check: every level passed$"]),
    ("below_bar", report("-50.20", "-310.00"), CLEAN_LOG, "", [], 1,
     [r"^FAIL blk: setup WNS -50\.2 ps at placement, below the bar of -43\.0 ps and not listed as "
      r"flow_blk_place_setup$"]),
    ("below_bar_listed", report("-50.20", "-310.00"), CLEAN_LOG, ROW, [], 0,
     [r"^flow check: every level passed$"]),
    ("listed_within_bar", report("-6.99", "-7.94"), CLEAN_LOG, ROW, [], 1,
     [r"^FAIL blk: flow_blk_place_setup is listed but placement is within the bar of -43\.0 ps; "
      r"remove the row$"]),
    ("no_report", None, CLEAN_LOG, "", [], 1, [r"^FAIL blk: no placement timing report at "]),
    ("no_wns", "tns max -7.94\n", CLEAN_LOG, "", [], 1, [r"^FAIL blk: .* gives no setup WNS and TNS$"]),
    ("unmatched", report("-6.99", "-7.94"),
     "[WARNING STA-0366] port 'nd_foo' not found.\n", "", [], 1, [r"^FAIL blk: 3_1_place\.log: "]),
    ("illegal", report("-6.99", "-7.94"), "[ERROR DPL-0036] Detailed placement failed.\n", "", [], 1,
     [r"^FAIL blk: 3_1_place\.log: \[ERROR DPL-0036\]"]),
    ("no_logs", report("-6.99", "-7.94"), None, "", [], 1, [r"^FAIL blk: no flow logs under "]),
    ("positive_bar", report("-6.99", "-7.94"), CLEAN_LOG, "", ["--bar-ps", "5"], 1, [r"^bad bar 5\.0 ps"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/flow_slack/test"))
    args = parser.parse_args()
    if args.out.exists():
        shutil.rmtree(args.out)

    failures = 0
    for name, timing, log, pending, extra, code, patterns in CASES:
        work = args.out / name
        base = work / "logs" / "asap7" / "blk" / "base"
        base.mkdir(parents=True)
        if timing is not None:
            (work / "place_timing.txt").write_text(timing)
        if log is not None:
            (base / "3_1_place.log").write_text(log)
        (work / "pending").write_text(pending)
        options = extra if extra else ["--bar-ps", BAR]
        result = subprocess.run([sys.executable, str(SCRIPT), "--pending", str(work / "pending"), *options,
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
        print(f"flow slack test: {failures} of {len(CASES)} cases failed")
        return 1
    print(f"flow slack test: all {len(CASES)} cases passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
