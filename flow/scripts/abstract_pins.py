#!/usr/bin/env python3
import re
import sys

RECT = re.compile(r'^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$')
LAYER = re.compile(r'^\s*LAYER\s+(\S+)\s*;\s*$')
# A wire stub stays within this many microns in its short dimension.
STUB_WIDTH = 0.2


def fail(message):
    sys.exit(f'abstract_pins: {message}')


def touches(a, b):
    """Overlap with area, or an edge shared over a stretch of positive length."""
    ox = min(a[2], b[2]) - max(a[0], b[0])
    oy = min(a[3], b[3]) - max(a[1], b[1])
    if ox < 0 or oy < 0:
        return False
    return ox > 0 or oy > 0


def read(lines):
    """Pins as {name: [(layer, rect)]} with the line index of each PORT's END, and OBS rects."""
    pins, port_ends, obs, supplies = {}, {}, [], set()
    section = None
    pin = None
    layer = None
    for index, line in enumerate(lines):
        text = line.strip()
        words = text.split()
        if not words:
            continue
        if words[0] == 'PIN' and section is None:
            section, pin, layer = 'pin', words[1], None
            pins.setdefault(pin, [])
        elif words[0] == 'USE' and section == 'pin':
            if len(words) < 2:
                fail(f'line {index + 1}: unread use "{text}"')
            if words[1] in ('POWER', 'GROUND'):
                supplies.add(pin)
        elif words[0] == 'PORT' and section == 'pin':
            section = 'port'
        elif words[0] == 'END' and section == 'port':
            port_ends.setdefault(pin, []).append(index)
            section = 'pin'
        elif words[0] == 'END' and section == 'pin':
            if len(words) < 2 or words[1] != pin:
                fail(f'line {index + 1}: pin {pin} ends as "{text}"')
            section, pin = None, None
        elif words[0] == 'OBS' and section is None:
            section, layer = 'obs', None
        elif words[0] == 'END' and section == 'obs':
            section = None
        elif words[0] == 'LAYER' and section in ('port', 'obs'):
            match = LAYER.match(line)
            if not match:
                fail(f'line {index + 1}: unread layer statement "{text}"')
            layer = match.group(1)
        elif words[0] == 'RECT' and section in ('port', 'obs'):
            match = RECT.match(line)
            if not match or layer is None:
                fail(f'line {index + 1}: unread rectangle "{text}"')
            rect = tuple(float(v) for v in match.groups()[1:])
            if section == 'port':
                pins[pin].append((layer, rect))
            else:
                obs.append((index, layer, rect))
        elif section in ('port', 'obs') and words[0] in ('POLYGON', 'VIA', 'PATH'):
            fail(f'line {index + 1}: {words[0]} is not read')
    if section is not None:
        fail(f'the file ends inside a {section} section')
    if not pins:
        fail('no pin read')
    for name in supplies:
        del pins[name]
    return pins, port_ends, obs


# The abstract keeps the tile's shapes near its edge as obstructions, the pins' own wires among
# them: a copy of each pin and the stub past its inner end. The top's checker took that metal
# for another net's, and marked its corners inside the pins' end-of-line keep-out (1,450
# Lef58EolKeepOut markers, top_route_10). Same-layer metal that overlaps a signal pin, or shares
# a stretch of its edge, is that pin's net, so it moves into the pin.
def main():
    if len(sys.argv) != 3:
        fail('usage: abstract_pins.py RAW.lef OUT.lef')
    with open(sys.argv[1]) as handle:
        lines = handle.read().split('\n')
    pins, port_ends, obs = read(lines)
    moved = {}
    for index, layer, rect in obs:
        owners = {name for name, shapes in pins.items()
                  for shape_layer, shape in shapes if shape_layer == layer and touches(rect, shape)}
        if not owners:
            continue
        if len(owners) > 1:
            fail(f'line {index + 1}: an obstruction on {layer} touches pins {sorted(owners)}')
        if min(rect[2] - rect[0], rect[3] - rect[1]) > STUB_WIDTH:
            fail(f'line {index + 1}: an obstruction of {rect} on {layer} touches pin {owners.pop()}')
        moved.setdefault(owners.pop(), []).append((index, layer, rect))
    drop = {index for shapes in moved.values() for index, _, _ in shapes}
    additions = {}
    for name, shapes in moved.items():
        end = port_ends[name][0]
        indent = re.match(r'\s*', lines[end]).group(0)
        added = []
        for _, layer, rect in shapes:
            added.append(f'{indent}  LAYER {layer} ;')
            added.append(f'{indent}    RECT  {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;')
        additions[end] = added
    out = []
    for index, line in enumerate(lines):
        if index in drop:
            continue
        out.extend(additions.get(index, []))
        out.append(line)
    with open(sys.argv[2], 'w') as handle:
        handle.write('\n'.join(out))
    print(f'abstract_pins: {len(drop)} obstructions moved into {len(moved)} pins')


if __name__ == '__main__':
    main()
