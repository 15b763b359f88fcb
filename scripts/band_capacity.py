#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from collections import Counter
from pathlib import Path

from band_demand import SEGMENT
from check_tracks import CheckError, place_rect, read_masters, read_tech

ROOT = Path(__file__).resolve().parent.parent
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
REGIONS = ("below", "row", "above")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROUTING_BLOCKAGE = re.compile(r"^\s*-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPECIAL_WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?(?:\s+\+\s+MASK\s+\d+)?\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")


# LAYOUT
class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.tracks = {}                # layer -> y of its horizontal tracks
        self.placed = []                # (master, x, y, orientation) of masters with a LEF
        self.shapes = {}                # layer -> [(kind, x0, y0, x1, y1)], kind obstruction or supply
        self.supply_wires = 0

    def um(self, value):
        return value / self.dbu

    def add_shape(self, kind, layer, x0, y0, x1, y1):
        self.shapes.setdefault(layer, []).append((kind, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def read_header(layout, words):
    if words[0] == "UNITS":
        layout.dbu = int(words[3])
    elif words[0] == "DIEAREA":
        layout.die = tuple(int(value) for value in re.findall(r"-?\d+", " ".join(words))[:4])
    elif words[0] == "TRACKS" and words[1] == "Y":
        start, count, step = int(words[2]), int(words[4]), int(words[6])
        for layer in words[words.index("LAYER") + 1:]:
            layout.tracks.setdefault(layer, set()).update(range(start, start + count * step, step))


def read_def(path, masters, cuts_for):
    """Reads the layout in one pass, with the nets that cross each cut.

    cuts_for(layout) is called when the nets begin, and returns the cuts as (x, [bottom, row bottom,
    row top, top]) in database units.
    """
    layout = Layout()
    section = None
    cuts = positions = None
    crossing = {}                       # (cut index, region, layer) -> net numbers
    net = -1
    master = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            # Sections
            if words[0] == "END" and len(words) == 2:
                if words[1] == section:
                    section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                    if section == "NETS":
                        cuts = cuts_for(layout)
                        positions = [x for x, _ in cuts]
                elif words[0] in ("UNITS", "DIEAREA", "TRACKS"):
                    read_header(layout, words)
                continue

            # Tiles and macros
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    master = match.group(2)
                placement = PLACEMENT.search(line)
                if placement and master in masters:
                    x, y, orientation = placement.groups()
                    layout.placed.append((master, int(x), int(y), orientation))

            elif section == "BLOCKAGES":
                match = ROUTING_BLOCKAGE.match(line)
                if match:
                    layout.add_shape("obstruction", match.group(1), *(int(value) for value in match.groups()[1:]))

            # Supply wiring
            # The supply vias are left out, because their pads block a track only where the cut runs
            # through a strap crossing.
            elif section == "SPECIALNETS":
                match = SPECIAL_WIRE.search(line)
                if match is None:
                    continue
                layer, width, x0, y0, x1, y1 = match.groups()
                half = int(width) // 2
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                layout.supply_wires += 1
                layout.add_shape("supply", layer, min(x0, x1) - half, min(y0, y1) - half,
                                 max(x0, x1) + half, max(y0, y1) + half)

            # Signal wiring
            elif section == "NETS":
                if words[0] == "-":
                    net += 1
                match = SEGMENT.search(line)
                if match is None or net < 0:
                    continue
                layer, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                if y0 != y1 or x0 == x1:
                    continue
                first = bisect.bisect_right(positions, min(x0, x1))
                last = bisect.bisect_left(positions, max(x0, x1))
                for index in range(first, last):
                    limits = cuts[index][1]
                    if limits[0] <= y0 <= limits[3]:
                        region = REGIONS[min(bisect.bisect_right(limits, y0) - 1, 2)]
                        crossing.setdefault((index, region, layer), set()).add(net)

    if cuts is None:
        raise CheckError(f"{path} has no NETS section")
    if not crossing:
        raise CheckError(f"no routed horizontal wire of {path} crosses a cut in the band")
    return layout, cuts, crossing


# BAND GEOMETRY
class Band:
    def __init__(self, layout, masters, tile_master, row_master, edge_cut):
        if layout.dbu is None or layout.die is None:
            raise CheckError("the DEF gives no UNITS or DIEAREA before its nets")
        self.edge_cut = int(round(edge_cut * layout.dbu))

        # Tiles and their port edges
        self.facing_north = []          # (x0, x1, port edge) of tiles with the port edge on top
        self.facing_south = []
        for master, x, y, orientation in layout.placed:
            if master != tile_master:
                continue
            width = int(round(masters[master].width * layout.dbu))
            height = int(round(masters[master].height * layout.dbu))
            if orientation in ("N", "FN"):
                self.facing_north.append((x, x + width, y + height))
            elif orientation in ("S", "FS"):
                self.facing_south.append((x, x + width, y))
            else:
                raise CheckError(f"a {tile_master} is placed turned ({orientation}), "
                                 "so its port edge is not horizontal")
        if not self.facing_north and not self.facing_south:
            raise CheckError(f"the DEF places no instance of {tile_master}")

        # Node store row
        rows = [(y, y + int(round(masters[master].height * layout.dbu)))
                for master, _, y, _ in layout.placed if master == row_master]
        if not rows:
            raise CheckError(f"the DEF places no instance of {row_master}, so the band has no macro row")
        self.row = (min(low for low, _ in rows), max(high for _, high in rows))

        # Band edges where no tile stands at the cut
        below = Counter(edge for *_, edge in self.facing_north if edge < self.row[0])
        above = Counter(edge for *_, edge in self.facing_south if edge > self.row[1])
        if not below or not above:
            raise CheckError(f"no {tile_master} faces the node store row from {'above' if below else 'below'}")
        self.bottom = below.most_common(1)[0][0]
        self.top = above.most_common(1)[0][0]

    def at(self, x):
        """The band at x as [bottom, row bottom, row top, top], and whether a tile edge bounds it below and above."""
        bottom = [edge for x0, x1, edge in self.facing_north if x0 <= x < x1 and edge < self.row[0]]
        top = [edge for x0, x1, edge in self.facing_south if x0 <= x < x1 and edge > self.row[1]]
        limits = [max(bottom, default=self.bottom), self.row[0], self.row[1], min(top, default=self.top)]
        return limits, bool(bottom), bool(top)


def add_obstructions(layout, masters, band, horizontal):
    low, high = band.bottom - band.edge_cut, band.top + band.edge_cut
    for master, x, y, orientation in layout.placed:
        width, height = (int(round(value * layout.dbu)) for value in (masters[master].width, masters[master].height))
        for layer, rect in masters[master].obstructions:
            if layer not in horizontal:
                continue
            box = place_rect(tuple(int(round(value * layout.dbu)) for value in rect), width, height, x, y, orientation)
            if box[1] < high and box[3] > low:
                layout.add_shape("obstruction", layer, *box)


# CAPACITY
def layer_capacity(layout, layers, x, layer, low, high, zones):
    """Tracks of one layer in [low, high) at x, and those lost to the port-edge cut, obstructions and supply."""
    lines = layout.tracks[layer]
    first = bisect.bisect_left(lines, low)
    last = bisect.bisect_left(lines, high)
    tracks = lines[first:last]
    edge = {y for y in tracks if any(zone_low <= y <= zone_high for zone_low, zone_high in zones)}
    lost = {"obstruction": set(), "supply": set()}

    # A track is lost when a shape comes nearer its centre line than half a wire and a space.
    rules = layers[layer]
    keep = int(round((rules.spacing + rules.width / 2) * layout.dbu))
    for kind, x0, y0, x1, y1 in layout.shapes.get(layer, ()):
        if x0 - keep < x < x1 + keep:
            start = bisect.bisect_right(lines, y0 - keep, first, last)
            end = bisect.bisect_left(lines, y1 + keep, first, last)
            lost[kind].update(lines[start:end])
    obstructed = lost["obstruction"] - edge
    supply = lost["supply"] - edge - obstructed
    return len(tracks), len(edge), len(obstructed), len(supply)


def measure(layout, layers, band, horizontal, cut, cell_share):
    """Per region and layer: tracks, edge, obstructed, supply, and usable tracks with M2's cell share taken."""
    x, (limits, south_tile, north_tile) = cut
    zones = []
    if south_tile:
        zones.append((limits[0] - band.edge_cut, limits[0] + band.edge_cut))
    if north_tile:
        zones.append((limits[3] - band.edge_cut, limits[3] + band.edge_cut))
    result = {}
    for index, region in enumerate(REGIONS):
        low, high = limits[index], limits[index + 1] + (region == "above")
        for layer in horizontal:
            tracks, edge, obstructed, supply = layer_capacity(layout, layers, x, layer, low, high, zones)
            share = cell_share if layer == horizontal[0] else 1.0
            result[(region, layer)] = (tracks, edge, obstructed, supply, (tracks - edge - obstructed - supply) * share)
    return result


# REPORT
def use_text(nets, usable):
    if usable > 0:
        return f"{100.0 * nets / usable:.0f}%"
    return "full" if nets else "-"


def print_cut(layout, horizontal, cut, capacity, crossing, index):
    x, (limits, south_tile, north_tile) = cut
    missing = [side for side, tile in (("below", south_tile), ("above", north_tile)) if not tile]
    note = f", no tile {' or '.join(missing)}, so no port-edge cut there" if missing else ""
    print(f"CUT x = {layout.um(x):.1f} um{note}")
    print(f"{'region':7} {'from_um':>8} {'to_um':>8} {'layer':5} {'tracks':>6} {'edge':>5} {'obs':>5} "
          f"{'supply':>6} {'usable':>7} {'nets':>5} {'use':>5}")
    for region_index, region in enumerate(REGIONS):
        low, high = layout.um(limits[region_index]), layout.um(limits[region_index + 1])
        everything = set()
        total = 0.0
        for layer in horizontal:
            tracks, edge, obstructed, supply, usable = capacity[(region, layer)]
            nets = crossing.get((index, region, layer), set())
            everything |= nets
            total += usable
            print(f"{region:7} {low:8.2f} {high:8.2f} {layer:5} {tracks:6} {edge:5} {obstructed:5} {supply:6} "
                  f"{usable:7.1f} {len(nets):5} {use_text(len(nets), usable):>5}")
        others = sorted({layer for cut_index, name, layer in crossing
                         if cut_index == index and name == region and layer not in horizontal})
        for layer in others:
            nets = crossing[(index, region, layer)]
            everything |= nets
            print(f"{region:7} {low:8.2f} {high:8.2f} {layer:5} {'-':>6} {'-':>5} {'-':>5} {'-':>6} {'-':>7} "
                  f"{len(nets):5} {'-':>5}")
        print(f"{region:7} {low:8.2f} {high:8.2f} {'all':5} {'':6} {'':5} {'':5} {'':6} {total:7.1f} "
              f"{len(everything):5} {use_text(len(everything), total):>5}")


def print_scan(layout, layers, band, horizontal, cuts, crossing, cell_share):
    print("SCAN x_um," + ",".join(f"{region}_nets,{region}_usable,{region}_use" for region in REGIONS) + ",all_nets")
    busiest = (0, 0)
    for index, cut in enumerate(cuts):
        capacity = measure(layout, layers, band, horizontal, cut, cell_share)
        fields = []
        for region in REGIONS:
            nets = set().union(*(found for (cut_index, name, _), found in crossing.items()
                                 if cut_index == index and name == region))
            usable = sum(capacity[(region, layer)][4] for layer in horizontal)
            fields += [str(len(nets)), f"{usable:.1f}", use_text(len(nets), usable)]
        everything = set().union(*(found for (cut_index, _, _), found in crossing.items() if cut_index == index))
        busiest = max(busiest, (len(everything), cut[0]))
        print(f"SCAN {layout.um(cut[0]):.1f}," + ",".join(fields) + f",{len(everything)}")
    print(f"SCAN most nets across one cut: {busiest[0]} at x = {layout.um(busiest[1]):.1f} um")


# BAND HEIGHT
def committed_height(config):
    match = re.search(r"^export\s+BAND_HEIGHT\s*\??=\s*([\d.]+)", config.read_text(), re.M)
    if match is None:
        raise CheckError(f"{config} sets no BAND_HEIGHT")
    return float(match.group(1))


def derive(args, layout, band, horizontal, cut, capacity, committed):
    """Re-derives the band height from the plan's demand, adding one measured term at a time."""
    _, (limits, south_tile, north_tile) = cut
    logic_height = layout.um(limits[1] - limits[0] + limits[3] - limits[2])
    row_height = layout.um(limits[2] - limits[1])
    clear_height = logic_height - layout.um(band.edge_cut) * (south_tile + north_tile)

    # Take the port-edge cut of both tile rows even where the cut line runs through a channel,
    # because the nets that cross it there run over the tiles on either side.
    edge_height = layout.um(min(band.edge_cut, band.row[0] - band.bottom) + min(band.edge_cut, band.top - band.row[1]))

    # Tracks per micron of logic rows outside the port-edge cut
    def density(layer, column):
        total = 0
        for region in ("below", "above"):
            tracks, edge, obstructed, supply, _ = capacity[(region, layer)]
            total += {"tracks": tracks - edge, "obstruction": obstructed, "supply": supply}[column]
        share = args.cell_share if layer == horizontal[0] else 1.0
        return share * total / clear_height

    terms = [(f"plan ({args.plan_tracks:g} tracks/um)", args.plan_tracks, args.demand, 0.0)]
    tracks_per_um = sum(density(layer, "tracks") for layer in horizontal)
    terms.append(("tracks of the DEF", tracks_per_um, args.demand, 0.0))
    for layer in horizontal:
        loss = density(layer, "supply")
        tracks_per_um -= loss
        terms.append((f"supply wires on {layer} ({loss:.2f}/um)", tracks_per_um, args.demand, 0.0))
    loss = sum(density(layer, "obstruction") for layer in horizontal)
    if loss:
        tracks_per_um -= loss
        terms.append((f"obstructions ({loss:.2f}/um)", tracks_per_um, args.demand, 0.0))
    terms.append((f"port-edge cut ({edge_height:.2f} um)", tracks_per_um, args.demand, edge_height))

    # The row already held the plan's nets over it, so only the rest of its top layer relieves the logic rows.
    top_layer = horizontal[-1]
    free = capacity[("row", top_layer)][4]
    relief = args.use * free - args.over_row
    terms.append((f"{top_layer} over the row ({free:.0f} usable, {relief:.0f} nets)", tracks_per_um,
                  args.demand - relief, edge_height))

    print(f"HEIGHT at {100 * args.use:g}% use, node store row {row_height:.2f} um, "
          f"{args.demand:g} nets in the logic rows and {args.over_row:g} over the row")
    print(f"{'term':44} {'tracks/um':>9} {'nets':>6} {'logic_um':>8} {'band_um':>8} {'change_um':>9}")
    heights = []
    for name, tracks_per_um, demand, edge in terms:
        heights.append(demand / (args.use * tracks_per_um) + edge + row_height)
        change = f"{heights[-1] - heights[-2]:+.2f}" if len(heights) > 1 else ""
        print(f"{name:44} {tracks_per_um:9.2f} {demand:6.0f} {heights[-1] - row_height:8.2f} {heights[-1]:8.2f} "
              f"{change:>9}")
    verdict = "stands" if heights[-1] <= committed else "is too low"
    print(f"BAND_HEIGHT {committed:g} um {verdict}: the terms give {heights[-1]:.2f} um, "
          f"{heights[-1] - heights[0]:+.2f} um against the plan's {heights[0]:.2f} um")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Usable horizontal tracks and crossing nets across the top's band.")
    parser.add_argument("def_file", type=Path, nargs="?",
                        default=ROOT / "build/upb_top/results/asap7/upb_top/base/6_final.def")
    parser.add_argument("--tech-lef", type=Path, default=FLOW / "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="tile and macro LEF (default: the tile's abstract and the 256x64 SRAM)")
    parser.add_argument("--config", type=Path, default=ROOT / "flow/upb_top/config.mk")
    parser.add_argument("--x", type=float, default=220.0, help="cut for the table and the band height (um)")
    parser.add_argument("--step", type=float, help="also scan cuts this far apart (um)")
    parser.add_argument("--tile", default="upb_tile")
    parser.add_argument("--row", default="fakeram_256x64")
    parser.add_argument("--edge-cut", type=float, default=0.6, help="cut on each side of a tile's port edge (um)")
    parser.add_argument("--cell-share", type=float, default=0.5, help="share of M2 left to the router")
    parser.add_argument("--use", type=float, default=0.75)
    parser.add_argument("--demand", type=float, default=3093, help="nets in the logic rows at the cut")
    parser.add_argument("--over-row", type=float, default=76, help="nets over the node store row at the cut")
    parser.add_argument("--plan-tracks", type=float, default=50.3, help="tracks per micron of logic rows")
    args = parser.parse_args()

    try:
        committed = committed_height(args.config)
        layers, _ = read_tech(args.tech_lef)
        masters = read_masters(args.lef or [ROOT / "build/upb_tile/views/upb_tile.lef",
                                            FLOW / "platforms/asap7/lef/fakeram_256x64.lef"])
        for name in (args.tile, args.row):
            if name not in masters:
                raise CheckError(f"no LEF given defines {name}")
        if "M2" not in layers or "M7" not in layers:
            raise CheckError(f"{args.tech_lef} defines no M2 or no M7")
        horizontal = [name for name, layer in sorted(layers.items(), key=lambda item: item[1].order)
                      if layer.direction == "HORIZONTAL" and layers["M2"].order <= layer.order < layers["M7"].order]
        band = None
        main_x = None

        # Cuts and capacity, known before the nets
        def cuts_for(layout):
            nonlocal band, main_x
            band = Band(layout, masters, args.tile, args.row, args.edge_cut)
            for layer in horizontal:
                if not layout.tracks.get(layer):
                    raise CheckError(f"{args.def_file} has no TRACKS Y on {layer}")
                layout.tracks[layer] = sorted(layout.tracks[layer])
            if layout.supply_wires == 0:
                raise CheckError(f"{args.def_file} holds no special-net wiring, so the supply straps are unknown")
            add_obstructions(layout, masters, band, horizontal)
            main_x = int(round(args.x * layout.dbu))
            if not layout.die[0] < main_x < layout.die[2]:
                raise CheckError(f"x = {args.x} um lies outside the die")
            positions = {main_x}
            if args.step:
                step = int(round(args.step * layout.dbu))
                positions.update(range(layout.die[0] + step, layout.die[2], step))
            return [(x, band.at(x)[0]) for x in sorted(positions)]

        layout, cuts, crossing = read_def(args.def_file, masters, cuts_for)

        # Table at the cut, scan, height
        cuts = [(x, band.at(x)) for x, _ in cuts]
        index = [x for x, _ in cuts].index(main_x)
        print(f"BAND {args.def_file}: {layout.um(band.bottom):.2f} to {layout.um(band.top):.2f} um, node store row "
              f"{layout.um(band.row[0]):.2f} to {layout.um(band.row[1]):.2f} um, {layout.supply_wires} supply wires, "
              f"{horizontal[0]} at {args.cell_share:g} for cells")
        capacity = measure(layout, layers, band, horizontal, cuts[index], args.cell_share)
        print_cut(layout, horizontal, cuts[index], capacity, crossing, index)
        if args.step:
            print_scan(layout, layers, band, horizontal, cuts, crossing, args.cell_share)
        derive(args, layout, band, horizontal, cuts[index], capacity, committed)
        return 0
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"BAND not measured: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
