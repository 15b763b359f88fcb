#!/usr/bin/env python3
"""Holds each port of a netlist's top module to its arcs in a Liberty timing view.

Every input needs setup_rising and hold_rising, and every output rising_edge, against exactly the
clocks of its domain. A domain is given as CLOCK=PATTERN,PATTERN, where a pattern is a glob on
the port's name with an optional bit or bit range (scan_in[0:6]); a port takes the first domain
that names it. Clock ports need no arcs, and an output that a tie cell drives has none.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

INPUT_ARCS = ("setup_rising", "hold_rising")
OUTPUT_ARCS = ("rising_edge",)
PATTERN = re.compile(r"^([^\[\]]+)(?:\[(\d+)(?::(\d+))?\])?$")


def netlist_ports(path, top):
    """{port bit: direction} of the module, and the outputs that a tie cell drives."""
    text = path.read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"check_arcs: no module {top} in {path}")
    body = match.group(1)
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        sys.exit(f"check_arcs: module {top} in {path} declares no port")
    tied = set(re.findall(r"^\s*TIE(?:LO|HI)\w*\s+\S+\s*\(\s*\.[HL]\(\s*([^\s()]+)\s*\)\s*\)\s*;", body, re.M))
    return ports, {name for name in tied if name in ports and ports[name] == "output"}


def liberty_arcs(path, cell):
    """{pin: {(related pin, timing type)}} of one cell; bus members are named with their bit."""
    try:
        pins = liberty.cell_pins(liberty.parse(path.read_text()), cell)
    except liberty.LibertyError as error:
        sys.exit(f"check_arcs: {path}: {error}")
    arcs = {}
    for name, pin in pins.items():
        arcs[name] = set()
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind is None:
                sys.exit(f"check_arcs: a timing group of pin {name} in {path} has no timing_type")
            for clock in timing.attributes.get("related_pin", "").split() or [""]:
                arcs[name].add((clock, kind))
    return arcs


def parse_domain(text):
    clock, _, patterns = text.partition("=")
    if not clock or not patterns:
        raise argparse.ArgumentTypeError(f"a domain is CLOCK=PATTERNS, not {text}")
    rules = []
    for pattern in patterns.split(","):
        match = PATTERN.match(pattern)
        if not match:
            raise argparse.ArgumentTypeError(f"unread port pattern {pattern}")
        low = match.group(2)
        high = match.group(3) or low
        rules.append((match.group(1), None if low is None else (int(low), int(high))))
    return clock.split("+"), rules


def domain_of(port, domains):
    base, bit = port, None
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    if match:
        base, bit = match.group(1), int(match.group(2))
    for clocks, rules in domains:
        for glob, bits in rules:
            if not fnmatch.fnmatchcase(base, glob):
                continue
            if bits is None or (bit is not None and bits[0] <= bit <= bits[1]):
                return clocks
    return None


def check(lib, ports, tied, clocks, domains, top):
    arcs = liberty_arcs(lib, top)
    failures = []
    counted = 0
    for port, direction in sorted(ports.items()):
        if port in clocks:
            continue
        expected = domain_of(port, domains)
        if expected is None:
            failures.append(f"{port}: no domain names it")
            continue
        if port not in arcs:
            failures.append(f"{port}: not in the view")
            continue
        found = arcs[port]
        if port in tied:
            if found:
                failures.append(f"{port}: tied in the netlist, yet has arcs {sorted(found)}")
            continue
        kinds = INPUT_ARCS if direction == "input" else OUTPUT_ARCS
        for clock in expected:
            for kind in kinds:
                if (clock, kind) not in found:
                    failures.append(f"{port}: no {kind} against {clock}")
        wrong = sorted({clock for clock, kind in found if kind in kinds and clock not in expected})
        if wrong:
            failures.append(f"{port}: arcs against {', '.join(wrong)}, outside its domain {'+'.join(expected)}")
        counted += 1
    for pin in sorted(set(arcs) - set(ports)):
        failures.append(f"{pin}: in the view, not a port of the netlist")
    return counted, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], help="a clock port, which needs no arcs")
    parser.add_argument("--domain", action="append", type=parse_domain, required=True,
                        help="CLOCK=PATTERNS, or CLOCK+CLOCK=PATTERNS for ports of both")
    parser.add_argument("libs", nargs="+", type=Path)
    arguments = parser.parse_args()

    for path in [arguments.netlist, *arguments.libs]:
        if not path.is_file():
            print(f"FAIL arcs: no file at {path}")
            return 1
    ports, tied = netlist_ports(arguments.netlist, arguments.top)
    missing = [clock for clock in arguments.clock if clock not in ports]
    if missing:
        print(f"FAIL arcs: clock ports {', '.join(missing)} are not ports of {arguments.top}")
        return 1
    if tied:
        print(f"tied outputs, without arcs: {', '.join(sorted(tied))}")

    status = 0
    for lib in arguments.libs:
        counted, failures = check(lib, ports, tied, set(arguments.clock), arguments.domain, arguments.top)
        for failure in failures:
            print(f"FAIL {lib.name}: {failure}")
        if failures:
            status = 1
        else:
            print(f"{lib.name}: {counted} ports have their arcs against their own clocks")
    return status


if __name__ == "__main__":
    sys.exit(main())
