#!/usr/bin/env python3
"""Writes the generated tables of the integration notes from the hand-off and the sign-off reports.

Each table stands between '.. BEGIN FIGURES NAME' and '.. END FIGURES NAME' in the document. With
--check the document must already hold what the inputs give.
"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'tests' / 'scan'))
sys.path.insert(0, str(ROOT / 'tests' / 'reset'))
from chains import Tracer  # noqa: E402
from netlist import read_netlists  # noqa: E402

BLOCK = re.compile(r'^\.\. BEGIN FIGURES (\S+)\n.*?^\.\. END FIGURES \1\n', re.M | re.S)
EDGES = ('west', 'east', 'south', 'north')


def fail(message):
    sys.exit(f'integration_figures: {message}')


def table(header, rows, widths=None):
    lines = ['.. list-table::', '   :header-rows: 1']
    if widths:
        lines.append(f'   :widths: {" ".join(str(w) for w in widths)}')
    lines.append('')
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {cell}' for cell in row[1:]]
    return lines


def read_lef(path):
    text = path.read_text()
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.M)
    pins = {}
    for name, body in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1$', text, re.M | re.S):
        if 'USE POWER' in body or 'USE GROUND' in body:
            continue
        layer = re.search(r'LAYER (\S+)', body).group(1)
        rect = [float(value) for value in re.search(r'RECT\s+(\S+) (\S+) (\S+) (\S+)', body).groups()]
        pins[name] = (layer, rect)
    return float(size.group(1)), float(size.group(2)), pins


def keep_out(path):
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ['KEEPOUT']:
            return [float(value) for value in words[2:]]
    fail(f'{path} names no keep-out')


def group(name):
    """The interface a port belongs to, as the interface note lists them."""
    base = re.sub(r'\[\d+\]$', '', name)
    for prefix in ('nd_rel_', 'nd_', 'pt_', 'rs_', 'axil_', 'scan_'):
        if base.startswith(prefix):
            return prefix + '*'
    return base


def outline(lef, shapes):
    width, height, _ = read_lef(lef)
    x0, y0, x1, y1 = keep_out(shapes)
    rows = [['die', f'{width:.3f} x {height:.3f}', f'(0, 0) to ({width:.3f}, {height:.3f}), aspect {width / height:.2f}:1'],
            ['keep-out', f'{x1 - x0:.1f} x {y1 - y0:.1f}', f'({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), no metal on M1 to M9']]
    return table(['item', 'size (um)', 'place (um)'], rows)


def pin_map(lef):
    width, height, pins = read_lef(lef)
    found = defaultdict(lambda: {'ports': set(), 'count': 0, 'low': None, 'high': None, 'sizes': set()})
    for name, (layer, (x0, y0, x1, y1)) in pins.items():
        if x0 <= 0:
            edge, along = 'west', (y0 + y1) / 2
        elif x1 >= width:
            edge, along = 'east', (y0 + y1) / 2
        elif y0 <= 0:
            edge, along = 'south', (x0 + x1) / 2
        elif y1 >= height:
            edge, along = 'north', (x0 + x1) / 2
        else:
            fail(f'pin {name} is on no edge')
        entry = found[(edge, layer)]
        entry['ports'].add(group(name))
        entry['count'] += 1
        entry['sizes'].add(f'{x1 - x0:.3f} x {y1 - y0:.3f}')
        entry['low'] = along if entry['low'] is None else min(entry['low'], along)
        entry['high'] = along if entry['high'] is None else max(entry['high'], along)
    rows = []
    for (edge, layer), entry in sorted(found.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1])):
        axis = 'y' if edge in ('west', 'east') else 'x'
        rows.append([edge, layer, str(entry['count']), ', '.join(sorted(entry['ports'])),
                     f'{axis} = {entry["low"]:.3f} to {entry["high"]:.3f}', ', '.join(sorted(entry['sizes']))])
    return table(['edge', 'layer', 'pins', 'ports', 'pin centres (um)', 'pin size, x by y (um)'], rows)


def bumps(config):
    sources = tomllib.loads(config.read_text())['power']['sources']
    rows = []
    for net in ('VDD', 'VSS'):
        points = sources[net]
        columns = defaultdict(list)
        for index in range(0, len(points), 3):
            layer, x, y = points[index + 1]
            columns[x].append(y)
        xs = sorted(columns)
        pattern = defaultdict(list)
        for x in xs:
            pattern[tuple(columns[x])].append(x)
        for ys, strap_xs in sorted(pattern.items(), key=lambda item: item[1][0]):
            rows.append([net, f'{len(strap_xs)} x {len(ys)}', ', '.join(f'{x:g}' for x in strap_xs),
                         f'{ys[0]:g} to {ys[-1]:g}, every {ys[1] - ys[0]:g}' if len(ys) > 1 else f'{ys[0]:g}'])
    return table(['rail', 'bumps (columns x rows)', 'M9 strap centre x (um)', 'bump centre y (um)'], rows)


def report(folder):
    path = folder / 'report.json'
    if not path.is_file():
        fail(f'no sign-off report at {path}')
    return json.loads(path.read_text())


def item(check, name):
    for entry in check['items']:
        if entry['name'] == name:
            return entry['text']
    fail(f'no item {name} in check')


def ir_drop(reports):
    rows = []
    for level, data in reports.items():
        for rail in ('VDD', 'VSS'):
            text = item(data['checks']['ir'], f'drop/{rail}')
            match = re.match(r'([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)', text)
            if not match:
                fail(f'unread drop of {level} {rail}: {text}')
            percent, limit, millivolts, where = match.groups()
            rows.append([level, rail, f'{float(percent):.2f}', millivolts, limit, where])
    return table(['level', 'rail', 'drop (%)', 'drop (mV)', 'budget (%)', 'worst point'], rows)


def power(top, tile):
    figures = top['figures']
    tiles = re.search(r'each upb_tile counts with the ([\d.]+) mW', ' '.join(top['checks']['power']['notes']))
    rows = [['whole block', f'{figures["power_mw"]:.1f}'],
            ['top, sequential', f'{figures["sequential_power_mw"]:.1f}'],
            ['top, combinational', f'{figures["combinational_power_mw"]:.1f}'],
            ['top, clock tree', f'{figures["clock_power_mw"]:.1f}'],
            ['macros: 12 tiles and 14 SRAMs', f'{figures["macro_power_mw"]:.1f}'],
            ['one tile, from its own workload', tiles.group(1) if tiles else f'{tile["figures"]["power_mw"]:.3f}'],
            ['leakage of the top', f'{figures["leakage_power_mw"]:.2f}']]
    return table(['part', 'power (mW)'], rows)


def clocks(top, tile):
    rows = []
    for level, data, names in (('upb_top', top, ('core_clk', 'cfg_clk')), ('upb_tile', tile, ('core_clk',))):
        for clock in names:
            row = [level, clock]
            for corner in ('SS', 'FF'):
                arrival = data['figures'][f'clock_arrival_{clock}_func_{corner}_ns'] * 1000
                skew = re.match(r'([\d.]+) ns', item(data['checks']['clocks'], f'port_skew/func/{corner}/{clock}'))
                row += [f'{arrival:.1f}', f'{float(skew.group(1)) * 1000:.1f}']
            rows.append(row)
    return table(['level', 'clock', 'SS insertion (ps)', 'SS port skew (ps)', 'FF insertion (ps)',
                  'FF port skew (ps)'], rows)


def scan_chains(netlists):
    modules = read_netlists(netlists)
    chains, orphans = Tracer(modules).trace('upb_top')
    if orphans:
        fail(f'{len(orphans)} scan flops on no chain')
    rows = []
    for chain in sorted(chains, key=lambda chain: chain.index):
        rows.append([str(chain.index), f'scan_in[{chain.index}], scan_out[{chain.index}]', ', '.join(sorted(chain.clocks)),
                     str(len(chain.flops)), 'inverted' if chain.inversions % 2 else 'true',
                     f'{len(chain.flops) * 5 / 1000:.1f}'])
    return table(['chain', 'ports', 'clock', 'flops', 'scan_out to scan_in', 'load at 200 MHz (us)'], rows)


def package_timing(logs, top):
    rows = []
    for corner, log in zip(('SS', 'FF'), logs):
        figures = dict(re.findall(r'^FLAT (setup_wns_ps|hold_wns_ps) (-?[\d.]+)$', log.read_text(errors='replace'), re.M))
        if len(figures) != 2 or f'FLAT done upb_top' not in log.read_text(errors='replace'):
            fail(f'{log} is not a finished flat timing log')
        signed = top['figures']
        rows.append([corner, f'{float(figures["setup_wns_ps"]):+.1f}', f'{float(figures["hold_wns_ps"]):+.1f}',
                     f'{signed[f"setup_slack_func_{corner}_ns"] * 1000:+.1f}',
                     f'{signed[f"hold_slack_func_{corner}_ns"] * 1000:+.1f}'])
    return table(['corner', 'hand-off, flat setup (ps)', 'hand-off, flat hold (ps)', 'sign-off setup (ps)',
                  'sign-off hold (ps)'], rows)


def port_skew(logs):
    rows = []
    for corner, log in zip(('SS', 'FF'), logs):
        found = re.findall(r'^CROSSING \S+ (cfg_clk|core_clk) (cfg_clk|core_clk) setup (-?[\d.]+) hold (-?[\d.]+)$',
                           log.read_text(errors='replace'), re.M)
        slack = {(launch, capture): (float(setup), float(hold)) for launch, capture, setup, hold in found}
        if len(found) != 2 or set(slack) != {('cfg_clk', 'core_clk'), ('core_clk', 'cfg_clk')}:
            fail(f'{log} does not give both directions between the clocks')
        to_core, to_cfg = slack[('cfg_clk', 'core_clk')], slack[('core_clk', 'cfg_clk')]
        rows.append([corner, f'{to_core[0]:+.1f}', f'{to_core[1]:+.1f}', f'{to_cfg[0]:+.1f}', f'{to_cfg[1]:+.1f}',
                     f'{min(to_core[0], to_cfg[1]):.1f}', f'{min(to_core[1], to_cfg[0]):.1f}'])
    return table(['corner', 'cfg to core setup (ps)', 'cfg to core hold (ps)', 'core to cfg setup (ps)',
                  'core to cfg hold (ps)', 'cfg_clk late by at most (ps)', 'cfg_clk early by at most (ps)'], rows)


def pending(path):
    rows = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith('#'):
            key, _, reason = line.partition(' ')
            rows.append([key, reason.strip()])
    return table(['row', 'figure and cause'], rows, widths=[25, 75])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--doc', type=Path, required=True)
    parser.add_argument('--lef', type=Path, required=True)
    parser.add_argument('--shapes', type=Path, required=True)
    parser.add_argument('--config', type=Path, required=True)
    parser.add_argument('--pending', type=Path, required=True)
    parser.add_argument('--top-report', type=Path, required=True)
    parser.add_argument('--tile-report', type=Path, required=True)
    parser.add_argument('--netlist', type=Path, action='append', required=True)
    parser.add_argument('--correlation', type=Path, required=True)
    parser.add_argument('--package-timing', type=Path, nargs=2, required=True, metavar=('SS_LOG', 'FF_LOG'))
    parser.add_argument('--crossing', type=Path, nargs=2, required=True, metavar=('SS_LOG', 'FF_LOG'))
    parser.add_argument('--check', action='store_true')
    arguments = parser.parse_args()

    for path in [arguments.lef, arguments.shapes, arguments.config, arguments.pending, arguments.correlation,
                 *arguments.netlist, *arguments.package_timing, *arguments.crossing]:
        if not path.is_file():
            fail(f'no file at {path}')
    top, tile = report(arguments.top_report), report(arguments.tile_report)
    for level, data in (('upb_top', top), ('upb_tile', tile)):
        if data['verdict'] != 'PASS':
            fail(f'the sign-off report of {level} says {data["verdict"]}')
    blocks = {
        'outline': outline(arguments.lef, arguments.shapes),
        'pins': pin_map(arguments.lef),
        'bumps': bumps(arguments.config),
        'drop': ir_drop({'upb_top': top, 'upb_tile': tile}),
        'power': power(top, tile),
        'clocks': clocks(top, tile),
        'chains': scan_chains(arguments.netlist),
        'correlation': arguments.correlation.read_text().rstrip('\n').split('\n'),
        'package': package_timing(arguments.package_timing, top),
        'skew': port_skew(arguments.crossing),
        'pending': pending(arguments.pending),
    }

    text = arguments.doc.read_text()
    seen = set()

    def fill(match):
        name = match.group(1)
        if name not in blocks:
            fail(f'{arguments.doc} has a block {name} that no table fills')
        seen.add(name)
        return '\n'.join([f'.. BEGIN FIGURES {name}', ''] + blocks[name] + ['', f'.. END FIGURES {name}']) + '\n'

    written = BLOCK.sub(fill, text)
    missing = sorted(set(blocks) - seen)
    if missing:
        fail(f'{arguments.doc} has no block for {", ".join(missing)}')
    if arguments.check:
        if written != text:
            print(f'{arguments.doc}: the generated tables differ from what the inputs give; run make integration-doc')
            return 1
        print(f'{arguments.doc}: {len(blocks)} generated tables match their inputs')
        return 0
    arguments.doc.write_text(written)
    print(f'{arguments.doc}: {len(blocks)} tables written')
    return 0


if __name__ == '__main__':
    sys.exit(main())
