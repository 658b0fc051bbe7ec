#!/usr/bin/env python3
# ===========================================================================
# leakage.py : Vt shares and typical leakage of a layout
# ===========================================================================

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

from layout_db import CheckError, PHYSICAL_ONLY, netlist_cells, read_def, read_lef_sizes, vt_class

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
KIT_LIBERTY = os.path.join(PLATFORM, 'lib', 'NLDM', 'asap7sc7p5t_*_*VT_TT_nldm_2*.lib*')
KIT_LEF = os.path.join(PLATFORM, 'lef', 'asap7sc7p5t_28_*_1x_220121a.lef')
FLAVOURS = ('RVT', 'LVT', 'SLVT')


def read_leakage(patterns):
    # Unconditional leakage_power groups of each cell, summed over its
    # supply pins, in the library's unit (pW in the kit)
    files = sorted(path for pattern in patterns for path in glob.glob(pattern))
    if not files:
        raise CheckError('no Liberty files match ' + ' '.join(patterns))
    leakage = {}
    for path in files:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as source:
            text = source.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1pW"?', text)
        if not unit:
            raise CheckError(f'{path}: leakage unit is not 1pW')
        for body in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = body.split(')', 1)[0].strip().strip('"')
            groups = re.findall(r'leakage_power\s*\(\s*\)\s*\{(.*?)\}', body, re.S)
            values = [float(re.search(r'value\s*:\s*([-\d.eE+]+)', group).group(1))
                      for group in groups if 'when' not in group]
            if values:
                leakage[name] = sum(values)
    return leakage


def masters_of(path):
    if path.endswith('.def'):
        return [component.master for component in read_def(path).components.values()]
    return list(netlist_cells(path).values())


def measure(path, leakage, sizes):
    count, area, power = Counter(), Counter(), Counter()
    for master in masters_of(path):
        flavour = vt_class(master)
        if PHYSICAL_ONLY.match(master) or flavour not in FLAVOURS:
            continue
        if master not in leakage:
            raise CheckError(f'{path}: {master} has no leakage at TT')
        if master not in sizes:
            raise CheckError(f'{path}: {master} has no size in the LEF')
        width, height = sizes[master]
        count[flavour] += 1
        area[flavour] += width * height
        power[flavour] += leakage[master]
    if not count:
        raise CheckError(f'{path}: no standard cells of a known flavour')
    return count, area, power


def shares(figures):
    total = sum(figures.values())
    return '  '.join(f'{name} {100.0 * figures[name] / total:5.1f}%' for name in FLAVOURS)


def main():
    parser = argparse.ArgumentParser(description='Vt shares by count and area, and leakage at TT')
    parser.add_argument('layouts', nargs='+', help='LABEL=FILE, a DEF or a netlist')
    parser.add_argument('--liberty', nargs='+', default=[KIT_LIBERTY], help='TT Liberty files or patterns')
    parser.add_argument('--lef', nargs='+', default=[KIT_LEF], help='cell LEF files or patterns')
    parser.add_argument('--max-slvt', type=float, default=32.0, help='percent of cells')
    parser.add_argument('--min-rvt', type=float, default=None, help='percent of cells, after recovery')
    args = parser.parse_args()

    try:
        leakage = read_leakage(args.liberty)
        sizes = read_lef_sizes(sorted(path for pattern in args.lef for path in glob.glob(pattern)))
    except (OSError, CheckError) as error:
        print(f'FAIL  cannot read the kit: {error}')
        print(f'0 passed, {len(args.layouts)} failed')
        return 1

    passed = failed = 0
    totals = {}
    for pair in args.layouts:
        label, _, path = pair.rpartition('=')
        label = label or path
        try:
            count, area, power = measure(path, leakage, sizes)
        except (OSError, CheckError) as error:
            print(f'FAIL  {label}: {error}')
            failed += 1
            continue
        cells = sum(count.values())
        totals[label] = sum(power.values())
        print(f'{label}: {path}, {cells} cells, {sum(area.values()):.1f} um2')
        print(f'  count    {shares(count)}')
        print(f'  area     {shares(area)}')
        print(f'  leakage  {totals[label] / 1e6:.3f} uW at TT, ' +
              ', '.join(f'{name} {power[name] / 1e6:.3f}' for name in FLAVOURS))
        problems = []
        slvt = 100.0 * count['SLVT'] / cells
        rvt = 100.0 * count['RVT'] / cells
        if slvt > args.max_slvt:
            problems.append(f'SLVT {slvt:.1f}% above {args.max_slvt}%')
        if args.min_rvt is not None and rvt < args.min_rvt:
            problems.append(f'RVT {rvt:.1f}% below {args.min_rvt}%')
        if problems:
            print(f'FAIL  {label}: ' + ', '.join(problems))
            failed += 1
        else:
            print(f'pass  {label}')
            passed += 1

    # Each later layout against the first
    labels = list(totals)
    for label in labels[1:]:
        change = 100.0 * (totals[label] - totals[labels[0]]) / totals[labels[0]]
        print(f'{label} against {labels[0]}: leakage {change:+.1f}%')

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
