#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")
ACTIONS = {"removed", "resized", "kept", "refused", "untimed"}


class SelectionError(Exception):
    pass


def read_session(path):
    if not path.is_file():
        raise SelectionError(f"missing {path}")
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SelectionError(f"{path} has no rows")
    actions = {}
    for row in rows:
        if row.get("action") not in ACTIONS or not row.get("buffer"):
            raise SelectionError(f"{path}: unreadable row {row}")
        actions[row["buffer"]] = row["action"]
    return actions


def read_list(path):
    if not path.is_file():
        raise SelectionError(f"missing {path}")
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def put_back(args):
    """Buffers whose joined net lies on a hold path under the margin after routing go back in."""
    try:
        joined = {}
        if not args.joined.is_file():
            raise SelectionError(f"missing {args.joined}")
        for line in args.joined.read_text().splitlines():
            words = line.split()
            if len(words) < 2:
                raise SelectionError(f"{args.joined}: unreadable line {line!r}")
            joined[words[0]] = words[1:]
        failing = set()
        for path in args.nets:
            failing |= set(read_list(path))
        keep = set(read_list(args.keep)) if args.keep.is_file() else set()
        back = sorted({buffer for net in failing & set(joined) for buffer in joined[net]} - keep)
    except SelectionError as error:
        print(f"eco_holds: {error}", file=sys.stderr)
        return 1
    args.keep.write_text("".join(f"{name}\n" for name in sorted(keep | set(back))))
    print(f"eco_holds: {len(failing)} nets on hold paths under the margin, {len(back)} buffers put back")
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "put-back":
        parser = argparse.ArgumentParser()
        parser.add_argument("--joined", type=Path, required=True)
        parser.add_argument("--keep", type=Path, required=True)
        parser.add_argument("nets", type=Path, nargs="+")
        return put_back(parser.parse_args(sys.argv[2:]))
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--action", choices=("removed", "resized"), default="removed",
                        help="resized: a round that only resizes, whose list holds its own buffers alone")
    parser.add_argument("sessions", type=Path, nargs="+")
    args = parser.parse_args()
    try:
        before = read_list(args.before)
        by_session = {}
        for path in args.sessions:
            key = path.stem.split("_", 1)[1] if "_" in path.stem else path.stem
            if key in by_session:
                raise SelectionError(f"two files for session {key}")
            by_session[key] = read_session(path)
        missing = [name for name in SESSIONS if name not in by_session]
        if missing or len(by_session) != len(SESSIONS):
            raise SelectionError(f"sessions missing or unknown: {sorted(by_session)}")
        names = set(next(iter(by_session.values())))
        for key, actions in by_session.items():
            if set(actions) != names:
                raise SelectionError(f"session {key} lists other buffers")
            if names & set(before):
                raise SelectionError(f"session {key} lists buffers removed before")
        if args.action == "resized":
            new = sorted(name for name in names if all(actions[name] == "resized" for actions in by_session.values()))
            args.out.write_text("".join(f"{name}\n" for name in new))
            print(f"eco_holds: {len(new)} kept buffers take the smaller master in every session")
            return 0
        # A buffer on no timed path in any session delays nothing that is checked.
        new = sorted(name for name in names
                     if all(actions[name] in ("removed", "untimed") for actions in by_session.values())
                     and any(actions[name] == "removed" for actions in by_session.values())
                     or all(actions[name] == "untimed" for actions in by_session.values()))
    except SelectionError as error:
        print(f"eco_holds: {error}", file=sys.stderr)
        return 1
    removed = sorted(set(before) | set(new))
    args.out.write_text("".join(f"{name}\n" for name in removed))
    print(f"eco_holds: {len(before)} out before, {len(new)} more out in every session, {len(removed)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
