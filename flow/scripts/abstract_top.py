#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from abstract_pins import read  # noqa: E402

GENERATOR = '# generated-by: flow/scripts/abstract_top.py (make handoff), from the routed upb_top'
BLOCKED = ('M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7')
SUPPLY_LAYERS = ('M8', 'M9')
SUPPLIES = {'VDD': 'POWER', 'VSS': 'GROUND'}


def fail(message):
    sys.exit(f'abstract_top: {message}')


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def outside(rect, hole):
    """The parts of rect that lie outside hole."""
    if not overlaps(rect, hole):
        return [rect]
    x0, y0, x1, y1 = rect
    parts = []
    if y0 < hole[1]:
        parts.append((x0, y0, x1, hole[1]))
    if y1 > hole[3]:
        parts.append((x0, hole[3], x1, y1))
    low, high = max(y0, hole[1]), min(y1, hole[3])
    if x0 < hole[0]:
        parts.append((x0, low, hole[0], high))
    if x1 > hole[2]:
        parts.append((hole[2], low, x1, high))
    return parts


def main():
    if len(sys.argv) not in (4, 5):
        fail('usage: abstract_top.py PINNED.lef SHAPES OUT.lef [RELEASE]')
    pinned, shapes_path, out = (Path(name) for name in sys.argv[1:4])
    release = sys.argv[4] if len(sys.argv) == 5 else ''
    lines = pinned.read_text().split('\n')
    pins, _, obs = read(lines)

    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', '\n'.join(lines), re.M)
    if not size:
        fail(f'{pinned} gives no SIZE')
    width, height = float(size.group(1)), float(size.group(2))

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

    # SIGNAL PINS
    # Each pin touches the die edge and keeps clear of the keep-out, and no obstruction that is
    # left covers it.
    for name, shapes in sorted(pins.items()):
        if not shapes:
            fail(f'pin {name} has no shape')
        for layer, (x0, y0, x1, y1) in shapes:
            if layer not in BLOCKED:
                fail(f'pin {name} is on {layer}, above the signal layers')
            if overlaps((x0, y0, x1, y1), keep_out):
                fail(f'pin {name} lies in the keep-out')
        if not any(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height for _, (x0, y0, x1, y1) in shapes):
            fail(f'pin {name} does not reach the die edge')

    # OBSTRUCTIONS
    # The raw abstract keeps the real shapes within half a micron of the edge and closes the rest
    # of each layer, the keep-out included, which is opened again here. The supply straps above M7
    # become pins, and the implant layers go.
    on_layer = {layer: [(name, pin) for name, shapes in pins.items() for pin_layer, pin in shapes if pin_layer == layer]
                for layer in BLOCKED}
    kept = {layer: [] for layer in BLOCKED}
    for index, layer, rect in obs:
        if layer not in BLOCKED:
            continue
        for part in outside(rect, keep_out):
            for name, pin in on_layer[layer]:
                if overlaps(part, pin):
                    fail(f'line {index + 1}: an obstruction on {layer} covers pin {name}')
            kept[layer].append(part)

    # ABSTRACT
    text = [GENERATOR + (f', release {release}' if release else '')]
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
        fail(f'{pinned} has no MACRO')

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
    for layer in BLOCKED:
        text.append(f'      LAYER {layer} ;')
        for rect in kept[layer]:
            text.append('        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;'.format(*rect))
    text += ['  END', f'END {macro}', '', 'END LIBRARY', '']
    out.write_text('\n'.join(text))
    print(f'abstract_top: {len(pins)} signal pins, {sum(len(s) for s in supply.values())} supply straps, '
          f'{sum(len(rects) for rects in kept.values())} obstruction rectangles on {BLOCKED[0]} to {BLOCKED[-1]}')


if __name__ == '__main__':
    main()
