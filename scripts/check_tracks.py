#!/usr/bin/env python3
"""Routing tracks over the top's SRAM macros against the nets that cross them.

A macro's column is its placed footprint: east-west nets cross it over its width on the horizontal
layers, on the tracks that lie within its height, and north-south nets cross it over its height on
the vertical layers, on the tracks that lie within its width.
"""
import argparse
import bisect
import os
import re
import sys
from pathlib import Path

from check_targets import CheckError, figure

# Macro masters that the top must hold, with their counts.
EXPECTED = {"fakeram_256x128": 4, "fakeram_256x64": 10}

SECTIONS = {"VIAS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS", "PINS", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES",
            "SLOTS", "COMPONENTMASKSHIFT"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
REQUIRED = ("COMPONENTS", "SPECIALNETS", "NETS")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# LEF statements that open a block, closed by END, and END itself.
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "PIN", "OBS", "PORT", "UNITS", "PROPERTYDEFINITIONS",
              "SPACING", "NONDEFAULTRULE", "ARRAY", "BEGINEXT", "END"}

# Net attributes that take one value, and the special-wiring options that take one value.
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP",
               "FREQUENCY", "VOLTAGE", "FIXEDBUMP"}
SPECIAL_WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


# GEOMETRY
def overlaps(low, high, start, end):
    """True when [start, end] reaches into the open interval (low, high)."""
    return start < high and end > low


def covered(intervals, low, high):
    """True when the union of the intervals covers [low, high]."""
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            return False
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def place_rect(rect, width, height, x, y, orientation):
    """Moves a rectangle from a master's frame into the die for a DEF placement."""
    def point(px, py):
        return {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orientation]

    ax, ay = point(rect[0], rect[1])
    bx, by = point(rect[2], rect[3])
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# LEF READING
class Layer:
    def __init__(self, name, order):
        self.name = name
        self.order = order
        self.type = None
        self.direction = None
        self.width = None
        self.spacing = None


def lef_statements(path):
    """Yields (blocks, words) for each LEF statement, blocks being the (keyword, name) of the open blocks."""
    text = re.sub(r'"[^"]*"', '""', Path(path).read_text(errors="replace"))
    blocks = []
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        tokens = line.split()
        if not words and tokens and ";" not in tokens and tokens[0] in LEF_BLOCKS:
            if tokens[0] == "END":
                if len(tokens) > 1 and blocks and blocks[-1][1] != tokens[1] and tokens[1] != "LIBRARY":
                    raise CheckError(f"{path}: END {tokens[1]} closes {blocks[-1][1]}")
                if blocks:
                    blocks.pop()
            else:
                blocks.append((tokens[0], tokens[1] if len(tokens) > 1 else tokens[0]))
            continue
        for token in tokens:
            if token == ";":
                yield tuple(blocks), words
                words = []
            else:
                words.append(token)
    if words or blocks:
        raise CheckError(f"{path} ends inside {blocks[-1][1] if blocks else ' '.join(words)}")


def read_tech(path):
    if not Path(path).is_file():
        raise CheckError(f"technology LEF {path} is missing")
    found = {}
    vias = {}
    via_layer = None
    for blocks, words in lef_statements(path):
        if len(blocks) != 1:
            continue
        kind, name = blocks[0]
        key = words[0]
        if kind == "LAYER":
            layer = found.setdefault(name, Layer(name, len(found)))
            if key == "TYPE":
                layer.type = words[1]
            elif key == "DIRECTION":
                if layer.direction not in (None, words[1]):
                    raise CheckError(f"layer {name} of {path} has two directions")
                layer.direction = words[1]
            elif key == "WIDTH" and layer.width is None:
                layer.width = float(words[1])
            elif key == "SPACING" and layer.spacing is None and len(words) == 2:
                layer.spacing = float(words[1])
            elif key == "SPACINGTABLE" and layer.spacing is None and "WIDTH" in words:
                layer.spacing = float(words[words.index("WIDTH") + 2])
        elif kind == "VIA":
            shapes = vias.setdefault(name, {})
            if key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                shapes.setdefault(via_layer, []).append(tuple(float(value) for value in words[-4:]))
    layers = {name: layer for name, layer in found.items() if layer.type == "ROUTING"}
    if not layers:
        raise CheckError(f"{path} defines no routing layer")
    return layers, vias


