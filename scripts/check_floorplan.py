#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys


class CheckError(Exception):
    pass


# INPUTS

def read_config(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing flow settings {path}")
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def setting(config, name, path):
    if name not in config:
        raise CheckError(f"{path} sets no {name}")
    return config[name]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    records = [r.strip() for r in match.group(2).split(";") if r.strip()]
    if len(records) != int(match.group(1)):
        raise CheckError(f"{path}: {name} declares {match.group(1)} entries, {len(records)} parsed")
    return records


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing placed DEF {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": [int(v) / scale for v in die.groups()],
        "components": {},
        "pins": {},
        "nets": {},
        "regions": {},
    }
    for record in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
        if not match:
            raise CheckError(f"{path}: unplaced or unparsed component: {record[:80]}")
        name, master, _, x, y, orient = match.groups()
        region = re.search(r"\+ REGION (\S+)", record)
        design["components"][name.replace("\\", "")] = {
            "master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient,
            "region": region.group(1) if region else None}
    for record in section(text, "PINS", path):
        match = re.match(r"- (\S+) \+ NET", record)
        if not match:
            raise CheckError(f"{path}: unparsed pin: {record[:80]}")
        if "USE POWER" in record or "USE GROUND" in record:
            continue
        layer = re.search(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        if not layer or not place:
            raise CheckError(f"{path}: pin {match.group(1)} is not placed")
        design["pins"][match.group(1)] = {
            "layer": layer.group(1), "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale}
    for record in section(text, "NETS", path):
        match = re.match(r"- (\S+)", record)
        if not match:
            raise CheckError(f"{path}: unparsed net: {record[:80]}")
        design["nets"][match.group(1)] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record)]
    if re.search(r"^REGIONS ", text, re.M):
        for record in section(text, "REGIONS", path):
            match = re.match(r"- (\S+) ((?:\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ?)+)", record)
            if not match:
                raise CheckError(f"{path}: unparsed region: {record[:80]}")
            numbers = [int(v) / scale for v in re.findall(r"-?\d+", match.group(2))]
            design["regions"][match.group(1)] = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
    return design


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def cell_area(design, sizes, skip=("TAPCELL", "FILLER", "DECAP")):
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(skip) or master not in sizes:
            continue
        area += sizes[master][0] * sizes[master][1]
    return area


def pin_edge(design, name):
    x0, y0, x1, y1 = design["die"]
    pin = design["pins"][name]
    sides = {"west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1),
             "south": abs(pin["y"] - y0), "north": abs(pin["y"] - y1)}
    return min(sides, key=sides.get)


def check_pins(report, design, rules, label):
    for patterns, edge in rules:
        names = [n for n in design["pins"] if any(re.fullmatch(p, n) for p in patterns)]
        wrong = [n for n in names if pin_edge(design, n) != edge]
        report.check(names and not wrong,
                     f"{label}: {len(names)} pins {' '.join(patterns)} on the {edge} edge"
                     + (f", off it: {' '.join(wrong[:5])}" if wrong else ""))


def check_layers(report, design, top_layer, label):
    level = int(top_layer.lstrip("M"))
    high = [n for n, p in design["pins"].items() if int(p["layer"].lstrip("M")) > level]
    report.check(not high, f"{label}: signal pins at or below {top_layer}"
                 + (f", above it: {' '.join(high[:5])}" if high else ""))


def trace_chain(design, start_port, end_port):
    """Follows QN to SI from the scan input port to the scan output port, through repair buffers."""
    loads = {}
    for net, terms in design["nets"].items():
        for term in terms:
            loads.setdefault(term, net)
    components = design["components"]

    def master(inst):
        return components.get(inst, {}).get("master", "")

    def next_stop(net):
        # Breadth first through buffers: the next scan input, or the end port.
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            terms = design["nets"][current]
            if ("PIN", end_port) in terms:
                return "end", None
            for inst, pin in terms:
                if pin == "SI" and master(inst).startswith("SDFH"):
                    return "flop", inst
            for inst, pin in terms:
                if pin == "A" and master(inst).startswith(("BUF", "HB")):
                    queue.append(loads.get((inst, "Y")))
        return "lost", None

    chain = []
    net = loads.get(("PIN", start_port))
    while len(chain) <= len(components):
        kind, inst = next_stop(net)
        if kind != "flop":
            return chain, kind == "end"
        chain.append(inst)
        net = loads.get((inst, "QN"))
    return chain, False


def check_chains(report, design, chains, label):
    flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    covered = set()
    for index in chains:
        chain, closed = trace_chain(design, f"scan_in[{index}]", f"scan_out[{index}]")
        report.check(closed and chain,
                     f"{label}: scan chain {index} from scan_in[{index}] to scan_out[{index}], {len(chain)} flops")
        covered.update(chain)
    plain = [n for n, c in design["components"].items() if c["master"].startswith("DFFHQN")]
    report.check(flops and covered == flops,
                 f"{label}: {len(covered)} of {len(flops)} scan flops on the {len(chains)} chains, "
                 f"{len(plain)} plain flops")


def check_tile(report, design, config, sizes, config_path):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    target = float(setting(config, "CORE_UTILIZATION", config_path))
    aspect = float(setting(config, "CORE_ASPECT_RATIO", config_path))
    utilization = 100 * cell_area(design, sizes) / (width * height)
    report.check(abs(target - 64) < 1 and utilization <= target + 12,
                 f"tile: {width:.2f} x {height:.2f} um, starting utilization {target:.0f}%, "
                 f"placed {utilization:.1f}%")
    report.check(abs(height / width - aspect) <= 0.1 * aspect,
                 f"tile: outline aspect {height / width:.2f}, set {aspect:.2f}")

    fence = design["regions"].get("regfile")
    report.check(fence is not None and len(fence) == 1, "tile: register file fence is one rectangle")
    if fence:
        fx0, fy0, fx1, fy1 = fence[0]
        members = [c for n, c in design["components"].items() if n.startswith("u_regfile/")]
        outside = [c for c in members
                   if not (fx0 <= c["x"] < fx1 and fy0 <= c["y"] < fy1) or c["region"] != "regfile"]
        middle = abs((fx0 + fx1) / 2 - (x0 + x1) / 2) < 2 and abs((fy0 + fy1) / 2 - (y0 + y1) / 2) < 2
        report.check(members and not outside and middle,
                     f"tile: register file fence {fx1 - fx0:.1f} x {fy1 - fy0:.1f} um in the middle, "
                     f"{len(members)} cells, {len(outside)} outside")
        for pipe, side in (("u_fmul", "west"), ("u_fadd", "east")):
            cells = [c for n, c in design["components"].items() if n.startswith(pipe + "/")]
            if not cells:
                report.check(False, f"tile: no cells of {pipe}")
                continue
            centre = sum(c["x"] for c in cells) / len(cells)
            beside = centre < (fx0 + fx1) / 2 if side == "west" else centre > (fx0 + fx1) / 2
            report.check(beside, f"tile: {pipe} centred at x = {centre:.1f} um, {side} of the file")

    check_pins(report, design, [([r".*"], "north")], "tile")
    check_layers(report, design, setting(config, "MAX_ROUTING_LAYER", config_path), "tile")
    chains = [p.split(":")[1] for p in setting(config, "SCAN_CHAINS", config_path).split()]
    check_chains(report, design, chains, "tile")


def check_top(report, design, config, sizes, config_path):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(1.25 <= width / height <= 1.35, f"top: outline {width:.1f} x {height:.1f} um, "
                 f"aspect {width / height:.2f}:1")

    keep_out = float(setting(config, "KEEP_OUT", config_path))
    inside = []
    for name, component in design["components"].items():
        w, h = sizes.get(component["master"], (0.0, 0.0))
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        if component["x"] + w > x1 - keep_out and component["y"] + h > y1 - keep_out:
            inside.append(name)
    report.check(keep_out >= 40 and not inside,
                 f"top: {keep_out:.0f} x {keep_out:.0f} um north-east keep-out, {len(inside)} cells in it")

    tiles = {n: c for n, c in design["components"].items() if c["master"] == "upb_tile"}
    tile_w, tile_h = sizes["upb_tile"]
    south = sorted((c for c in tiles.values() if c["y"] < height / 2), key=lambda c: c["x"])
    north = sorted((c for c in tiles.values() if c["y"] >= height / 2), key=lambda c: c["x"])
    report.check(len(south) == len(north) and all(c["orient"] == "N" for c in south)
                 and all(c["orient"] == "FS" for c in north),
                 f"top: {len(south)} tiles at R0 in the south row, {len(north)} at MX in the north row")
    gaps = [b["x"] - a["x"] - tile_w for row in (south, north) for a, b in zip(row, row[1:])]
    report.check(gaps and max(gaps) <= 12.0 and min(gaps) >= 0,
                 f"top: channels between tiles {min(gaps):.2f} to {max(gaps):.2f} um" if gaps else "top: no channels")
    band = (max(c["y"] + tile_h for c in south), min(c["y"] for c in north[:-1]))
    moved = north[-1]
    report.check(moved["y"] + tile_h <= y1 - keep_out and moved["y"] < band[1],
                 f"top: east-most north tile moved south to y = {moved['y']:.1f} um, below the keep-out")

    tables = [c for c in design["components"].values() if c["master"] == "fakeram_256x128"]
    store = [c for c in design["components"].values() if c["master"] == "fakeram_256x64"]
    strip = min(c["x"] for c in tiles.values())
    # FN and S both put the pin edge east; S also brings a north bank's clock pin to the band.
    report.check(len(tables) == 4 and all(c["orient"] in ("FN", "S") and c["x"] + sizes["fakeram_256x128"][0] <= strip
                                          for c in tables),
                 f"top: {len(tables)} 256x128 macros in the west strip, pins facing east")
    faces = sorted(store, key=lambda c: c["x"])
    paired = all(a["orient"] == "FN" and b["orient"] == "N" for a, b in zip(faces[0::2], faces[1::2]))
    in_band = all(band[0] <= c["y"] and c["y"] + sizes["fakeram_256x64"][1] <= band[1] for c in store)
    report.check(len(store) == 10 and paired and in_band,
                 f"top: {len(store)} 256x64 macros in the band, in pairs facing a shared pin channel")

    check_pins(report, design, [
        ([r"nd_.*", r"pt_.*"], "west"),
        ([r"rs_.*"], "east"),
        ([r"axil_.*", r"irq", r".*_clk", r".*_rst_n", r"test_mode", r"scan_.*"], "south")], "top")
    check_layers(report, design, setting(config, "MAX_ROUTING_LAYER", config_path), "top")
    chains = [p.split(":")[1] for p in setting(config, "SCAN_CHAINS", config_path).split()]
    check_chains(report, design, chains, "top")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def")
    parser.add_argument("--tile-config", default="flow/upb_tile/config.mk")
    parser.add_argument("--top-def")
    parser.add_argument("--top-config", default="flow/upb_top/config.mk")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
    lefs += args.lef
    report = Report()
    try:
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing or not (args.tile_def or args.top_def):
            raise CheckError(f"missing LEF {' '.join(missing)}" if missing else "no DEF given")
        sizes = read_lef_sizes(lefs)
        if args.tile_def:
            check_tile(report, read_def(args.tile_def), read_config(args.tile_config), sizes, args.tile_config)
        if args.top_def:
            if "upb_tile" not in sizes:
                raise CheckError("the tile's LEF is not among the --lef files")
            check_top(report, read_def(args.top_def), read_config(args.top_config), sizes, args.top_config)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
