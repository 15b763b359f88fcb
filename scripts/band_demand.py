#!/usr/bin/env python3
"""Count the routed nets that cross vertical cut lines of the top's band, layer by layer."""
import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*"
                     r"(?:\S+\s+)?\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--y-range", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--step", type=float, default=10.0)
    args = parser.parse_args()

    units = None
    die = None
    crossings = {}
    in_nets = False
    net = None
    segments = 0
    with open(args.def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                in_nets = line.startswith("NETS")
            elif in_nets:
                if line.startswith("END NETS"):
                    in_nets = False
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                match = SEGMENT.search(line)
                if match is None or net is None:
                    continue
                layer, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                if y0 != y1 or x0 == x1:
                    continue
                segments += 1
                crossings.setdefault(layer, []).append((min(x0, x1), max(x0, x1), y0, net))
    if units is None or die is None or segments == 0:
        sys.exit(f"error: no units, die area or routed horizontal segments in {args.def_file}")

    low = args.y_range[0] * units
    high = args.y_range[1] * units
    step = int(args.step * units)
    layers = sorted(crossings)
    print("x_um," + ",".join(layers) + ",all")
    worst = (0, 0)
    for x in range(die[0] + step, die[2], step):
        counts = []
        nets = set()
        for layer in layers:
            crossing = {n for x0, x1, y, n in crossings[layer] if x0 < x < x1 and low <= y <= high}
            counts.append(len(crossing))
            nets |= crossing
        print(f"{x / units:.1f}," + ",".join(str(c) for c in counts) + f",{len(nets)}")
        worst = max(worst, (len(nets), x))
    print(f"# most nets across one cut: {worst[0]} at x = {worst[1] / units:.1f} um", file=sys.stderr)


if __name__ == "__main__":
    main()
