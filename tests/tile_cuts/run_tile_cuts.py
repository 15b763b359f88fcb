#!/usr/bin/env python3
"""Runs the cut spacing scan (scripts/tile_cuts.py) on small DEFs of a tile and a top.

The tile has one V5 cut at (1000, 5000) in a 4000 x 6000 die, 1 um from its north edge. Each case
writes a top with one or two tile instances and one cut of its own, and expects the scan's exit
code and lines of its output.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "tile_cuts.py"

TILE = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 6000 ) ;
NETS 1 ;
    - pin_net ( PIN p ) + ROUTED M5 ( 1000 4000 ) ( * 5000 ) VIA56
      NEW M6 ( 1000 5000 ) ( 2000 * ) ;
END NETS
END DESIGN
"""


def top(components, x, y, units=1000, nets=True):
    text = f"VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS {units} ;\n"
    text += f"COMPONENTS {len(components)} ;\n"
    for name, cx, cy, orient in components:
        text += f"    - {name} blk + FIXED ( {cx} {cy} ) {orient} ;\n"
    text += "END COMPONENTS\n"
    if nets:
        text += (f"NETS 1 ;\n    - a_net ( u_tile p ) + ROUTED M6 ( {x} {y + 500} ) ( * {y} ) VIA56\n"
                 f"      NEW M5 ( {x} {y} ) ( {x + 800} * ) ;\nEND NETS\n")
    return text + "END DESIGN\n"


NORTH = [("u_tile", 0, 0, "N")]
CASES = [
    # name, top DEF text, options, exit code, lines
    ("clear", top(NORTH, 1000, 5065), [], 0,
     [r"^FIGURE top\.tile_cut_spacing 0 cuts \(limit 0\) PASS .*1 tile cuts in each of 1 tiles, 1 keep-outs\)$"]),
    ("close", top(NORTH, 1000, 5064), [], 1,
     [r"^close: a_net cut at \(1\.000, 5\.064\) um, 32 nm from u_tile/pin_net$",
      r"^FIGURE top\.tile_cut_spacing 1 cuts \(limit 0\) FAIL "]),
    ("diagonal", top(NORTH, 1040, 5050), [], 1, [r"^close: a_net cut at \(1\.040, 5\.050\) um, 24 nm from"]),
    ("flipped", top([("u_tile", 10000, 20000, "FS")], 11000, 20000 + 6000 - 5000 - 60), [], 1,
     [r"^close: a_net cut at \(11\.000, 20\.940\) um, 28 nm from u_tile/pin_net$"]),
    ("outside_band", top(NORTH, 1000, 5064), ["--band-um", "0.5"], 1,
     [r"FAIL .*, 0 keep-outs\)$"]),
    ("orientation", top([("u_tile", 0, 0, "E")], 1000, 5064), [], 2,
     [r"^tile_cuts: u_tile has orientation E, which this script does not place$"]),
    ("no_tile", top([], 1000, 5064), [], 2, [r"^tile_cuts: .* places no blk$"]),
    ("no_nets", top(NORTH, 1000, 5064, nets=False), [], 2, [r"^tile_cuts: .* has no NETS section$"]),
    ("units", top(NORTH, 1000, 5064, units=2000), [], 2, [r"^tile_cuts: .* is not in units of 1000 a micron$"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/tile_cuts/test"))
    args = parser.parse_args()
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    tile = args.out / "tile.def"
    tile.write_text(TILE)

    failures = 0
    for name, text, options, code, patterns in CASES:
        path = args.out / f"{name}.def"
        path.write_text(text)
        nets = args.out / f"{name}.nets"
        result = subprocess.run([sys.executable, str(SCRIPT), "--top-def", str(path), "--tile-def", str(tile),
                                 "--master", "blk", "--level", "top", "--nets", str(nets), *options],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        (args.out / f"{name}.log").write_text(output)
        problems = []
        if result.returncode != code:
            problems.append(f"exit {result.returncode}, expected {code}")
        for pattern in patterns:
            if not re.search(pattern, output, re.MULTILINE):
                problems.append(f"no line matches {pattern!r}")
        if code == 1 and (not nets.is_file() or nets.read_text() != "a_net\n"):
            problems.append("the net list does not name a_net")
        if problems:
            failures += 1
            print(f"FAIL {name}: " + "; ".join(problems))
            print(output)
        else:
            print(f"PASS {name}")

    if failures:
        print(f"tile cuts test: {failures} of {len(CASES)} cases failed")
        return 1
    print(f"tile cuts test: all {len(CASES)} cases passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
