#!/usr/bin/env python3
import argparse
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('#'):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    # own rows have no colon: flow_<check>_<level>
    wanted = f'flow_{check}_{level}'
    return wanted if wanted in keys else None


def main():
    parser = argparse.ArgumentParser(description='hold a routed level to zero router violations and no negative slack')
    parser.add_argument('--level', required=True)
    parser.add_argument('--figures', required=True, help="the flow's final figures report")
    parser.add_argument('--drc', required=True, help="the router's violation report")
    parser.add_argument('--pending', required=True)
    args = parser.parse_args()

    results = []

    # slack at both corners
    slack_line = re.compile(r'^\S+ (slow|fast) (setup|hold): worst slack (-?[0-9.]+) ps, tns (-?[0-9.]+) ps$')
    found = {}
    try:
        with open(args.figures) as handle:
            for line in handle:
                match = slack_line.match(line.strip())
                if match:
                    found[(match.group(1), match.group(2))] = float(match.group(3))
    except OSError as error:
        results.append(('figures', False, f'cannot read {args.figures}: {error}'))
    keys = pending_keys(args.pending)
    for corner in ('slow', 'fast'):
        for kind in ('setup', 'hold'):
            if (corner, kind) not in found:
                results.append((f'{kind}_{corner}', False, 'no figure in the report'))
                continue
            slack = found[(corner, kind)]
            key = listed(keys, args.level, 'slack')
            good = slack >= 0 or key is not None
            note = f'worst slack {slack:.2f} ps' + (f', listed as {key}' if slack < 0 and key else '')
            results.append((f'{kind}_{corner}', good, note))

    # router violations
    try:
        with open(args.drc) as handle:
            text = handle.read()
        count = len(re.findall(r'^violation type', text, re.MULTILINE))
        key = listed(keys, args.level, 'routing')
        good = count == 0 or key is not None
        results.append(('router_violations', good, f'{count} violations' + (f', listed as {key}' if count and key else '')))
    except OSError as error:
        results.append(('router_violations', False, f'cannot read {args.drc}: {error}'))

    passed = sum(1 for result in results if result[1])
    failed = len(results) - passed
    for name, good, note in results:
        print(f'{"PASS" if good else "FAIL"}  {name}: {note}')
    print(f'{args.level} flow result: {passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
