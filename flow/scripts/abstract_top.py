#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from abstract_pins import read, touches  # noqa: E402

GENERATOR = '# generated-by: flow/scripts/abstract_top.py (make handoff), from the routed upb_top'
BLOCKED = ('M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7')
SUPPLY_LAYERS = ('M8', 'M9')
SUPPLIES = {'VDD': 'POWER', 'VSS': 'GROUND'}

# The opening at a pin is as wide as the pin and the minimum spacing on either side, so that it
# ends where the next track's wire begins: a pin on M3 climbs to M5 beside the M5 pin next to it.
# It reaches two pitches beyond the pin's inner end, which holds the end-of-line keep-out of a
# wire that ends on the pin (0.048 um on M4 to M7).
SPACING = {'M1': 0.018, 'M2': 0.018, 'M3': 0.018, 'M4': 0.024, 'M5': 0.024, 'M6': 0.032, 'M7': 0.032}
PITCH = {'M1': 0.036, 'M2': 0.036, 'M3': 0.036, 'M4': 0.048, 'M5': 0.048, 'M6': 0.064, 'M7': 0.064}
DEPTH_PITCHES = 2


def fail(message):
    sys.exit(f'abstract_top: {message}')


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def opening(rect, layer, die):
    """The pin's rectangle, widened along its edge and deepened into the die, with the side that
    faces inward: 0 to 3 for the west, east, south and north edge."""
    x0, y0, x1, y1 = rect
    width, height = die
    side = SPACING[layer]
    depth = PITCH[layer] * DEPTH_PITCHES
    if x0 <= 0:
        box, inward = (0, y0 - side, x1 + depth, y1 + side), 0
    elif x1 >= width:
        box, inward = (x0 - depth, y0 - side, width, y1 + side), 1
    elif y0 <= 0:
        box, inward = (x0 - side, 0, x1 + side, y1 + depth), 2
    elif y1 >= height:
        box, inward = (x0 - side, y0 - depth, x1 + side, height), 3
    else:
        return None, None
    box = (max(box[0], 0), max(box[1], 0), min(box[2], width), min(box[3], height))
    return [round(value, 3) for value in box], inward


def stop_short(box, inward, pin, metal):
    """Ends the opening where another net's metal begins beyond the pin's inner end; False where
    that metal lies beside the pin instead."""
    if inward == 0 and metal[0] >= pin[2]:
        box[2] = min(box[2], metal[0])
    elif inward == 1 and metal[2] <= pin[0]:
        box[0] = max(box[0], metal[2])
    elif inward == 2 and metal[1] >= pin[3]:
        box[3] = min(box[3], metal[1])
    elif inward == 3 and metal[3] <= pin[1]:
        box[1] = max(box[1], metal[3])
    else:
        return False
    return True


def subtract(die, holes):
    """The die less the holes, as rectangles: horizontal slabs, joined upwards where they match."""
    width, height = die
    edges = sorted({0.0, height} | {y for hole in holes for y in (hole[1], hole[3]) if 0 < y < height})
    open_rects = {}
    done = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top)
        free = []
        x = 0.0
        for left, right in spans:
            if left > x:
                free.append((x, left))
            x = max(x, right)
        if x < width:
            free.append((x, width))
        following = {}
        for span in free:
            start = open_rects.pop(span, bottom)
            following[span] = start
        for span, start in open_rects.items():
            done.append((span[0], start, span[1], bottom))
        open_rects = following
    for span, start in open_rects.items():
        done.append((span[0], start, span[1], height))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


