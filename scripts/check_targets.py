#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, deque
from pathlib import Path

SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 7.0
READ_NET_LIMIT_UM = 35.0

# A pipe counts as beside the register file when the boxes holding its cells and the file's cells
# are at most this far apart. The fences leave no gap, so one row pair of slack is enough.
BESIDE_GAP_UM = 0.54

# Foreign logic inside the file's bounding box, as a share of all cell area there, above which
# the file no longer counts as one contiguous region.
FOREIGN_LIMIT_PCT = 2.0

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts)", re.I)
DELAY_CELL = re.compile(r"^HB\d")
ENTRY_FLOP = re.compile(r"^u_regfile/entry\[\d+\]")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")

# Buffers that placement and repair add carry generated names (rebuffer12, split3) rather than a
# module path. They are counted with whatever region they stand in and followed along read nets.
REPAIR_NAME = re.compile(r"^[A-Za-z]+_?\d+$")
REPAIR_MASTER = re.compile(r"^(BUF|INV|HB)")


def repair_buffer(design, name):
    master = design.cells[name][0]
    added = design.source.get(name) == "TIMING" or REPAIR_NAME.match(name)
    return bool(added and REPAIR_MASTER.match(master))


class CheckError(Exception):
    pass


# LEF AND DEF READING
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.pins = {}              # pin -> (direction, x, y) at the centre of its shapes


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        box = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, direction, box = words[1], "INPUT", None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "RECT" and pin:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                box = (x0, y0, x1, y1) if box is None else (min(box[0], x0), min(box[1], y0),
                                                            max(box[2], x1), max(box[3], y1))
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (0.0, 0.0)
                macro.pins[pin] = (direction, *centre)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else None


