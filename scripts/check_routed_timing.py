#!/usr/bin/env python3
"""Holds the routed layouts to non-negative setup and hold slack in every mode and corner.

Each argument is NAME:LOG_DIR, where LOG_DIR holds one log of flow/scripts/routed_timing.tcl for
each mode and corner, named MODE_CORNER.log. The check fails on negative slack that signoff/pending
does not list under flow_NAME_routed_SIDE_MODE_CORNER (SIDE setup or hold), on such a row while
that slack is non-negative, on a missing log or figure, on an error or a constraint that matched
nothing in a log, and on a log whose figures name another mode or corner.
"""

import argparse
import math
import re
import sys
from pathlib import Path

FIGURES = re.compile(r"^ROUTED TIMING (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$", re.MULTILINE)
ERROR = re.compile(r"^\[ERROR [A-Z]+-\d+\]|^ECO ERROR|^Error", re.MULTILINE)
UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|matched no|no such (pin|port|net|clock|instance))",
                       re.IGNORECASE)


def pending_rows(path):
    rows = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            rows.add(line.split()[0])
    return rows


def check_log(name, log, mode, corner, pending):
    if not log.is_file():
        return [f"{name}: no routed timing log at {log}"]
    text = log.read_text(errors="replace")
    failures = []
    for line in text.splitlines():
        if ERROR.search(line) or UNMATCHED.search(line):
            failures.append(f"{name} {mode} {corner}: {log.name}: {line.strip()}")
    found = FIGURES.findall(text)
    if len(found) != 1:
        return failures + [f"{name} {mode} {corner}: {log} gives {len(found)} figure lines, not one"]
    _, found_mode, found_corner, setup, hold = found[0]
    if (found_mode, found_corner) != (mode, corner):
        return failures + [f"{name}: {log} times {found_mode} {found_corner}, not {mode} {corner}"]
    try:
        slacks = {"setup": float(setup), "hold": float(hold)}
    except ValueError:
        return failures + [f"{name} {mode} {corner}: unreadable slack in {log}"]
    if not all(math.isfinite(slack) for slack in slacks.values()):
        return failures + [f"{name} {mode} {corner}: unreadable slack in {log}"]
    for side, slack in slacks.items():
        row = f"flow_{name}_routed_{side}_{mode}_{corner}"
        print(f"FIGURE {name}.routed_{side}_{mode}_{corner}_ps {slack:.2f}")
        if slack < 0 and row not in pending:
            failures.append(f"{name}: {side} slack {slack:.2f} ps in mode {mode} at {corner}, not listed as {row}")
        if slack >= 0 and row in pending:
            failures.append(f"{name}: {row} is listed but {side} slack is {slack:.2f} ps; remove the row")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("levels", nargs="+", help="NAME:LOG_DIR")
    arguments = parser.parse_args()

    if not arguments.pending.is_file():
        print(f"no pending list at {arguments.pending}")
        return 1
    pending = pending_rows(arguments.pending)

    failures = []
    for item in arguments.levels:
        name, _, folder = item.partition(":")
        if not folder:
            print(f"bad argument {item}")
            return 1
        for mode in arguments.modes:
            for corner in arguments.corners:
                failures += check_log(name, Path(folder) / f"{mode}_{corner}.log", mode, corner, pending)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("routed timing: every level, mode and corner passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
