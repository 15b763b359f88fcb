#!/usr/bin/env python3
"""Finds the top's V5 cuts that stand closer than the deck's spacing to a V5 cut inside a tile.

The tile's abstract carries no cut shapes, so the router of the top cannot see the tile's own vias
under its pins. Reads the routed DEF of the top and of the tile, places every V5 cut of the tile in
each tile instance, and prints a FIGURE line with the number of close pairs (FAIL when there are
any). --nets writes the top's nets that own such a cut, and --keepouts writes, for every tile cut
within --band-um of its tile's edge, a rectangle in the top's database units that a cut of the top
must not overlap: the cut grown by the spacing on each side.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

VIA = "VIA56"
CUT_X, CUT_Y = 24, 32          # nm, the VIA56 cut
SPACING = 33                   # nm, V5.S.1-2-3
BIN = 200


def fail(message):
    print(f"tile_cuts: {message}")
    sys.exit(2)


def units(text, path):
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found or found.group(1) != "1000":
        fail(f"{path} is not in units of 1000 a micron")


def cuts(path):
    text = path.read_text()
    units(text, path)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    found = []
    net = None
    x = y = None
    # A point may give * for a coordinate that repeats the one before it, and a via stands
    # right after the point where it is placed.
    for token in re.finditer(r"^\s*- (\S+)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+)", section.group(1), re.M):
        if token.group(1):
            net, x, y = token.group(1), None, None
        elif token.group(2):
            x = x if token.group(2) == "*" else int(token.group(2))
            y = y if token.group(3) == "*" else int(token.group(3))
        elif token.group(4) == VIA:
            if x is None or y is None:
                fail(f"{path}: a {VIA} of {net} stands at no point")
            found.append((x, y, net))
        elif token.group(4) in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            x = y = None
    return found


def tiles(path, master):
    text = path.read_text()
    placed = re.findall(rf"- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text)
    if not placed:
        fail(f"{path} places no {master}")
    return [(name, int(x), int(y), orient) for name, x, y, orient in placed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--tile-def", type=Path, required=True)
    parser.add_argument("--master", default="upb_tile")
    parser.add_argument("--level", default="upb_top")
    parser.add_argument("--band-um", type=float, default=1.0)
    parser.add_argument("--nets", type=Path)
    parser.add_argument("--keepouts", type=Path)
    arguments = parser.parse_args()
    for path in (arguments.top_def, arguments.tile_def):
        if not path.is_file():
            fail(f"no file at {path}")

    tile_text = arguments.tile_def.read_text()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", tile_text, re.M)
    if not die:
        fail(f"{arguments.tile_def} has no DIEAREA from the origin")
    width, height = int(die.group(1)), int(die.group(2))
    inner = cuts(arguments.tile_def)
    if not inner:
        fail(f"{arguments.tile_def} has no {VIA} cut")
    band = round(arguments.band_um * 1000)

    placed = defaultdict(list)
    keepouts = []
    for name, origin_x, origin_y, orient in tiles(arguments.top_def, arguments.master):
        for x, y, net in inner:
            if orient == "N":
                top_x, top_y = origin_x + x, origin_y + y
            elif orient == "FS":
                top_x, top_y = origin_x + x, origin_y + height - y
            else:
                fail(f"{name} has orientation {orient}, which this script does not place")
            placed[(top_x // BIN, top_y // BIN)].append((top_x, top_y, f"{name}/{net}"))
            if min(x, y, width - x, height - y) <= band:
                keepouts.append((top_x - CUT_X // 2 - SPACING, top_y - CUT_Y // 2 - SPACING,
                                 top_x + CUT_X // 2 + SPACING, top_y + CUT_Y // 2 + SPACING))

    close = []
    for x, y, net in cuts(arguments.top_def):
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for other_x, other_y, other in placed.get((x // BIN + step_x, y // BIN + step_y), []):
                    gap_x = max(0, abs(other_x - x) - CUT_X)
                    gap_y = max(0, abs(other_y - y) - CUT_Y)
                    gap = (gap_x * gap_x + gap_y * gap_y) ** 0.5
                    if gap < SPACING:
                        close.append((net, x, y, other, gap))

    for net, x, y, other, gap in close:
        print(f"close: {net} cut at ({x / 1000:.3f}, {y / 1000:.3f}) um, {gap:.0f} nm from {other}")
    if arguments.nets:
        arguments.nets.write_text("".join(f"{net}\n" for net in sorted({item[0] for item in close})))
    if arguments.keepouts:
        arguments.keepouts.write_text("".join(" ".join(str(value) for value in box) + "\n" for box in keepouts))
    verdict = "FAIL" if close else "PASS"
    print(f"FIGURE {arguments.level}.tile_cut_spacing {len(close)} cuts (limit 0) {verdict} "
          f"(top {VIA} cuts under {SPACING} nm from a tile's own, {len(inner)} tile cuts in each of "
          f"{len(tiles(arguments.top_def, arguments.master))} tiles, {len(keepouts)} keep-outs)")
    return 1 if close else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        fail(f"cannot read the input: {error}")