class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.obstructions = []      # (layer, rect) in um


def read_masters(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"macro LEF {path} is missing")
        layer = None
        for blocks, words in lef_statements(path):
            if not blocks or blocks[0][0] != "MACRO":
                continue
            master = masters.setdefault(blocks[0][1], Master(blocks[0][1]))
            key = words[0]
            if len(blocks) == 1 and key == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif len(blocks) == 2 and blocks[1][0] == "OBS":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer:
                    master.obstructions.append((layer, tuple(float(value) for value in words[-4:])))
                else:
                    raise CheckError(f"{path}: {key} in the obstructions of {master.name} is not read")
        for name, master in masters.items():
            if master.width is None:
                raise CheckError(f"{path}: macro {name} has no SIZE")
    if not masters:
        raise CheckError(f"no macro in {', '.join(str(path) for path in paths)}")
    return masters


# DEF READING
def def_statements(path):
    """Yields (section, words) for every statement of a DEF, and (section, None) at each section's end."""
    section = None
    words = []
    with open(path, errors="replace") as stream:
        for line in stream:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not words and tokens[0] == "END" and len(tokens) == 2:
                if tokens[1] == "DESIGN":
                    return
                if tokens[1] != section:
                    raise CheckError(f"{path}: END {tokens[1]} inside section {section}")
                yield section, None
                section = None
                continue
            for token in tokens:
                if token != ";":
                    words.append(token)
                    continue
                if section is None and words and words[0] in SECTIONS:
                    section = words[0]
                elif section is None and (not words or words[0] not in HEADER):
                    raise CheckError(f"{path}: cannot read the statement {' '.join(words[:8])}")
                else:
                    yield section, words
                words = []
    raise CheckError(f"{path} ends before END DESIGN")


def points(words, start):
    """Reads '( x y [ext] )' at words[start] and returns the point and the index after it."""
    if words[start] != "(":
        raise CheckError(f"expected '(' but read {words[start]!r}")
    end = words.index(")", start)
    values = words[start + 1:end]
    if len(values) not in (2, 3):
        raise CheckError(f"cannot read the point {' '.join(words[start:end + 1])}")
    return values, end + 1


class Column:
    """One macro seen as an obstacle to the nets that cross it in one direction."""

    def __init__(self, instance, box, direction):
        self.instance = instance
        self.box = box
        self.direction = direction      # HORIZONTAL for east-west crossing, VERTICAL for north-south
        self.tracks = {}                # layer -> track coordinates over the macro
        self.under_obstruction = {}     # layer -> set of blocked tracks
        self.under_strap = {}
        self.crossing = {}              # layer -> nets whose wires span the macro
        self.entering = {}              # layer -> nets whose wires reach over part of it

    def span(self):
        """The crossing interval along the wires and the track interval across them."""
        x0, y0, x1, y1 = self.box
        return ((x0, x1), (y0, y1)) if self.direction == "HORIZONTAL" else ((y0, y1), (x0, x1))

    def usable(self, layer):
        blocked = self.under_obstruction[layer] | self.under_strap[layer]
        return len(self.tracks[layer]) - len(blocked)


