#!/usr/bin/env python3
import argparse
import re
import sys

# physical-only cells of the kit, which are not counted
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
KIT_CELL = re.compile(r'^(\S+)_ASAP7_75t_(R|L|SL)$')


def count(path):
    cells = 0
    fast = 0
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'COMPONENTS':
                in_components = True
            elif words[0] == 'END' and len(words) > 1 and words[1] == 'COMPONENTS':
                return cells, fast
            elif in_components and words[0] == '-' and len(words) >= 3:
                match = KIT_CELL.match(words[2])
                if not match or PHYSICAL.match(match.group(1)):
                    continue
                cells += 1
                if match.group(2) == 'SL':
                    fast += 1
    sys.exit(f'{path}: no complete COMPONENTS section')


def main():
    parser = argparse.ArgumentParser(description='hold a layout to the SLVT share of the specification')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--limit-pct', type=float, required=True)
    args = parser.parse_args()

    cells, fast = count(args.def_file)
    if cells == 0:
        sys.exit(f'{args.def_file}: no cell of the kit')
    share = 100.0 * fast / cells
    good = share <= args.limit_pct
    print(f'{"PASS" if good else "FAIL"}  slvt_share: {fast} of {cells} cells ({share:.1f}%), at most {args.limit_pct:g}%')
    return 0 if good else 1


if __name__ == '__main__':
    sys.exit(main())
