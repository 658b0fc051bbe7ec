#!/usr/bin/env python3
# ===========================================================================
# slack_check.py : layout slack and router markers against open items
# ===========================================================================

import argparse
import re
import sys

from pending import open_items

# Figures read from a stage log, by the suffix of the key
#   _wns    placement: the last "wns max" line
#   _final  final database: "final: CORNER max|min slack X" for each corner,
#           or "timing: CORNER setup X ps (...), hold Y ps (...)"
#   _route  detailed route: "route: N violations left by the router", or
#           "route: N router violations"
#   _flat   flat timing: "flat: MODE CORNER max|min slack X"


def read_figures(kind, text):
    figures = {}
    if kind == 'wns':
        values = re.findall(r'^wns max\s+(-?[\d.]+)', text, re.M)
        if values:
            figures['setup'] = float(values[-1])
    elif kind == 'final':
        for corner, check, value in re.findall(r'^final: (\w+) (max|min) slack (-?[\d.]+)', text, re.M):
            figures[f'{corner}_{"setup" if check == "max" else "hold"}'] = float(value)
        for corner, setup, hold in re.findall(
                r'^timing: (slow|fast) setup (-?[\d.]+) ps \([^)]*\), hold (-?[\d.]+) ps', text, re.M):
            figures[f'{corner}_setup'] = float(setup)
            figures[f'{corner}_hold'] = float(hold)
    elif kind == 'route':
        values = re.findall(r'^route: (\d+) (?:violations left by the router|router violations)', text, re.M)
        if values:
            figures['violations'] = -float(values[-1])
    elif kind == 'flat':
        for mode, corner, check, value in re.findall(r'^flat: (\w+) (\w+) (max|min) slack (-?[\d.]+)', text, re.M):
            name = f'{mode}_{corner}_{"setup" if check == "max" else "hold"}'
            figures[name] = min(figures.get(name, float(value)), float(value))
    else:
        raise ValueError(f'unknown kind {kind}')
    if not figures:
        raise ValueError(f'no {kind} figures')
    return figures


def main():
    parser = argparse.ArgumentParser(description='layout slack and router markers')
    parser.add_argument('pairs', nargs='+', help='KEY=LOG; the key ends in _wns, _final, _route or _flat')
    args = parser.parse_args()

    listed = open_items()
    passed = failed = 0
    for pair in args.pairs:
        key, _, log = pair.partition('=')
        kind = key.rsplit('_', 1)[-1]
        try:
            figures = read_figures(kind, open(log).read())
        except (OSError, ValueError) as error:
            print(f'FAIL  {key}: {error}')
            failed += 1
            continue
        for item, value in sorted(figures.items()):
            name = key if kind in ('wns', 'route') else f'{key}_{item}'
            shown = f'{-value:.0f} router violations' if kind == 'route' else f'{item} slack {value:.1f} ps'
            if value >= 0.0:
                print(f'pass  {name}: {shown}')
                passed += 1
            elif name in listed:
                print(f'open  {name}: {shown}, listed as pending ({listed[name]})')
                passed += 1
            else:
                print(f'FAIL  {name}: {shown}, not listed as pending')
                failed += 1
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