def main():
    if len(sys.argv) != 4:
        fail('usage: abstract_top.py RAW.lef SHAPES OUT.lef')
    raw, shapes_path, out = (Path(name) for name in sys.argv[1:])
    lines = raw.read_text().split('\n')
    pins, _, obs = read(lines)

    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', '\n'.join(lines), re.M)
    if not size:
        fail(f'{raw} gives no SIZE')
    die = (float(size.group(1)), float(size.group(2)))

    # SUPPLY STRAPS AND KEEP-OUT
    supply = {name: [] for name in SUPPLIES}
    keep_out = None
    for number, line in enumerate(shapes_path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 6:
            fail(f'{shapes_path}:{number}: unread line "{line}"')
        rect = tuple(float(value) for value in words[2:])
        if words[0] == 'KEEPOUT':
            if keep_out is not None:
                fail(f'{shapes_path}: two keep-outs')
            keep_out = rect
        elif words[0] in supply and words[1] in SUPPLY_LAYERS:
            supply[words[0]].append((words[1], rect))
        else:
            fail(f'{shapes_path}:{number}: unread line "{line}"')
    if keep_out is None:
        fail(f'{shapes_path} names no keep-out')
    for name, straps in supply.items():
        for layer in SUPPLY_LAYERS:
            if not any(strap_layer == layer for strap_layer, _ in straps):
                fail(f'{name} has no straps on {layer}')

    # OPENINGS AT THE PINS
    # Real metal within an opening must be the pin's own, or the chip could route onto it unseen.
    # Another net's wire can start on the pin's track just beyond its stub (axil_rdata[23] on M3,
    # 32 nm on), so the opening then ends where that wire begins.
    holes = {layer: [keep_out] for layer in BLOCKED}
    shortened = 0
    for name, shapes in sorted(pins.items()):
        if not shapes:
            fail(f'pin {name} has no shape')
        for layer, rect in shapes:
            if layer not in BLOCKED:
                fail(f'pin {name} is on {layer}, above the signal layers')
            box, inward = opening(rect, layer, die)
            if box is None:
                fail(f'pin {name} at {rect} does not reach the edge')
            if overlaps(box, keep_out):
                fail(f'pin {name} lies at the keep-out')
            for obs_index, obs_layer, obs_rect in obs:
                if obs_layer != layer or not overlaps(box, obs_rect) or touches(obs_rect, rect):
                    continue
                if not stop_short(box, inward, rect, obs_rect):
                    fail(f'line {obs_index + 1}: metal {obs_rect} on {layer} lies beside pin {name}')
                shortened += 1
            holes[layer].append(tuple(box))

    # ABSTRACT
    text = [GENERATOR]
    macro = None
    for line in lines:
        words = line.split()
        if words[:1] == ['#']:
            continue
        if words[:1] == ['PIN']:
            break
        text.append(line)
        if words[:1] == ['MACRO']:
            macro = words[1]
    if macro is None:
        fail(f'{raw} has no MACRO')

    inside = None
    for line in lines:
        words = line.split()
        if words[:1] == ['PIN']:
            inside = words[1]
        if inside in pins:
            text.append(line)
        if words[:2] == ['END', inside]:
            inside = None

    for name, use in SUPPLIES.items():
        text += [f'  PIN {name}', '    DIRECTION INOUT ;', f'    USE {use} ;', '    PORT']
        for layer in SUPPLY_LAYERS:
            text.append(f'      LAYER {layer} ;')
            for strap_layer, rect in sorted(supply[name], key=lambda item: (item[1][1], item[1][0])):
                if strap_layer == layer:
                    text.append('        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;'.format(*rect))
        text += ['    END', f'  END {name}']

    text.append('  OBS')
    count = 0
    for layer in BLOCKED:
        text.append(f'      LAYER {layer} ;')
        for rect in subtract(die, holes[layer]):
            text.append('        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;'.format(*rect))
            count += 1
    text += ['  END', f'END {macro}', '', 'END LIBRARY', '']
    out.write_text('\n'.join(text))
    print(f'abstract_top: {len(pins)} signal pins ({shortened} openings cut short), '
          f'{sum(len(s) for s in supply.values())} supply straps, '
          f'{count} obstruction rectangles on {BLOCKED[0]} to {BLOCKED[-1]}')


if __name__ == '__main__':
    main()
