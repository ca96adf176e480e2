#!/usr/bin/env python3
import argparse
import json
import re
import sys

SUPPLY = r'\.(?:VDD|VSS)\s*\([^)]*\)'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.cells) as handle:
        cells = json.load(handle)

    # taps, fillers and decaps
    removed = 0
    empty = sorted(name for name, cell in cells.items() if cell['kind'] == 'empty')
    if empty:
        pattern = re.compile(rf'^[ \t]*(?:{"|".join(map(re.escape, empty))})[ \t]+\S+[ \t]*\([^;]*\);[ \t]*\n', re.M)
        text, removed = pattern.subn('', text)

    # Supply pins are left unconnected, since the SRAM model has none. A pin followed by
    # another loses its comma, the last one the comma before it.
    text, between = re.subn(SUPPLY + r'\s*,\s*', '', text)
    text, last = re.subn(r',\s*' + SUPPLY + r'(?=\s*\))', '', text)
    text, alone = re.subn(r'\(\s*' + SUPPLY + r'\s*\)', '()', text)

    with open(arguments.out, 'w') as handle:
        handle.write(text)
    print(f'sim_netlist: {removed} cells without function left out, '
          f'{between + last + alone} supply connections removed')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f'sim_netlist: {error}', file=sys.stderr)
        sys.exit(1)
