#!/usr/bin/env python3
"""Judges the flat timing logs of one level, one log a corner.

Negative setup or hold slack fails unless signoff/pending lists it as flat_LEVEL_CORNER_setup or
flat_LEVEL_CORNER_hold; a listed row whose check now meets fails too, so that it is removed. A log
that is missing, ended early, names a missing input, reads a constraint that matched nothing or
leaves a loaded net without parasitics fails whatever the list says.
"""

import argparse
import re
import sys
from pathlib import Path

FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|matched no|no such (pin|port|net|clock|instance))",
                       re.IGNORECASE)
TOOL_ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]|^Error")


def pending_rows(path):
    rows = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            rows.add(line.split()[0])
    return rows


def read_log(path, level):
    failures = []
    figures = {}
    corner = None
    copies = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if UNMATCHED.search(line) or TOOL_ERROR.search(line):
            failures.append(f"{path.name}: {line.strip()}")
        if words[:1] != ["FLAT"] or len(words) < 3:
            continue
        if words[1] == "ERROR":
            failures.append(f"{path.name}: {line.strip()}")
        elif words[1] == "done":
            if words[2] != level:
                failures.append(f"{path.name}: timed {words[2]}, not {level}")
            corner = words[3] if len(words) > 3 else None
        elif words[1] == "copies":
            copies = int(words[2])
        elif words[1] == "unannotated_loaded" and int(words[2]) > 0:
            failures.append(f"{path.name}: {words[2]} loaded nets have no parasitics")
        elif words[1] in FIGURES:
            figures[words[1]] = float(words[2])
    if corner is None:
        failures.append(f"{path.name}: the session did not finish")
    for name in FIGURES:
        if name not in figures:
            failures.append(f"{path.name}: no {name}")
    return corner, copies, figures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--copies", type=int, help="instances of the hardened block that the level must hold")
    parser.add_argument("level")
    parser.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args()

    if not arguments.pending.is_file():
        print(f"no pending list at {arguments.pending}")
        return 1
    pending = pending_rows(arguments.pending)
    level = arguments.level

    failures = []
    corners = []
    for log in arguments.logs:
        if not log.is_file():
            failures.append(f"no log at {log}")
            continue
        corner, copies, figures, problems = read_log(log, level)
        failures += problems
        if arguments.copies is not None and copies != arguments.copies:
            failures.append(f"{log.name}: {copies} copies of the block timed, not {arguments.copies}")
        if problems:
            continue
        if corner in corners:
            failures.append(f"{log.name}: corner {corner} twice")
        corners.append(corner)
        for check in ("setup", "hold"):
            slack = figures[f"{check}_wns_ps"]
            total = figures[f"{check}_tns_ps"]
            print(f"FIGURE flat.{level}.{corner}.{check}_wns_ps {slack:.2f}")
            print(f"FIGURE flat.{level}.{corner}.{check}_tns_ps {total:.2f}")
            row = f"flat_{level}_{corner}_{check}"
            if slack < 0 and row not in pending:
                failures.append(f"{corner} {check} WNS {slack:.2f} ps, not listed as {row}")
            if slack >= 0 and row in pending:
                failures.append(f"{row} is listed but {corner} {check} meets; remove the row")

    for failure in failures:
        print(f"FAIL {level} flat timing: {failure}")
    if failures:
        return 1
    print(f"flat timing of {level}: {', '.join(corners)} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
