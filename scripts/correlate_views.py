#!/usr/bin/env python3
"""Sets the top's Liberty arcs beside flat timing of the same paths, as an RST table.

For each port the flat figure is the arc that the flat path implies, between the port and the
clock port, without the drivers that the SDC puts on both and without clock uncertainty: for an
input the data delay plus the library setup time less the capture clock's latency (hold alike,
the other way round), for an output the arrival at the port less the clock's at its port. The
Liberty arc is read at the slews of that path at the two ports, and at the port's load in the
SDC with the pin's own capacitance. Of the rising and falling edges the table gives the one that binds in flat timing.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

MARK = re.compile(r'^FLAT port (\S+) (rise|fall) (max|min)$')
CHECKS = {('input', 'max'): ('setup', 'setup_rising'), ('input', 'min'): ('hold', 'hold_rising'),
          ('output', 'max'): ('clock to output, late', 'rising_edge'),
          ('output', 'min'): ('clock to output, early', 'rising_edge')}


def fail(message):
    sys.exit(f'correlate_views: {message}')


def flat_paths(path):
    """{(port, edge, delay): path} from the JSON reports of a flat timing log."""
    lines = path.read_text(errors='replace').splitlines()
    found = {}
    index = 0
    while index < len(lines):
        mark = MARK.match(lines[index])
        index += 1
        if not mark:
            continue
        while index < len(lines) and not lines[index].startswith('{"checks"'):
            if MARK.match(lines[index]):
                break
            index += 1
        start = index
        depth = 0
        while index < len(lines):
            depth += lines[index].count('[') - lines[index].count(']')
            index += 1
            if depth <= 0:
                break
        text = '\n'.join(lines[start:index]) + '\n}'
        try:
            checks = json.loads(text)['checks']
        except (ValueError, KeyError):
            fail(f'{path}: unread report after "{mark.group(0)}"')
        if checks:
            found[mark.groups()] = checks[0]
    return found


def flat_figure(check, direction, delay):
    """The arc in ps, the clock slew at its port and the data slew at the port."""
    ps = 1e12
    if direction == 'input':
        source = check['source_path']
        target = check['target_clock_path']
        data = (check['data_arrival_time'] - source[0]['arrival']) * ps
        clock = (target[-1]['arrival'] - target[0]['arrival']) * ps
        # The report's margin is the setup time, but the hold time negated.
        margin = check['margin'] * ps
        arc = data + margin - clock if delay == 'max' else clock - margin - data
        return arc, target[0]['slew'] * ps, source[0]['slew'] * ps
    clock_path = check['source_clock_path']
    arc = (check['source_path'][-1]['arrival'] - clock_path[0]['arrival']) * ps
    return arc, clock_path[0]['slew'] * ps, None


def liberty_arc(pins, table_templates, port, kind, edge, delay, clock, clock_slew, data_slew, load):
    groups = [group for group in pins[port].children('timing')
              if group.attributes.get('timing_type') == kind and group.attributes.get('related_pin') == clock]
    if kind == 'rising_edge':
        # The early times stand in the group with an sdf_cond.
        groups = [group for group in groups if ('sdf_cond' in group.attributes) == (delay == 'min')]
        table = f'cell_{edge}'
    else:
        table = f'{edge}_constraint'
    tables = [child for group in groups for child in group.children(table)]
    if len(tables) != 1:
        fail(f'{port}: {len(tables)} {table} tables of {kind} against {clock}')
    return liberty.Table(tables[0], table_templates).at(
        related_pin_transition=clock_slew, constrained_pin_transition=data_slew,
        input_net_transition=clock_slew, total_output_net_capacitance=load)


def sdc_loads(path):
    loads = {}
    for value, port in re.findall(r'^set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{([^}]+)\}\]', path.read_text(), re.M):
        loads[port] = float(value)
    if not loads:
        fail(f'{path} sets no load')
    return loads


def sdc_derates(path):
    """The early and late derates that the SDC sets on every cell and net."""
    text = path.read_text()
    found = {}
    for side in ('early', 'late'):
        match = re.search(rf'^set_timing_derate\s+-{side}\s+([\d.]+)\s*$', text, re.M)
        if not match:
            fail(f'{path} sets no {side} derate on every cell and net')
        found[side] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--corner', nargs=3, action='append', metavar=('NAME', 'FLAT_LOG', 'LIB'), required=True)
    parser.add_argument('--sdc', type=Path, required=True, help='the written functional SDC, for the loads')
    parser.add_argument('--top', default='upb_top')
    parser.add_argument('--run', required=True, help='the layout that the figures come from')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('ports', nargs='+')
    arguments = parser.parse_args()

    loads = sdc_loads(arguments.sdc)
    derates = sdc_derates(arguments.sdc)
    corners = []
    for name, log, lib_path in arguments.corner:
        for path in (Path(log), Path(lib_path)):
            if not path.is_file():
                fail(f'no file at {path}')
        library = liberty.parse(Path(lib_path).read_text())
        corners.append((name, flat_paths(Path(log)), liberty.cell_pins(library, arguments.top),
                        liberty.templates(library)))

    rows = []
    spread = {'input': [], 'output': []}
    for port in arguments.ports:
        directions = {corner[2][port].attributes.get('direction') for corner in corners if port in corner[2]}
        if len(directions) != 1:
            fail(f'{port} is not a port of every view')
        direction = directions.pop()
        for delay in ('max', 'min'):
            label, kind = CHECKS[(direction, delay)]
            row = [port, label]
            for name, paths, pins, table_templates in corners:
                found = [(edge, paths[(port, edge, delay)]) for edge in ('rise', 'fall') if (port, edge, delay) in paths]
                if not found:
                    fail(f'{port}: no {delay} path in the flat log of {name}')
                figures = [(edge, check, *flat_figure(check, direction, delay)) for edge, check in found]
                # Setup, hold and late output times bind at their largest, early output times at their least.
                pick = min if (direction, delay) == ('output', 'min') else max
                edge, check, flat, clock_slew, data_slew = pick(figures, key=lambda item: item[2])
                clock = check['target_clock' if direction == 'input' else 'source_clock']
                load = None
                if direction == 'output':
                    if port not in loads:
                        fail(f'{port} has no load in {arguments.sdc}')
                    # The output pin's capacitance is the block's own wire, which a timer adds to the load.
                    load = loads[port] + float(pins[port].attributes.get('capacitance', 0))
                view = liberty_arc(pins, table_templates, port, kind, edge, delay, clock, clock_slew, data_slew, load)
                row += [f'{view:.1f}', f'{flat:.1f}', f'{flat - view:+.1f}']
                if direction == 'input':
                    spread['input'].append(flat - view)
                else:
                    spread['output'].append(flat - view * derates['late' if delay == 'max' else 'early'])
            rows.append(row)

    header = ['port', 'arc']
    for name, *_ in corners:
        header += [f'{name} view', f'{name} flat', f'{name} flat - view']
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {cell}' for cell in row[1:]]
    lines.append('')
    lines.append(f'Figures in ps, from the layout of {arguments.run}.')
    if spread['input']:
        lines.append(f'Flat timing less the view is {min(spread["input"]):+.1f} to {max(spread["input"]):+.1f} ps '
                     f'on the inputs\' arcs.')
    if spread['output']:
        lines.append(f'With the clock-to-output arcs derated by {derates["late"]:.2f} (late) and '
                     f'{derates["early"]:.2f} (early), it is {min(spread["output"]):+.1f} to '
                     f'{max(spread["output"]):+.1f} ps on the outputs.')
    arguments.out.write_text('\n'.join(lines) + '\n')
    for row in rows:
        print('  '.join(f'{cell:>24}' if index < 2 else f'{cell:>8}' for index, cell in enumerate(row)))
    print('\n'.join(lines[-2:]))
    print(f'correlate_views: {len(rows)} arcs of {len(arguments.ports)} ports written to {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
