#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parent.parent / "scripts" / "check_tracks.py"
GOOD = (HERE / "mini.def").read_text()

# Router guides for the unrouted copy, one inside the die and one reaching past its top edge.
GUIDES = {
    "inside.guide": "across\n(\n5000 11900 30000 12100 M6\n)\n",
    "outside.guide": "across\n(\n5000 11900 30000 12100 M6\n11900 5000 12100 70000 M7\n)\n",
}


# BAD INPUTS
def crowded(text):
    nets = "".join(f"    - extra{index} ( PIN e{index} ) + USE SIGNAL\n      + ROUTED M6 ( 5000 30032 ) ( 30000 * ) ;\n"
                   for index in range(700))
    return text.replace("END NETS", nets + "END NETS")


def unrouted(text):
    head, nets = text.split("NETS 4 ;")
    return head + "NETS 4 ;" + re.sub(r"\s+\+ ROUTED [^;]*", " ", nets)


CASES = [
    # name, input, extra options, exit code, lines the output must hold
    ("good", GOOD, [], 0, [r"FIGURE mini\.tracks\.u_macro\.ew\.M6 2 nets \(limit 651\) PASS",
                           r"FIGURE mini\.tracks\.u_macro\.ns\.M7 1 nets \(limit 252\) PASS",
                           r"u_macro +east-west +M6 +657 +0 +6 +651 +2 +1"]),
    ("few_tracks", GOOD.replace("TRACKS Y 16 DO 937 STEP 64 LAYER M6", "TRACKS Y 12016 DO 1 STEP 64 LAYER M6"),
     [], 1, [r"FIGURE mini\.tracks\.u_macro\.ew\.M6 2 nets \(limit 1\) FAIL"]),
    ("crowded", crowded(GOOD), [], 1, [r"FIGURE mini\.tracks\.u_macro\.ew\.M6 702 nets \(limit 651\) FAIL"]),
    ("unrouted", unrouted(GOOD), [], 1, [r"not measured: .* holds no routed wiring"]),
    ("capacity_only", unrouted(GOOD), ["--capacity-only"], 0, [r"^CAPACITY ONLY: "]),
    ("no_nets", re.sub(r"NETS 4 ;.*?END NETS\n", "", GOOD, flags=re.S), [], 1, [r"not measured: .* has no NETS section"]),
    ("no_macro", GOOD.replace("fakeram_256x64 +", "fakeram_999x64 +"), [], 1, [r"not measured: .* holds no instance"]),
    ("unparsed", GOOD.replace("    - stub", "    - broken ( PIN x ) + ROUTED M6 ( 5000 ) ;\n    - stub"), [], 1,
     [r"not measured: cannot read the point"]),
    ("guide", unrouted(GOOD), ["--guide", "{out}/inside.guide"], 0,
     [r"FIGURE mini\.tracks\.u_macro\.ew\.M6 1 nets \(limit 651\) PASS", r"global-route guides"]),
    ("guide_outside", unrouted(GOOD), ["--guide", "{out}/outside.guide"], 1,
     [r"not measured: a guide of across lies outside the die"]),
    ("unknown_statement", GOOD.replace("COMPONENTS 2 ;", "SHAPES 1 ;\nCOMPONENTS 2 ;"), [], 1,
     [r"not measured: .* cannot read the statement SHAPES"]),
]


def main():
    parser = argparse.ArgumentParser(description="Runs the track check on a small layout and on broken copies.")
    parser.add_argument("--out", type=Path, default=Path("build/tracks/test"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in GUIDES.items():
        (args.out / name).write_text(text)
    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/fakeram_256x64.lef"

    failures = 0
    for name, text, extra, code, patterns in CASES:
        path = args.out / f"{name}.def"
        path.write_text(text)
        command = [sys.executable, str(CHECK), str(path), "--level", "mini", "--lef", str(lef),
                   "--expect", "fakeram_256x64=1", *(option.format(out=args.out) for option in extra)]
        result = subprocess.run(command, capture_output=True, text=True)
        (args.out / f"{name}.log").write_text(result.stdout + result.stderr)
        missing = [pattern for pattern in patterns if not re.search(pattern, result.stdout, re.M)]
        if result.returncode != code or missing or result.stderr:
            failures += 1
            print(f"FAIL {name}: exit {result.returncode} (expected {code}), missing {missing}, see {path}.log")
        else:
            print(f"PASS {name}")
    print(f"TRACKS TEST {'FAIL' if failures else 'PASS'} ({len(CASES) - failures} of {len(CASES)} cases)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