class Design:
    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text(errors="replace")
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        components = section(text, "COMPONENTS")
        if not units or components is None:
            raise CheckError(f"{path} is not a DEF with components")
        self.dbu = float(units.group(1))
        self.cells = {}             # name -> (master, x, y, orientation), in um
        self.source = {}
        self.region = {}
        for statement in components.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
            x, y, orientation = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu,
                                 place.group(3)) if place else (None, None, None)
            name = unescape(match.group(1))
            self.cells[name] = (match.group(2), x, y, orientation)
            source = re.search(r"\+\s*SOURCE\s+(\w+)", match.group(3))
            region = re.search(r"\+\s*REGION\s+(\S+)", match.group(3))
            self.source[name] = source.group(1) if source else None
            if region:
                self.region[name] = region.group(1)
        self.regions = {}
        for name, x0, y0, x1, y1 in re.findall(
                r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                section(text, "REGIONS") or ""):
            self.regions[name] = tuple(int(value) / self.dbu for value in (x0, y0, x1, y1))
        self.ports = {}
        for statement in (section(text, "PINS") or "").split(";"):
            name = re.match(r"\s*-\s+(\S+)", statement)
            place = re.search(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if name and place:
                self.ports[unescape(name.group(1))] = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        self.nets_text = section(text, "NETS") or ""

    def nets(self):
        """Yields each net's name, its (instance, pin) connections and its routed length in um."""
        for statement in self.nets_text.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            body = match.group(2)
            split = re.search(r"\s\+\s", body)
            connections = body[:split.start()] if split else body
            pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            yield unescape(match.group(1)), pins, self.routed_length(body[split.start():] if split else "")

    def routed_length(self, wiring):
        if not re.search(r"\b(ROUTED|FIXED|COVER|NOSHIELD)\b", wiring):
            return None
        total = 0
        for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", wiring)[1:]:
            previous = None
            for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", part):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        return total / self.dbu


def default_lefs():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CheckError("no --lef given and FLOW_HOME is not set")
    return [Path(flow) / f"platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


def load_lefs(paths):
    paths = paths or default_lefs()
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"LEF {path} is missing")
    return read_lef(paths)


def macro_of(macros, master):
    if master not in macros:
        raise CheckError(f"no LEF macro for {master}")
    return macros[master]


def area(macros, master):
    macro = macro_of(macros, master)
    return macro.width * macro.height


def box_of(design, macros, name):
    master, x, y, orientation = design.cells[name]
    if x is None:
        raise CheckError(f"{name} is not placed")
    macro = macro_of(macros, master)
    wide = orientation in ("E", "W", "FE", "FW")
    width, height = (macro.height, macro.width) if wide else (macro.width, macro.height)
    return x, y, x + width, y + height


def pin_position(design, macros, instance, pin):
    if instance == "PIN":
        if pin not in design.ports:
            raise CheckError(f"port {pin} is not placed")
        return design.ports[pin]
    master, x, y, orientation = design.cells[instance]
    macro = macro_of(macros, master)
    _, px, py = macro.pins.get(pin, ("INPUT", macro.width / 2, macro.height / 2))
    if orientation in ("S", "FN"):
        px = macro.width - px
    if orientation in ("S", "FS"):
        py = macro.height - py
    return x + px, y + py


def bounding_box(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def figure(name, value, unit, limit, passed, note=""):
    verdict = "PASS" if passed else "FAIL"
    shown = f"{value:.2f}" if isinstance(value, float) else str(value)
    print(f"FIGURE {name} {shown} {unit} (limit {limit}) {verdict}{' ' + note if note else ''}")
    return passed


# SLVT SHARE
def slvt_share(level, path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if path.suffix == ".def":
        masters = [master for master, *_ in Design(path).cells.values()]
    else:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", path.read_text(errors="replace"), re.M)
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = THRESHOLD.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{path} holds no standard cells")
    share = 100.0 * counts["SL"] / total
    return figure(f"{level}.slvt_share_pct", share, "%", SLVT_LIMIT_PCT, share <= SLVT_LIMIT_PCT,
                  f"({counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT cells)")


# HOLD BUFFERS
def hold_share(level, path, macros, pattern, allow_none, limit=HOLD_LIMIT_PCT):
    design = Design(path)
    if not any(CLOCK_TREE.match(name) for name in design.cells):
        raise CheckError(f"{path} has no clock tree, so hold repair has not run on it")
    total = 0.0
    hold = 0.0
    count = 0
    for name, (master, *_) in design.cells.items():
        # Standard cells only: the top's SRAMs and tiles are no part of its cell area.
        if PHYSICAL_ONLY.match(master) or not THRESHOLD.search(master):
            continue
        cell_area = area(macros, master)
        total += cell_area
        named = fnmatch.fnmatchcase(name, pattern)
        if named and not REPAIR_MASTER.match(master):
            raise CheckError(f"{name} of {path} is named like a hold buffer but is a {master}, so {pattern!r} "
                             "matches design logic")
        if named or DELAY_CELL.match(master):
            hold += cell_area
            count += 1
    if count == 0 and not allow_none:
        raise CheckError(f"no cell of {path} is named {pattern!r} or is a delay cell, which more likely means that "
                         "hold repair names its cells otherwise than that it added none")
    share = 100.0 * hold / total
    return figure(f"{level}.hold_buffer_area_pct", share, "%", limit, share < limit,
                  f"({count} cells, {hold:.1f} of {total:.1f} um2)")


# REGISTER FILE
def regfile(level, path, macros):
    design = Design(path)
    logic = {name: cell for name, cell in design.cells.items() if not PHYSICAL_ONLY.match(cell[0])}
    members = [name for name in logic if name.startswith("u_regfile/")]
    if not members:
        raise CheckError(f"{path} has no cells of u_regfile")
    box = bounding_box(box_of(design, macros, name) for name in members)
    member_area = sum(area(macros, logic[name][0]) for name in members)
    width, height = box[2] - box[0], box[3] - box[1]
    print(f"REGFILE cells {len(members)}, {member_area:.1f} um2, box ({box[0]:.2f}, {box[1]:.2f}) to "
          f"({box[2]:.2f}, {box[3]:.2f}), {width:.2f} x {height:.2f} um, "
          f"{100.0 * member_area / (width * height):.1f}% filled")
    results = []

    # Contiguity
    fences = Counter(design.region.get(name) for name in members)
    fence, _ = fences.most_common(1)[0]
    if fence is not None:
        outside = len(members) - fences[fence]
        x0, y0, x1, y1 = design.regions.get(fence, (0, 0, 0, 0))
        print(f"REGFILE fence {fence} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
        results.append(figure(f"{level}.regfile_outside_fence", outside, "cells", 0, outside == 0))
    foreign = 0.0
    buffers = 0.0
    for name, (master, x, y, _) in logic.items():
        if name.startswith("u_regfile/") or x is None:
            continue
        cell = box_of(design, macros, name)
        if cell[0] >= box[0] and cell[2] <= box[2] and cell[1] >= box[1] and cell[3] <= box[3]:
            if repair_buffer(design, name):
                buffers += area(macros, master)
            else:
                foreign += area(macros, master)
    share = 100.0 * foreign / (foreign + buffers + member_area)
    results.append(figure(f"{level}.regfile_foreign_pct", share, "%", FOREIGN_LIMIT_PCT, share <= FOREIGN_LIMIT_PCT,
                          f"(other units' logic in the file's box, beside {buffers:.1f} um2 of repair buffers)"))

    # Pipes beside the file
    for pipe in ("u_fmul", "u_fadd"):
        cells = [name for name in logic if name.startswith(pipe + "/")]
        if not cells:
            raise CheckError(f"{path} has no cells of {pipe}")
        other = bounding_box(box_of(design, macros, name) for name in cells)
        gaps = {"west": box[0] - other[2], "east": other[0] - box[2], "south": box[1] - other[3],
                "north": other[1] - box[3]}
        side = max(gaps, key=gaps.get)
        gap = max(0.0, gaps[side])
        results.append(figure(f"{level}.{pipe[2:]}_gap_um", gap, "um", BESIDE_GAP_UM, gap <= BESIDE_GAP_UM,
                              f"({pipe} to the {side})"))

    # Read nets
    results.append(read_nets(level, design, macros))
    return all(results)


def read_nets(level, design, macros):
    """Nets from the entry flops through the file's read logic to the next flops."""
    drivers = {}
    loads = {}
    lengths = {}
    connections = {}
    routed = False
    for net, pins, routed_length in design.nets():
        connections[net] = pins
        lengths[net] = routed_length
        routed = routed or routed_length is not None
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = design.cells.get(instance, (None,))[0]
            if master is None:
                raise CheckError(f"net {net} names the unknown cell {instance}")
            direction = macro_of(macros, master).pins.get(pin, ("INPUT",))[0]
            if direction == "OUTPUT":
                drivers.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append(instance)

    start = [net for name in design.cells if ENTRY_FLOP.match(name) for net in drivers.get(name, [])]
    if not start:
        raise CheckError("no register-file entry flop drives a net")
    seen = set(start)
    queue = deque(start)
    while queue:
        net = queue.popleft()
        for instance in loads.get(net, []):
            master = design.cells[instance][0]
            inside = instance.startswith("u_regfile/") or repair_buffer(design, instance)
            if not inside or SEQUENTIAL.match(master):
                continue
            for output in drivers.get(instance, []):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)

    def length(net):
        if routed:
            return lengths[net] or 0.0
        points = [pin_position(design, macros, instance, pin) for instance, pin in connections[net]]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    measured = sorted(((length(net), net) for net in seen), reverse=True)
    longest, name = measured[0]
    over = sum(1 for value, _ in measured if value > READ_NET_LIMIT_UM)
    kind = "routed" if routed else "half-perimeter"
    return figure(f"{level}.regfile_read_net_max_um", longest, "um", READ_NET_LIMIT_UM, longest <= READ_NET_LIMIT_UM,
                  f"({kind}, net {name}, {len(measured)} read nets, {over} over the limit)")


def main():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not measure.")
    parser.add_argument("--level", default="upb_tile")
    parser.add_argument("--lef", action="append", default=[], type=Path)
    commands = parser.add_subparsers(dest="check", required=True)
    commands.add_parser("slvt", help="SLVT share of cells").add_argument("design", type=Path,
                                                                          help="netlist or DEF")
    hold = commands.add_parser("hold", help="hold-buffer share of cell area")
    hold.add_argument("design", type=Path, help="DEF after the clock tree")
    hold.add_argument("--pattern", default="hold[0-9]*", help="names of the cells that hold repair adds")
    hold.add_argument("--allow-none", action="store_true", help="accept a layout without hold cells")
    hold.add_argument("--limit-pct", type=float, default=HOLD_LIMIT_PCT, help="share of cell area allowed")
    commands.add_parser("regfile", help="register-file region and read nets").add_argument("design", type=Path,
                                                                                            help="placed DEF")
    args = parser.parse_args()

    try:
        if not args.design.is_file():
            raise CheckError(f"{args.design} is missing")
        if args.check == "slvt":
            passed = slvt_share(args.level, args.design)
        elif args.check == "hold":
            passed = hold_share(args.level, args.design, load_lefs(args.lef), args.pattern, args.allow_none,
                                args.limit_pct)
        else:
            passed = regfile(args.level, args.design, load_lefs(args.lef))
    except CheckError as error:
        print(f"FIGURE {args.level}.{args.check} not measured: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
