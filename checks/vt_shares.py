#!/usr/bin/env python3
# ===========================================================================
# vt_shares.py : threshold flavour shares of a netlist or layout
# ===========================================================================

import argparse
import re
import sys
from collections import Counter

from layout_db import CheckError, PHYSICAL_ONLY, netlist_cells, read_def, vt_class


def shares(path):
    # A stage log gives its last "vt:" line, in tenths of a percent
    if path.endswith('.log'):
        lines = re.findall(r'^vt: RVT ([\d.]+)%, LVT ([\d.]+)%, SLVT ([\d.]+)%', open(path).read(), re.M)
        if not lines:
            raise CheckError(f'{path}: no vt line')
        rvt, lvt, slvt = (round(10 * float(value)) for value in lines[-1])
        return Counter(RVT=rvt, LVT=lvt, SLVT=slvt), rvt + lvt + slvt

    if path.endswith('.def'):
        masters = [c.master for c in read_def(path).components.values()]
    else:
        masters = list(netlist_cells(path).values())

    counts = Counter()
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            continue
        flavour = vt_class(master)
        if flavour is not None:
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f'{path}: no standard cells of a known flavour')
    return counts, total


def main():
    parser = argparse.ArgumentParser(description='Vt shares of logic cells')
    parser.add_argument('files', nargs='+')
    parser.add_argument('--max-slvt', type=float, default=32.0, help='percent')
    parser.add_argument('--min-rvt', type=float, default=None, help='percent, after recovery')
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        try:
            counts, total = shares(path)
        except (OSError, CheckError) as error:
            print(f'FAIL {path}: {error}')
            failed += 1
            continue
        parts = '  '.join(f'{name} {100.0 * counts[name] / total:5.1f}%' for name in ('RVT', 'LVT', 'SLVT', 'SRAM') if counts[name])
        size = 'stage log' if path.endswith('.log') else f'{total} cells'
        print(f'{path}: {size}  {parts}')
        slvt = 100.0 * counts['SLVT'] / total
        rvt = 100.0 * counts['RVT'] / total
        if slvt > args.max_slvt:
            print(f'FAIL {path}: SLVT {slvt:.1f}% above {args.max_slvt}%')
            failed += 1
        if args.min_rvt is not None and rvt < args.min_rvt:
            print(f'FAIL {path}: RVT {rvt:.1f}% below {args.min_rvt}%')
            failed += 1
    print(f'{len(args.files) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
