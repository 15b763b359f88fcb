#!/usr/bin/env python3
"""Holds the flow's last placement to its timing and constraint health.

Each argument is LEVEL:WORK_DIR. The check fails on setup slack at placement (from the timing
report that make LEVEL-timing writes) below the bar given by --bar-ps that signoff/pending does
not list under flow_LEVEL_place_setup, on such a row while placement is within the bar, on a
constraint that matched nothing, on an unplaced or illegal instance reported by the placer, and
on a missing or unreadable report or log. It prints each level's WNS and TNS at placement.
"""

import argparse
import re
import sys
from pathlib import Path

UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|matched no|no such (pin|port|net|clock|instance))",
                       re.IGNORECASE)
PLACEMENT = re.compile(r"\[ERROR (DPL|GPL|PPL|PDN)-\d+\]")


def pending_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def check_level(level, work, pending, bar):
    failures = []
    base = work / "logs" / "asap7" / level / "base"
    report = work / "place_timing.txt"
    if not report.is_file():
        return [f"{level}: no placement timing report at {report}"]
    text = report.read_text(errors="replace")
    wns = re.search(r"^wns max (\S+)$", text, re.MULTILINE)
    tns = re.search(r"^tns max (\S+)$", text, re.MULTILINE)
    if not wns or not tns:
        return [f"{level}: {report} gives no setup WNS and TNS"]
    setup = float(wns.group(1))
    tns = float(tns.group(1))
    row = f"flow_{level}_place_setup"
    print(f"FIGURE {level}.place_setup_ws_ps {setup:.1f}")
    print(f"FIGURE {level}.place_setup_tns_ps {tns:.1f}")
    if setup < bar and row not in pending:
        failures.append(f"{level}: setup WNS {setup:.1f} ps at placement, below the bar of {bar:.1f} ps"
                        f" and not listed as {row}")
    if setup >= bar and row in pending:
        failures.append(f"{level}: {row} is listed but placement is within the bar of {bar:.1f} ps;"
                        " remove the row")

    logs = sorted(base.glob("[123]_*.log"))
    if not logs:
        failures.append(f"{level}: no flow logs under {base}")
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            if UNMATCHED.search(line):
                failures.append(f"{level}: {log.name}: {line.strip()}")
            elif PLACEMENT.search(line):
                failures.append(f"{level}: {log.name}: {line.strip()}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--bar-ps", type=float, required=True,
                        help="the lowest setup WNS at placement that passes, in ps (negative)")
    parser.add_argument("levels", nargs="+", help="LEVEL:WORK_DIR")
    arguments = parser.parse_args()

    if arguments.bar_ps > 0:
        print(f"bad bar {arguments.bar_ps} ps: a placement bar is a slack of zero or below")
        return 1
    if not arguments.pending.is_file():
        print(f"no pending list at {arguments.pending}")
        return 1
    pending = pending_rows(arguments.pending)

    failures = []
    for item in arguments.levels:
        level, _, work = item.partition(":")
        if not work:
            print(f"bad argument {item}")
            return 1
        failures += check_level(level, Path(work), pending, arguments.bar_ps)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("flow check: every level passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
