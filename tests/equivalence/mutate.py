#!/usr/bin/env python3
"""Writes a copy of a netlist with one gate's function changed."""
import argparse
import re
import sys

# Swaps between cells with the same pins.
SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "XOR2x2": "XNOR2x2", "NAND2x1": "NOR2x1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="AND2x2", choices=sorted(SWAPS))
    parser.add_argument("--index", type=int, default=0, help="which instance of the cell, counted from 0")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    pattern = re.compile(r"^(\s*)" + args.cell + r"(_ASAP7_75t_\w+\s+(\S+))", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) <= args.index:
        sys.exit(f"mutate: {args.netlist} has {len(matches)} instances of {args.cell}")
    match = matches[args.index]
    text = text[:match.start()] + match.group(1) + SWAPS[args.cell] + match.group(2) + text[match.end():]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"mutate: {match.group(3)} is now {SWAPS[args.cell]} in place of {args.cell}")


if __name__ == "__main__":
    main()
