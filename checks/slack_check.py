#!/usr/bin/env python3
# ===========================================================================
# slack_check.py : placement slack of each level against open items
# ===========================================================================

import argparse
import re
import sys

from pending import open_items


def worst_slack(log):
    text = open(log).read()
    values = [float(v) for v in re.findall(r'^wns max\s+(-?[\d.]+)', text, re.M)]
    if not values:
        raise ValueError(f'{log}: no "wns max" line')
    return values[-1]


def main():
    parser = argparse.ArgumentParser(description='setup slack at placement')
    parser.add_argument('pairs', nargs='+', help='KEY=LOG, with KEY the open-item name')
    args = parser.parse_args()

    listed = open_items()
    passed = failed = 0
    for pair in args.pairs:
        key, _, log = pair.partition('=')
        try:
            slack = worst_slack(log)
        except (OSError, ValueError) as error:
            print(f'FAIL  {key}: {error}')
            failed += 1
            continue
        if slack >= 0.0:
            print(f'pass  {key}: worst setup slack {slack:.1f} ps')
            passed += 1
        elif key in listed:
            print(f'open  {key}: worst setup slack {slack:.1f} ps, listed as pending ({listed[key]})')
            passed += 1
        else:
            print(f'FAIL  {key}: worst setup slack {slack:.1f} ps, not listed as pending')
            failed += 1
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
