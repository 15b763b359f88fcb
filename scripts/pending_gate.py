#!/usr/bin/env python3
"""Runs an own check whose miss may be listed in signoff/pending.

Usage: pending_gate.py PENDING KEY -- COMMAND...
A listed miss (the check printed a FIGURE line marked FAIL) passes, an unlisted miss fails,
a check that passes while its row is still listed fails, and a check that could not run
(no FIGURE line marked FAIL, a crash) fails whatever the list says.
"""

import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--":
        print(__doc__)
        return 2
    pending, key, command = Path(sys.argv[1]), sys.argv[2], sys.argv[4:]
    if not pending.is_file():
        print(f"no pending list at {pending}")
        return 1
    listed = any(line.split()[:1] == [key] for line in pending.read_text().splitlines())

    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    missed = any(line.startswith("FIGURE") and "FAIL" in line for line in result.stdout.splitlines())

    if result.returncode == 0:
        if listed:
            print(f"{key}: the check passes; remove its row from {pending}")
            return 1
        return 0
    if missed and listed:
        print(f"{key}: listed miss")
        return 0
    if missed:
        print(f"{key}: miss not listed in {pending}")
    else:
        print(f"{key}: the check could not run (exit {result.returncode})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
