#!/usr/bin/env python3
# ===========================================================================
# clock_balance.py : clk arrival of tiles and SRAMs against the top
# ===========================================================================

import argparse
import re
import sys

from pending import open_items


def read_groups(text):
    # {(mode, corner): {group: (pins, min, mean, max)}}
    found = {}
    pattern = r'^clock: (\w+) (\w+) (\S+) pins (\d+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+)'
    for mode, corner, group, pins, low, mean, high in re.findall(pattern, text, re.M):
        found.setdefault((mode, corner), {})[group] = (int(pins), float(low), float(mean), float(high))
    return found


def main():
    parser = argparse.ArgumentParser(description='clock balance across the hierarchy')
    parser.add_argument('logs', nargs='+')
    parser.add_argument('--offset', type=float, default=25.0, help='largest gap of a group mean from the top mean, ps')
    parser.add_argument('--insertion', type=float, default=600.0, help='largest insertion delay, ps')
    args = parser.parse_args()

    listed = open_items()
    passed = failed = 0

    def judge(name, good, text):
        nonlocal passed, failed
        if good:
            print(f'pass  {name}: {text}')
            passed += 1
        elif name in listed:
            print(f'open  {name}: {text}, listed as pending ({listed[name]})')
            passed += 1
        else:
            print(f'FAIL  {name}: {text}, not listed as pending')
            failed += 1

    for log in args.logs:
        try:
            found = read_groups(open(log).read())
        except OSError as error:
            print(f'FAIL  {log}: {error}')
            failed += 1
            continue
        if not found:
            print(f'FAIL  {log}: no clock lines')
            failed += 1
            continue
        for (mode, corner), groups in sorted(found.items()):
            if 'top' not in groups or 'sram' not in groups or len(groups) < 3:
                print(f'FAIL  {log}: top, SRAM or tile groups missing')
                failed += 1
                continue
            top_mean = groups['top'][2]
            for group, (pins, low, mean, high) in sorted(groups.items()):
                if group == 'top':
                    continue
                gap = mean - top_mean
                judge(f'clock_balance_{mode}_{corner}_{group}', abs(gap) <= args.offset,
                      f'mean {mean:.1f} ps, {gap:+.1f} ps from the top registers ({pins} pins)')
            latest = max(high for _, _, _, high in groups.values())
            judge(f'clock_insertion_{mode}_{corner}', latest <= args.insertion,
                  f'latest clock pin at {latest:.1f} ps')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
