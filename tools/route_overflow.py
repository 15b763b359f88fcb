#!/usr/bin/env python3
import re
import sys

COMMAND = re.compile(r"^global_route\b(.*)$")
OVER = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
DONE = re.compile(r"\[INFO LPN-0001\] global_route: wall")
STAGE_END = re.compile(r"^Elapsed time: ")


class Unread(Exception):
    pass


# The stage echoes each global_route command. The last one that routes (not -start_incremental)
# decides what detailed routing starts from. laypnr reports overflow with GRT-9010 and prints
# nothing for none, so a route only counts once its own timing line or the stage's closing
# timing line follows it (a quick incremental route prints no timing line).
def last_overflow(lines):
    routes = []
    for line in lines:
        command = COMMAND.match(line)
        if command:
            routes.append({"incremental_start": "-start_incremental" in command.group(1), "over": None,
                           "done": False})
            continue
        if not routes:
            continue
        over = OVER.search(line)
        if over:
            routes[-1]["over"] = (int(over.group(1)), int(over.group(2)))
        elif DONE.search(line):
            routes[-1]["done"] = True
        elif STAGE_END.match(line):
            for route in routes:
                route["done"] = True
    routes = [route for route in routes if not route["incremental_start"]]
    if not routes:
        raise Unread("no global route in the log")
    if not routes[-1]["done"]:
        raise Unread("the last global route did not finish")
    return routes[-1]["over"] or (0, 0)


def check(level, path):
    try:
        with open(path, errors="replace") as handle:
            edges, tracks = last_overflow(handle.read().splitlines())
    except (OSError, Unread) as error:
        print(f"FIGURE {level}.grt_overflow_tracks not measured: {error} ({path})")
        return 2
    verdict = "PASS" if tracks == 0 else "FAIL"
    print(f"FIGURE {level}.grt_overflow_tracks {tracks} (limit 0) {verdict} ({edges} gcell edges over, "
          f"after the last global route of {path})")
    return 0 if tracks == 0 else 1


# SELF-TEST
CASES = [
    ("over", ["global_route -congestion_iterations 100", "[INFO GRT-9010] 9 gcell edges exceed the adjusted "
              "capacity by 9 tracks; all have free tracks.", "[INFO LPN-0001] global_route: wall 9 s",
              "global_route -start_incremental", "global_route -end_incremental",
              "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.",
              "[INFO LPN-0001] global_route: wall 1 s", "global_route -start_incremental"], (1, 2)),
    ("none", ["global_route -congestion_iterations 100", "[INFO GRT-9010] 9 gcell edges exceed the adjusted "
              "capacity by 9 tracks; all have free tracks.", "[INFO LPN-0001] global_route: wall 9 s",
              "global_route -end_incremental", "[INFO LPN-0001] global_route: wall 1 s"], (0, 0)),
    ("quick last", ["global_route -congestion_iterations 100", "[INFO LPN-0001] global_route: wall 9 s",
                    "global_route -end_incremental", "[INFO GRT-9010] 3 gcell edges exceed the adjusted "
                    "capacity by 4 tracks; all have free tracks.", "write_db 5_1_grt.odb",
                    "Elapsed time: 0:27.95[h:]min:sec."], (3, 4)),
    ("cut short", ["global_route -congestion_iterations 100", "[INFO LPN-0001] global_route: wall 9 s",
                   "global_route -end_incremental", "[INFO GRT-0752] Incremental routing"], None),
    ("no route", ["detailed_placement"], None),
]


def self_test():
    failed = 0
    for name, lines, expected in CASES:
        try:
            got = last_overflow(lines)
        except Unread:
            got = None
        ok = got == expected
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {got}, expected {expected}")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    if len(sys.argv) != 3:
        sys.exit("usage: route_overflow.py LEVEL GLOBAL_ROUTE_LOG | --self-test")
    sys.exit(check(sys.argv[1], sys.argv[2]))