class Layout:
    def __init__(self, path, layers, vias, masters, expected):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"{path} is missing")
        self.layers = layers
        self.lef_vias = vias
        self.masters = masters
        self.dbu = None
        self.die = None
        self.track_lines = {}           # (layer, axis) -> sorted coordinates
        self.vias = {}                  # name -> {layer: [rects]} in DBU
        self.placements = {}            # instance -> (master, x, y, orientation)
        self.blockages = []             # (layer, rect, kind)
        self.straps = []                # (layer, rect)
        self.columns = []
        self.routed = False
        self.seen = set()
        self.wrong_way = 0
        self.read(expected)

    # Statements
    def read(self, expected):
        for section, words in def_statements(self.path):
            if words is None:
                self.seen.add(section)
                if section == "COMPONENTS":
                    self.make_columns(expected)
                continue
            if section is None:
                self.header(words)
            elif section == "VIAS":
                self.via(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "BLOCKAGES":
                self.blockage(words)
            elif section == "SPECIALNETS":
                self.special_net(words)
            elif section == "NETS":
                if not self.columns:
                    raise CheckError(f"{self.path}: NETS comes before COMPONENTS")
                self.net(words)
        missing = [name for name in REQUIRED if name not in self.seen]
        if missing:
            raise CheckError(f"{self.path} has no {', '.join(missing)} section")
        if not self.track_lines:
            raise CheckError(f"{self.path} has no TRACKS")

    def header(self, words):
        if words[0] == "UNITS":
            self.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            (x0, y0), after = points(words, 1)
            (x1, y1), _ = points(words, after)
            self.die = (int(x0), int(y0), int(x1), int(y1))
        elif words[0] == "TRACKS":
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            if words[3] != "DO" or words[5] != "STEP" or "LAYER" not in words:
                raise CheckError(f"{self.path}: cannot read {' '.join(words)}")
            for layer in words[words.index("LAYER") + 1:]:
                lines = self.track_lines.setdefault((layer, axis), set())
                lines.update(range(start, start + count * step, step))

    def um(self, value):
        return int(round(value * self.dbu))

    def via(self, words):
        name = words[1]
        shapes = {}
        options = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{self.path}: cannot read via {name} at {words[index]!r}")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                (ax, ay), after = points(words, index + 3)
                (bx, by), after = points(words, after)
                shapes.setdefault(layer, []).append((int(ax), int(ay), int(bx), int(by)))
                index = after
            elif key == "POLYGON":
                layer = words[index + 2]
                after = index + 3
                corners = []
                while after < len(words) and words[after] == "(":
                    point, after = points(words, after)
                    corners.append(point)
                xs = [int(x) for x, *_ in corners]
                ys = [int(y) for _, y, *_ in corners]
                shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
                index = after
            else:
                after = index + 2
                while after < len(words) and words[after] != "+":
                    after += 1
                options[key] = words[index + 2:after]
                index = after
        if "VIARULE" in options:
            shapes = self.generated_via(name, options)
        self.vias[name] = shapes

    def generated_via(self, name, options):
        try:
            cut_width, cut_height = (int(value) for value in options["CUTSIZE"])
            bottom, _, top = options["LAYERS"]
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            enclosure = [int(value) for value in options["ENCLOSURE"]]
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError) as error:
            raise CheckError(f"{self.path}: cannot read the generated via {name}: {error}")
        unknown = set(options) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                                  "ORIGIN", "OFFSET"}
        if unknown:
            raise CheckError(f"{self.path}: via {name} has {', '.join(sorted(unknown))}, which is not read")
        half_x = (columns * cut_width + (columns - 1) * space_x) / 2
        half_y = (rows * cut_height + (rows - 1) * space_y) / 2
        shapes = {}
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            x = origin_x + shift_x
            y = origin_y + shift_y
            shapes[layer] = [(int(x - half_x - enclose_x), int(y - half_y - enclose_y),
                              int(x + half_x + enclose_x), int(y + half_y + enclose_y))]
        return shapes

    def via_layers(self, name):
        if name in self.vias:
            shapes = self.vias[name]
        elif name in self.lef_vias:
            shapes = self.lef_vias[name]
        else:
            raise CheckError(f"{self.path}: via {name} is defined neither in the DEF nor in the technology LEF")
        return [layer for layer in shapes if layer in self.layers]

    def via_shapes(self, name, x, y):
        if name in self.vias:
            return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3]))
                    for layer, rects in self.vias[name].items() for r in rects]
        if name in self.lef_vias:
            return [(layer, (x + self.um(r[0]), y + self.um(r[1]), x + self.um(r[2]), y + self.um(r[3])))
                    for layer, rects in self.lef_vias[name].items() for r in rects]
        raise CheckError(f"{self.path}: via {name} is defined neither in the DEF nor in the technology LEF")

    def component(self, words):
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{self.path}: cannot read the component {' '.join(words[:6])}")
        master = words[2]
        if master not in self.masters:
            return
        instance = words[1].replace("\\", "")
        place = None
        for key in ("FIXED", "PLACED", "COVER"):
            if key in words:
                (x, y), after = points(words, words.index(key) + 1)
                place = (master, int(x), int(y), words[after])
        if place is None or place[3] not in ORIENTATIONS:
            raise CheckError(f"{self.path}: macro {instance} is not placed")
        self.placements[instance] = place

    def make_columns(self, expected):
        if self.dbu is None:
            raise CheckError(f"{self.path} has no UNITS before COMPONENTS")
        counts = {name: 0 for name in expected}
        for instance, (name, x, y, orientation) in sorted(self.placements.items()):
            master = self.masters[name]
            width, height = self.um(master.width), self.um(master.height)
            box = place_rect((0, 0, width, height), width, height, x, y, orientation)
            counts[name] = counts.get(name, 0) + 1
            for direction in ("HORIZONTAL", "VERTICAL"):
                self.columns.append(Column(instance, box, direction))
            for layer, rect in master.obstructions:
                lef = tuple(self.um(value) for value in rect)
                self.blockages.append((layer, place_rect(lef, width, height, x, y, orientation), "obstruction"))
        self.spans = {direction: [(column, *column.span()) for column in self.columns if column.direction == direction]
                      for direction in ("HORIZONTAL", "VERTICAL")}
        wrong = {name: count for name, count in counts.items() if count != expected.get(name, count)}
        if not self.columns:
            raise CheckError(f"{self.path} holds no instance of {', '.join(sorted(self.masters))}")
        if wrong:
            raise CheckError(f"{self.path} holds " + ", ".join(f"{count} of {name} (expected {expected[name]})"
                                                             for name, count in sorted(wrong.items())))

    def blockage(self, words):
        if words[:2] != ["-", "LAYER"]:
            return
        layer = words[2]
        index = 3
        while index < len(words) and words[index] not in ("RECT", "POLYGON"):
            index += 1
        while index < len(words) and words[index] == "RECT":
            (ax, ay), after = points(words, index + 1)
            (bx, by), after = points(words, after)
            self.blockages.append((layer, (int(ax), int(ay), int(bx), int(by)), "blockage"))
            index = after
        if index != len(words):
            raise CheckError(f"{self.path}: cannot read the blockage {' '.join(words[:12])}")

    # Supply wiring
    def special_net(self, words):
        if words[0] != "-":
            raise CheckError(f"{self.path}: cannot read the special net {' '.join(words[:6])}")
        index = words.index("+") if "+" in words else len(words)
        while index < len(words):
            key = words[index + 1]
            if key in WIRING:
                index = self.special_wiring(words, index + 2)
            elif key in ("RECT", "POLYGON"):
                layer = words[index + 2]
                after = index + 3
                if words[after:after + 2] == ["+", "MASK"]:
                    after += 3
                corners = []
                while after < len(words) and words[after] == "(":
                    point, after = points(words, after)
                    corners.append((int(point[0]), int(point[1])))
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                self.straps.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = after
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1

    def special_wiring(self, words, index):
        """Reads special wiring from words[index] and returns the index of the next net attribute."""
        while True:
            layer, width = words[index], int(words[index + 1])
            index += 2
            while words[index] == "+" and words[index + 1] in SPECIAL_WIRE_OPTIONS:
                index += 3
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    (x, y, *_), index = points(words, index)
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None:
                        half = width // 2
                        self.straps.append((layer, (min(previous[0], x) - half, min(previous[1], y) - half,
                                                    max(previous[0], x) + half, max(previous[1], y) + half)))
                    previous = (x, y)
                elif words[index] == "MASK":
                    index += 2
                else:
                    if previous is None:
                        raise CheckError(f"{self.path}: via {words[index]} before any point")
                    self.straps.extend(self.via_shapes(words[index], *previous))
                    index += 1
                    if index < len(words) and words[index] == "DO":
                        raise CheckError(f"{self.path}: via arrays (DO ... BY ...) in special wiring are not read")
            if index >= len(words) or words[index] == "+":
                return index
            index += 1

    # Signal wiring
    def net(self, words):
        if words[0] != "-":
            raise CheckError(f"{self.path}: cannot read the net {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            if end - index not in (3, 5):
                raise CheckError(f"{self.path}: cannot read a connection of net {name}")
            index = end + 1
        use = "SIGNAL"
        segments = []
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{self.path}: cannot read net {name} at {words[index]!r}")
            key = words[index + 1]
            if key in WIRING:
                index = self.wiring(words, index + 2, name, segments)
            elif key in NET_OPTIONS:
                if key == "USE":
                    use = words[index + 2]
                index += 2 if key == "FIXEDBUMP" else 3
            elif key in ("PROPERTY", "SHIELDNET", "VPIN", "SUBNET", "XTALK"):
                raise CheckError(f"{self.path}: net {name} has + {key}, which is not read")
            else:
                raise CheckError(f"{self.path}: net {name} has the unknown attribute + {key}")
        if use in ("POWER", "GROUND") or not segments:
            return
        self.routed = True
        self.count(name, segments)

    def wiring(self, words, index, name, segments):
        """Reads regular wiring into (layer, x0, y0, x1, y1) segments and returns the next attribute's index."""
        layer = None
        previous = None
        while index < len(words) and words[index] != "+":
            word = words[index]
            if word == "NEW" or layer is None:
                if word == "NEW":
                    index += 1
                layer = words[index]
                previous = None
                index += 1
                while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    index += 1 if words[index] == "TAPER" else 2
            elif word == "(":
                (x, y, *_), index = points(words, index)
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise CheckError(f"{self.path}: cannot read a patch of net {name}")
                index += 7
            elif word == "VIRTUAL":
                (x, y, *_), index = points(words, index + 1)
                previous = (int(x), int(y))
            else:
                if previous is None:
                    raise CheckError(f"{self.path}: net {name} places via {word} before any point")
                other = [layer_name for layer_name in self.via_layers(word) if layer_name != layer]
                if len(other) != 1:
                    raise CheckError(f"{self.path}: net {name} places via {word} on {layer}, which it does not touch")
                layer = other[0]
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    index += 1
        return index

    # Capacity and usage
    def count(self, name, segments):
        """Sorts a net into crossing or entering for each column that its wires reach.

        A segment may carry a half width across its direction, which must lie over the macro too.
        """
        reached = {}
        for layer, x0, y0, x1, y1, *half in segments:
            half = half[0] if half else 0
            info = self.layers.get(layer)
            if info is None:
                continue
            if info.direction == "HORIZONTAL" and y0 == y1 and x0 != x1:
                along = (min(x0, x1), max(x0, x1))
                across = y0
            elif info.direction == "VERTICAL" and x0 == x1 and y0 != y1:
                along = (min(y0, y1), max(y0, y1))
                across = x0
            else:
                if x0 != x1 or y0 != y1:
                    self.wrong_way += 1
                continue
            for column, (low, high), (bottom, top) in self.spans[info.direction]:
                if bottom <= across - half and across + half <= top and overlaps(low, high, *along):
                    reached.setdefault((column, layer), []).append((max(low, along[0]), min(high, along[1])))
        for (column, layer), intervals in reached.items():
            low, high = column.span()[0]
            target = column.crossing if covered(intervals, low, high) else column.entering
            target.setdefault(layer, set()).add(name)

    def capacity(self, lowest, highest):
        """Tracks over each column and those lost under macro obstructions and supply straps."""
        order = [layer for layer in sorted(self.layers.values(), key=lambda item: item.order)
                 if lowest.order <= layer.order <= highest.order]
        for layer in order:
            if None in (layer.direction, layer.width, layer.spacing):
                raise CheckError(f"routing layer {layer.name} lacks a direction, width or spacing in the LEF")
        shapes = [(layer, rect, "strap") for layer, rect in self.straps] + self.blockages
        for column in self.columns:
            (low, high), (bottom, top) = column.span()
            axis = "Y" if column.direction == "HORIZONTAL" else "X"
            for layer in order:
                if layer.direction != column.direction:
                    continue
                lines = self.track_lines.get((layer.name, axis))
                if lines is None:
                    raise CheckError(f"{self.path} has no TRACKS {axis} on {layer.name}")
                if not isinstance(lines, list):
                    lines = self.track_lines[(layer.name, axis)] = sorted(lines)
                first = bisect.bisect_left(lines, bottom)
                last = bisect.bisect_right(lines, top)
                column.tracks[layer.name] = lines[first:last]
                column.under_obstruction[layer.name] = set()
                column.under_strap[layer.name] = set()
                # A track is lost when a shape comes nearer its centre line than half a wire and a space.
                keep = self.um(layer.spacing + layer.width / 2)
                for shape_layer, rect, kind in shapes:
                    if shape_layer != layer.name:
                        continue
                    if column.direction == "HORIZONTAL":
                        along, across = (rect[0], rect[2]), (rect[1], rect[3])
                    else:
                        along, across = (rect[1], rect[3]), (rect[0], rect[2])
                    if not overlaps(low, high, *along):
                        continue
                    start = bisect.bisect_right(lines, across[0] - keep, first, last)
                    end = bisect.bisect_left(lines, across[1] + keep, first, last)
                    target = column.under_strap if kind == "strap" else column.under_obstruction
                    target[layer.name].update(lines[start:end])
                column.under_strap[layer.name] -= column.under_obstruction[layer.name]
        return order


# GLOBAL-ROUTE GUIDES
def read_guides(path, layout):
    """Counts crossing nets from the router's guides, which stand for the wiring before detailed routing."""
    if not Path(path).is_file():
        raise CheckError(f"guide file {path} is missing")
    nets = 0
    name = None
    rects = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if rects is None and name is None:
                name = words[0]
            elif rects is None and words == ["("]:
                rects = []
            elif words == [")"] and rects is not None:
                guide_segments(layout, name, rects)
                nets += 1
                name = rects = None
            elif rects is not None and len(words) == 5:
                rects.append((words[4], *(int(value) for value in words[:4])))
            else:
                raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
    if name is not None or nets == 0:
        raise CheckError(f"{path} holds no complete guide")
    layout.routed = True


def guide_segments(layout, name, rects):
    """Turns each guide into a wire along its layer's direction through the guide's centre.

    A guide counts over a macro only when it lies wholly over it, because a routing cell that
    straddles the macro's edge also has tracks beside the macro.
    """
    segments = []
    die = layout.die
    for layer, x0, y0, x1, y1 in rects:
        info = layout.layers.get(layer)
        if info is None:
            raise CheckError(f"guide of {name} names the unknown layer {layer}")
        if die is None or x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            raise CheckError(f"a guide of {name} lies outside the die of {layout.path}, so the guides belong "
                             "to another floorplan")
        if info.direction == "HORIZONTAL" and x1 > x0:
            segments.append((layer, x0, (y0 + y1) // 2, x1, (y0 + y1) // 2, (y1 - y0) // 2))
        elif info.direction == "VERTICAL" and y1 > y0:
            segments.append((layer, (x0 + x1) // 2, y0, (x0 + x1) // 2, y1, (x1 - x0) // 2))
    layout.count(name.replace("\\", ""), segments)


# REPORT
def report(level, layout, order, measured):
    print(f"{'macro':48} {'crossing':11} {'layer':5} {'tracks':>6} {'obs':>6} {'straps':>6} {'usable':>6} "
          f"{'nets':>6} {'partial':>7}")
    results = []
    worst = None
    for column in layout.columns:
        crossing = "east-west" if column.direction == "HORIZONTAL" else "north-south"
        for layer in order:
            name = layer.name
            if name not in column.tracks:
                continue
            tracks = len(column.tracks[name])
            usable = column.usable(name)
            nets = len(column.crossing.get(name, ()))
            partial = len(column.entering.get(name, ()))
            shown_nets = nets if measured else "-"
            shown_partial = partial if measured else "-"
            print(f"{column.instance:48} {crossing:11} {name:5} {tracks:6} {len(column.under_obstruction[name]):6} "
                  f"{len(column.under_strap[name]):6} {usable:6} {shown_nets:>6} {shown_partial:>7}")
            if not measured or (usable == 0 and nets == 0):
                continue
            tag = "ew" if column.direction == "HORIZONTAL" else "ns"
            results.append(figure(f"{level}.tracks.{column.instance}.{tag}.{name}", nets, "nets", usable,
                                  nets <= usable))
            share = 100.0 * nets / usable if usable else float("inf")
            if worst is None or (share, nets - usable) > worst[0]:
                worst = ((share, nets - usable), column.instance, crossing, name, nets, usable)
    return results, worst


def main():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = Path(flow) / "platforms/asap7/lef"
    parser = argparse.ArgumentParser(description="Routing tracks over each SRAM macro against the nets that cross it.")
    parser.add_argument("design", type=Path, help="DEF of the top, placed or routed")
    parser.add_argument("--level", default="upb_top")
    parser.add_argument("--tech-lef", type=Path, default=lef_dir / "asap7_tech_1x_201209.lef")
    parser.add_argument("--lef", action="append", type=Path, default=[],
                        help="macro LEF (default: the two fakeram LEFs of the platform)")
    parser.add_argument("--expect", action="append", default=[], metavar="MASTER=COUNT",
                        help="instances that each macro master must have (default: the top's)")
    parser.add_argument("--min-layer", default="M2")
    parser.add_argument("--max-layer", default="M7")
    parser.add_argument("--guide", type=Path, help="count crossing nets from global-route guides")
    parser.add_argument("--capacity-only", action="store_true",
                        help="report tracks alone when the DEF holds no routed wiring")
    args = parser.parse_args()

    try:
        lefs = args.lef or [lef_dir / f"{name}.lef" for name in EXPECTED]
        expected = dict(EXPECTED) if not args.expect else {}
        for item in args.expect:
            master, _, count = item.partition("=")
            if not count.isdigit():
                raise CheckError(f"--expect {item} is not MASTER=COUNT")
            expected[master] = int(count)
        layers, vias = read_tech(args.tech_lef)
        for name in (args.min_layer, args.max_layer):
            if name not in layers:
                raise CheckError(f"{name} is no routing layer of {args.tech_lef}")
        masters = read_masters(lefs)
        layout = Layout(args.design, layers, vias, masters, expected)
        source = "routed wiring"
        if args.guide:
            if layout.routed:
                raise CheckError(f"{args.design} is routed already, so the guides are not needed")
            read_guides(args.guide, layout)
            source = f"global-route guides of {args.guide.name}, an estimate"
        order = layout.capacity(layers[args.min_layer], layers[args.max_layer])
        measured = layout.routed and not args.capacity_only
        if not measured and not args.capacity_only:
            raise CheckError(f"{args.design} holds no routed wiring (give --guide, or --capacity-only for tracks alone)")

        print(f"TRACKS {args.design} ({len(layout.placements)} macros, layers {args.min_layer} to {args.max_layer}, "
              f"{'nets from ' + source if measured else 'capacity only'})")
        results, worst = report(args.level, layout, order, measured)
        if not measured:
            why = "the wiring was left out as asked" if layout.routed else f"{args.design} is not routed"
            print(f"CAPACITY ONLY: {why}, so no crossing nets were counted and nothing was checked.")
            return 0
        print(f"TRACKS {layout.wrong_way} wire segments run against their layer's direction and are not counted")
        if worst is None:
            raise CheckError("no column has a usable track or a crossing net")
        (share, _), instance, crossing, name, nets, usable = worst
        passed = figure(f"{args.level}.tracks_use_max_pct", share, "%", 100, share <= 100,
                        f"({nets} of {usable} tracks, {crossing} over {instance} on {name})")
        return 0 if all(results) and passed else 1
    except (CheckError, ValueError, IndexError) as error:
        print(f"FIGURE {args.level}.tracks not measured: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
