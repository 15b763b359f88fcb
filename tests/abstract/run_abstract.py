#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), '..', '..', 'flow', 'scripts', 'abstract_pins.py')

HEAD = """MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.000 9.916 1.024 10.000 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.096 9.916 1.120 10.000 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.000 5.000 10.000 5.288 ;
    END
  END VDD
  OBS
      LAYER M5 ;
"""
TAIL = """  END
END blk
"""

CASES = {
    # name: (obstruction lines, expected exit status, text the output must hold, text it must not)
    'copy_and_stub': (['        RECT  1.000 9.916 1.024 10.000 ;', '        RECT  1.000 9.869 1.024 10.000 ;',
                       '        RECT  1.048 9.000 1.072 9.800 ;', '      LAYER M6 ;',
                       '        RECT  0.000 5.000 0.500 5.288 ;'],
                      0, ['RECT  1.000 9.869 1.024 10.000 ;\n    END\n  END a', 'RECT  1.048 9.000 1.072 9.800',
                          'RECT  0.000 5.000 0.500 5.288'], ['OBS\n      LAYER M5 ;\n        RECT  1.000']),
    'two_pins': (['        RECT  1.000 9.900 1.120 9.916 ;'], 1, [], []),
    'block_sized': (['        RECT  0.500 0.500 9.500 9.916 ;'], 1, [], []),
    'polygon': (['        POLYGON  1.0 1.0 2.0 1.0 2.0 2.0 ;'], 1, [], []),
}


def run(name, obstruction, status, holds, lacks):
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, 'raw.lef')
        out = os.path.join(folder, 'out.lef')
        with open(raw, 'w') as handle:
            handle.write(HEAD + '\n'.join(obstruction) + '\n' + TAIL)
        result = subprocess.run([sys.executable, SCRIPT, raw, out], capture_output=True, text=True)
        problems = []
        if result.returncode != status:
            problems.append(f'exit {result.returncode}, expected {status}: {result.stdout}{result.stderr}')
        elif status == 0:
            text = open(out).read()
            problems += [f'missing "{item}"' for item in holds if item not in text]
            problems += [f'still holds "{item}"' for item in lacks if item in text]
        print(f'{"PASS" if not problems else "FAIL"} {name}' + ''.join(f'\n  {p}' for p in problems))
        return not problems


def main():
    results = [run(name, *case) for name, case in CASES.items()]
    if not all(results):
        sys.exit(f'abstract cases: {results.count(False)} of {len(results)} failed')
    print(f'abstract cases: all {len(results)} passed')


if __name__ == '__main__':
    main()
