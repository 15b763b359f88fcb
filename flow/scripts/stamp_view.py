#!/usr/bin/env python3
import re
import sys
from pathlib import Path

COMMENT = {'.lib': ('/* ', ' */'), '.sdc': ('# ', '')}


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: stamp_view.py RAW OUT GENERATOR')
    raw, out, generator = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if out.suffix not in COMMENT:
        sys.exit(f'stamp_view: no comment syntax known for {out.suffix}')
    lines = raw.read_text().split('\n')
    if 'generated-by:' not in lines[0]:
        sys.exit(f'stamp_view: the first line of {raw} names no generator')
    opening, closing = COMMENT[out.suffix]

    # The writer's own remarks go with its stamp; what the file means is in the integration notes.
    body = lines[1:]
    if out.suffix == '.lib':
        body = [line for line in body if not re.fullmatch(r'\s*/\*.*\*/\s*', line)]

    # The writer names the slow corner's library on each driving cell, which no fast session has.
    if out.suffix == '.sdc':
        body = [re.sub(r'^(set_driving_cell) -library \S+ ', r'\1 ', line) for line in body]
    out.write_text('\n'.join([f'{opening}generated-by: {generator}{closing}'] + body))


if __name__ == '__main__':
    main()
