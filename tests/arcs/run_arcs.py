#!/usr/bin/env python3
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / 'scripts' / 'check_arcs.py'
CASES = ROOT / 'tests' / 'cases' / 'arcs'
DOMAINS = ['--domain', 'clk_a+clk_b=test', '--domain', 'clk_a=a_*', '--domain', 'clk_b=b_*,tied']

HOLD_OF_A_IN = '''      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("10, 12", \\
                 "11, 13");
        }
        fall_constraint(template_1) {
          values("10, 12", \\
                 "11, 13");
        }
      }
'''


def drop_hold(text):
    """The first hold arc, which is a_in's, taken out."""
    return text.replace(HOLD_OF_A_IN, '', 1)


def output_on_other_clock(text):
    head, tail = text.split('pin("b_out[0]")', 1)
    return head + 'pin("b_out[0]")' + tail.replace('related_pin : "clk_b"', 'related_pin : "clk_a"', 2)


def drop_test_on_b(text):
    head, tail = text.split('pin("test")', 1)
    body, rest = tail.split('pin("tied")', 1)
    body = body.replace('related_pin : "clk_b";\n        timing_type : setup_rising;',
                        'related_pin : "clk_a";\n        timing_type : setup_rising;')
    return head + 'pin("test")' + body + 'pin("tied")' + rest


def drop_pin(text):
    start = text.index('    pin("a_out")')
    end = text.index('    pin("test")')
    return text[:start] + text[end:]


def arc_on_tied(text):
    """a_out's late clock-to-output arc, copied into the tied output."""
    output = text.index('pin("a_out")')
    first = text.index('      timing() {', output)
    timing = text[first:text.index('\n      }\n', first) + len('\n      }\n')]
    tied = text.index('pin("tied")')
    close = text.index('\n    }\n', tied) + 1
    return text[:close] + timing + text[close:]


CASES_RUN = {
    # name: (edit of the view, domains in place of the usual ones, exit status, text the output must hold)
    'good': (None, None, 0, 'mini.lib: 7 ports have their arcs against their own clocks'),
    'hold_removed': (drop_hold, None, 1, 'a_in: no hold_rising against clk_a'),
    'wrong_clock': (output_on_other_clock, None, 1, 'b_out[0]: arcs against clk_a, outside its domain clk_b'),
    'one_clock_of_two': (drop_test_on_b, None, 1, 'test: no setup_rising against clk_b'),
    'port_missing': (drop_pin, None, 1, 'a_out: not in the view'),
    'tied_with_arc': (arc_on_tied, None, 1, 'tied: tied in the netlist, yet has arcs'),
    'no_domain': (None, ['--domain', 'clk_a=q_*'], 1, 'no domain names it'),
}


def run(name, edit, domains, status, expected):
    text = (CASES / 'mini.lib').read_text()
    with tempfile.TemporaryDirectory() as folder:
        lib = Path(folder) / 'mini.lib'
        changed = edit(text) if edit else text
        problems = []
        if edit and changed == text:
            problems.append('the edit changed nothing')
        lib.write_text(changed)
        result = subprocess.run([sys.executable, str(CHECK), '--netlist', str(CASES / 'mini.v'), '--top', 'mini',
                                 '--clock', 'clk_a', '--clock', 'clk_b', *(domains or DOMAINS), str(lib)],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode != status:
            problems.append(f'exit {result.returncode}, expected {status}')
        if expected not in output:
            problems.append(f'no "{expected}" in the output')
        print(f'{"PASS" if not problems else "FAIL"} {name}' + ''.join(f'\n  {p}' for p in problems)
              + (f'\n  {output.strip()}' if problems else ''))
        return not problems


def main():
    results = [run(name, *case) for name, case in CASES_RUN.items()]
    failed = results.count(False)
    print(f'arc check cases: {len(results) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
