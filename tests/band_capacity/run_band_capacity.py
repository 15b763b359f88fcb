#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "band_capacity.py"
GOOD = (HERE / "mini.def").read_text()
OPTIONS = ["--lef", str(HERE / "mini.lef"), "--row", "mini_ram", "--x", "13", "--demand", "100", "--over-row", "0",
           "--use", "0.5"]

# Hand-counted at x = 13 um: the edge cuts reach 10.6 um and 23.4 um, the M2 rail and the 0.6 um M6
# strap take one and three tracks, and the RAM obstructs M2 and M4 over the row.
GOOD_LINES = [
    r"^below +10\.00 +15\.00 M2 +50 +6 +0 +1 +21\.5 +1 +5%$",
    r"^below +10\.00 +15\.00 M4 +25 +3 +0 +0 +22\.0 +1 +5%$",
    r"^below +10\.00 +15\.00 M6 +20 +2 +0 +0 +18\.0 +0 +0%$",
    r"^row +15\.00 +19\.00 M2 +40 +0 +40 +0 +0\.0 +0 +-$",
    r"^row +15\.00 +19\.00 M6 +16 +0 +0 +0 +16\.0 +1 +6%$",
    r"^above +19\.00 +24\.00 M6 +20 +2 +0 +3 +15\.0 +2 +13%$",
    r"^tracks of the DEF +14\.09 +100 ",
    r"^M6 over the row \(16 usable, 8 nets\) +13\.69 +92 +14\.64 +18\.64 +-1\.17$",
    r"^BAND_HEIGHT \d+ um stands: the terms give 18\.64 um",
]


# BAD INPUTS
def without_special_nets(text):
    return re.sub(r"SPECIALNETS 2 ;.*?END SPECIALNETS\n", "", text, flags=re.S)


CASES = [
    # name, input, extra options, exit code, lines the output must hold
    ("good", GOOD, [], 0, GOOD_LINES),
    ("scan", GOOD, ["--step", "10"], 0, [r"^SCAN 20\.0,1,61\.5,2%,1,56\.0,2%,0,59\.0,0%,2$",
                                         r"^SCAN most nets across one cut: 3 at x = 13\.0 um$"]),
    ("no_tracks", GOOD.replace("TRACKS Y 100 DO 170 STEP 200 LAYER M4 ;\n", ""), [], 1,
     [r"^BAND not measured: .* has no TRACKS Y on M4$"]),
    ("no_special_nets", without_special_nets(GOOD), [], 1,
     [r"^BAND not measured: .* holds no special-net wiring"]),
    ("no_tile", GOOD.replace(" upb_tile + ", " upb_tile_old + "), [], 1,
     [r"^BAND not measured: the DEF places no instance of upb_tile$"]),
]


def main():
    parser = argparse.ArgumentParser(description="Runs the band capacity count on a small layout and on broken copies.")
    parser.add_argument("--out", type=Path, default=Path("build/band_capacity/test"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = 0
    for name, text, extra, code, patterns in CASES:
        path = args.out / f"{name}.def"
        log = args.out / f"{name}.log"
        path.write_text(text)
        result = subprocess.run([sys.executable, str(SCRIPT), str(path), *OPTIONS, *extra],
                                capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        missing = [pattern for pattern in patterns if not re.search(pattern, result.stdout, re.M)]
        printed = code == 1 and re.search(r"^(?!BAND not measured).+", result.stdout, re.M)
        if result.returncode != code or missing or printed or result.stderr:
            failures += 1
            print(f"FAIL {name}: exit {result.returncode} (expected {code}), missing {missing}, see {log}")
        else:
            print(f"PASS {name}")
    print(f"BAND CAPACITY TEST {'FAIL' if failures else 'PASS'} ({len(CASES) - failures} of {len(CASES)} cases)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
