#!/usr/bin/env python3
# ===========================================================================
# spares.py : spare cell clusters of a layout and their list
# ===========================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter

import numpy

from layout_db import CheckError, PHYSICAL_ONLY, read_def, read_lef_macros, vt_class

# Targets
MAX_DISTANCE_UM  = 25.0
MAX_AREA_PERCENT = 3.0

# Names and cell families
SPARE_PREFIX = 'spare_'
SPARE_NAME   = re.compile(r'^spare_(\d{2,})_([a-z]+\d*)$')
TIE_CELL     = re.compile(r'^TIE(LO|HI)')
FLOP         = re.compile(r'^(ASYNC_)?S?DF')
SCAN_FLOP    = re.compile(r'^SDF')
BUFFER       = re.compile(r'^(BUF|HB)')
CLOCK_CELL   = re.compile(r'^(BUF|HB|INV|ICG)')
CHAIN_END    = 'scan_out'

# One registered control bit: a flop, a 2:1 mux with its select
# inverter, gates for the enable terms, a driver and a constant
CLUSTER_MIX = [
    ('SDFH', re.compile(r'^SDFH'), 1),
    ('AO22', re.compile(r'^AO22x'), 1),
    ('INV', re.compile(r'^INVx'), 2),
    ('AND4', re.compile(r'^AND4x'), 1),
    ('OR4', re.compile(r'^OR4x'), 1),
    ('BUF x4+', re.compile(r'^BUFx([4-9]|[1-9]\d)'), 1),
    ('TIE', TIE_CELL, 1),
]

# Database orientation names as DEF writes them
DEF_ORIENT = {'R0': 'N', 'R90': 'W', 'R180': 'S', 'R270': 'E',
              'MY': 'FN', 'MYR90': 'FE', 'MX': 'FS', 'MXR90': 'FW'}
TURNED = ('E', 'W', 'FE', 'FW')

# Same location within half a list digit
LOCATION_TOLERANCE_UM = 0.0005

# Cells measured at once, which bounds the distance table's memory
CHUNK = 4096


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text, details=()):
        if condition:
            self.passed += 1
            print(f'pass  {text}')
        else:
            self.failed += 1
            print(f'FAIL  {text}')
            for line in details[:5]:
                print(f'        {line}')
            if len(details) > 5:
                print(f'        and {len(details) - 5} more')


def reason(error):
    # A check's own verdict reads plainly, anything else with its type
    if isinstance(error, CheckError):
        return str(error)
    return f'{type(error).__name__}: {error}'


def lef_files(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            raise CheckError(f'no LEF matches {pattern}')
        files += found
    return files


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

class Layout:
    def __init__(self, path, macros, with_nets=True):
        self.path = path
        self.macros = macros
        self.db = read_def(path, with_nets=with_nets)
        self.components = self.db.components
        self.nets = self.db.nets

        # Every entry read
        declared = self.db.declared.get('COMPONENTS')
        if declared != len(self.components):
            raise CheckError(f'{path}: COMPONENTS declares {declared}, {len(self.components)} read')
        if with_nets:
            if 'NETS' not in self.db.declared:
                raise CheckError(f'{path}: no NETS section')
            if self.db.declared['NETS'] != len(self.nets):
                raise CheckError(f'{path}: NETS declares {self.db.declared["NETS"]}, {len(self.nets)} read')
            if not self.nets:
                raise CheckError(f'{path}: no nets')

        unknown = sorted({c.master for c in self.components.values() if c.master not in macros})
        if unknown:
            raise CheckError(f'{path}: no LEF macro for {len(unknown)} cells, such as {unknown[0]}')

        # Spares by cluster
        self.spares = {}
        self.clusters = {}
        for name, component in self.components.items():
            if not name.startswith(SPARE_PREFIX):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                raise CheckError(f'{path}: spare name {name} is not spare_NN_KIND')
            cluster = f'{SPARE_PREFIX}{match.group(1)}'
            self.spares[name] = cluster
            self.clusters.setdefault(cluster, []).append(name)

        # Net of each pin
        self.pin_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net

    def box(self, name):
        component = self.components[name]
        macro = self.macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in TURNED:
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    def area(self, name):
        macro = self.macros[self.components[name].master]
        return macro.width * macro.height

    def cluster_centres(self):
        names = sorted(self.clusters)
        centres = []
        for cluster in names:
            boxes = [self.box(name) for name in self.clusters[cluster]]
            x0 = min(box[0] for box in boxes)
            y0 = min(box[1] for box in boxes)
            x1 = max(box[2] for box in boxes)
            y1 = max(box[3] for box in boxes)
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
        return names, numpy.array(centres, dtype=float).reshape(-1, 2)

    def is_driver(self, instance, pin):
        if instance == 'PIN':
            port = self.db.pins.get(pin)
            return port is not None and port.direction == 'INPUT'
        direction = self.macros[self.components[instance].master].pins.get(pin, '')
        return direction.startswith('OUTPUT') or direction == 'INOUT'

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, []) if self.is_driver(instance, pin)]

    def master(self, instance):
        return self.components[instance].master if instance in self.components else ''

    def describe(self, instance, pin):
        if instance == 'PIN':
            return f'port {pin}'
        return f'{instance}/{pin} ({self.master(instance)})'


def spare_records(layout):
    # instance: (cell, x, y, orient, status)
    records = {}
    for name in layout.spares:
        component = layout.components[name]
        records[name] = (component.master, component.x, component.y, component.orient, component.status)
    return records


def core_cells(layout):
    return [name for name, component in layout.components.items()
            if layout.macros[component.master].kind.split()[:1] == ['CORE']]


def nearest_two(points, centres):
    # Nearest cluster of each point, its Manhattan distance and the
    # distance to the next nearest (infinite with one cluster)
    count = len(points)
    nearest = numpy.zeros(count, dtype=int)
    first = numpy.zeros(count)
    second = numpy.full(count, numpy.inf)
    for start in range(0, count, CHUNK):
        block = points[start:start + CHUNK]
        distance = (numpy.abs(block[:, None, 0] - centres[None, :, 0]) +
                    numpy.abs(block[:, None, 1] - centres[None, :, 1]))
        index = numpy.argmin(distance, axis=1)
        rows = numpy.arange(len(block))
        nearest[start:start + CHUNK] = index
        first[start:start + CHUNK] = distance[rows, index]
        if centres.shape[0] > 1:
            distance[rows, index] = numpy.inf
            second[start:start + CHUNK] = distance.min(axis=1)
    return nearest, first, second


def measure_cells(layout):
    names = [name for name in core_cells(layout) if layout.components[name].placed]
    points = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                          for box in map(layout.box, names)], dtype=float).reshape(-1, 2)
    return names, points


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_coverage(layout, report):
    cells = core_cells(layout)
    unplaced = [name for name in cells if not layout.components[name].placed]
    names, points = measure_cells(layout)
    clusters, centres = layout.cluster_centres()
    if not clusters:
        raise CheckError('no spare clusters')
    if not names:
        raise CheckError('no placed core cells')
    nearest, distance, _ = nearest_two(points, centres)
    worst = int(numpy.argmax(distance))
    beyond = numpy.flatnonzero(distance > MAX_DISTANCE_UM)
    text = (f'coverage: {len(cells)} core cells, {len(beyond)} beyond {MAX_DISTANCE_UM} um of a cluster; '
            f'worst {names[worst]} at {distance[worst]:.2f} um from {clusters[nearest[worst]]}')
    details = [f'{names[i]} at {distance[i]:.2f} um from {clusters[nearest[i]]}'
               for i in beyond[numpy.argsort(-distance[beyond])]]
    if unplaced:
        text += f', {len(unplaced)} unplaced'
        details = [f'{name} is not placed' for name in unplaced] + details
    report.check(len(beyond) == 0 and not unplaced, text, details)


def check_area(layout, report):
    logic = 0.0
    for name in core_cells(layout):
        component = layout.components[name]
        kind = layout.macros[component.master].kind
        if kind in ('CORE SPACER', 'CORE WELLTAP') or PHYSICAL_ONLY.match(component.master):
            continue
        logic += layout.area(name)
    if not layout.spares:
        raise CheckError('no spare cells')
    if not logic:
        raise CheckError('no logic cells')
    spare = sum(layout.area(name) for name in layout.spares)
    share = 100.0 * spare / logic
    report.check(share <= MAX_AREA_PERCENT,
                 f'area: {len(layout.spares)} spares in {len(layout.clusters)} clusters, {spare:.2f} um2, '
                 f'{share:.2f}% of {logic:.1f} um2 of logic cells (at most {MAX_AREA_PERCENT}%)')


def check_mix(layout, report):
    if not layout.clusters:
        raise CheckError('no spare clusters')
    mixes = Counter()
    details = []
    for cluster in sorted(layout.clusters):
        masters = [layout.master(name) for name in layout.clusters[cluster]]
        mixes[tuple(sorted(Counter(masters).items()))] += 1
        for label, pattern, need in CLUSTER_MIX:
            found = sum(1 for master in masters if pattern.match(master))
            if found < need:
                details.append(f'{cluster} has {found} {label}, needs {need}')
    common, count = mixes.most_common(1)[0]
    mix = ', '.join(f'{number} {master}' for master, number in common)
    text = f'mix: {count} of {len(layout.clusters)} clusters hold {mix}'
    if len(mixes) > 1:
        text += f'; {len(mixes) - 1} other mixes'
    report.check(not details, text, details)


def chain_ends(layout, net, depth=0):
    # Loads of a flop output, followed through buffers
    ends = []
    for instance, pin in layout.nets.get(net, []):
        if layout.is_driver(instance, pin):
            continue
        master = layout.master(instance)
        if instance != 'PIN' and BUFFER.match(master) and depth < 32:
            outputs = [p for p, d in layout.macros[master].pins.items() if d.startswith('OUTPUT')]
            following = [layout.pin_net.get((instance, p)) for p in outputs]
            following = [n for n in following if n]
            if not following:
                ends.append((instance, pin))
            for next_net in following:
                ends += chain_ends(layout, next_net, depth + 1)
        else:
            ends.append((instance, pin))
    return ends


def is_chain_end(layout, instance, pin):
    if instance == 'PIN':
        return pin.startswith(CHAIN_END)
    if instance.startswith(CHAIN_END):
        return True
    return pin == 'SI' and bool(SCAN_FLOP.match(layout.master(instance)))


def check_ties(layout, report):
    if not layout.spares:
        raise CheckError('no spare cells')
    tied = open_outputs = chained = 0
    details = []
    for name in sorted(layout.spares):
        cluster = layout.spares[name]
        master = layout.master(name)
        flop = bool(FLOP.match(master))
        if TIE_CELL.match(master):
            continue
        for pin, direction in sorted(layout.macros[master].pins.items()):
            net = layout.pin_net.get((name, pin))
            if direction == 'INPUT':
                if flop and pin in ('CLK', 'SE'):
                    continue
                if net is None:
                    details.append(f'{name}/{pin} floating')
                    continue
                drivers = layout.drivers(net)
                if not drivers:
                    details.append(f'{name}/{pin} on {net}, which has no driver')
                    continue
                if flop and pin == 'SI':
                    if any(TIE_CELL.match(layout.master(instance)) for instance, _ in drivers):
                        details.append(f'{name}/SI tied off on {net}, not in a scan chain')
                    continue
                own_tie = [instance for instance, _ in drivers
                           if layout.spares.get(instance) == cluster and TIE_CELL.match(layout.master(instance))]
                if len(drivers) != 1 or not own_tie:
                    details.append(f'{name}/{pin} on {net}, driven by '
                                   + ', '.join(layout.describe(*driver) for driver in drivers)
                                   + f', not a tie cell of {cluster}')
                    continue
                tied += 1
            elif direction.startswith('OUTPUT'):
                others = [p for p in layout.nets.get(net, []) if p != (name, pin)]
                if flop:
                    ends = chain_ends(layout, net) if net else []
                    wrong = [end for end in ends if not is_chain_end(layout, *end)]
                    if not ends:
                        details.append(f'{name}/{pin} drives nothing, not in a scan chain')
                    for end in wrong:
                        details.append(f'{name}/{pin} reaches {layout.describe(*end)}, which is not a scan input')
                    if ends and not wrong:
                        chained += 1
                elif others:
                    details.append(f'{name}/{pin} is not open, {net} reaches {layout.describe(*others[0])}'
                                   + (f' and {len(others) - 1} more pins' if len(others) > 1 else ''))
                else:
                    open_outputs += 1
    report.check(not details,
                 f'ties: {tied} spare inputs on their own cluster\'s tie cell, {open_outputs} gate outputs open, '
                 f'{chained} flop outputs in scan chains; {len(details)} faults', details)


def trace_root(layout, net, follow, limit=64):
    # Walks up the drivers of a net through the cells that follow matches.
    # Gives the port reached, or what stopped the walk, and the cells passed.
    passed = 0
    for _ in range(limit):
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return f'{net} with {len(drivers)} drivers', passed
        instance, pin = drivers[0]
        if instance == 'PIN':
            return pin, passed
        master = layout.master(instance)
        if not follow.match(master):
            return layout.describe(instance, pin), passed
        inputs = [p for p, d in layout.macros[master].pins.items() if d == 'INPUT']
        source = 'CLK' if 'CLK' in inputs else ('A' if 'A' in inputs else None)
        net = layout.pin_net.get((instance, source)) if source else None
        if net is None:
            return f'{instance} with no input net', passed
        passed += 1
    return f'{net} past {limit} cells', passed


def check_flop_pin(layout, report, pin, port, follow, label):
    flops = sorted(name for name in layout.spares if FLOP.match(layout.master(name)))
    if not flops:
        raise CheckError('no spare flops')
    with_flops = spares_only = 0
    depth = 0
    details = []
    for name in flops:
        net = layout.pin_net.get((name, pin))
        if net is None:
            details.append(f'{name}/{pin} floating')
            continue
        drivers = layout.drivers(net)
        if not drivers:
            details.append(f'{name}/{pin} on {net}, which has no driver')
            continue
        if any(TIE_CELL.match(layout.master(instance)) for instance, _ in drivers):
            details.append(f'{name}/{pin} tied off on {net}')
            continue
        others = [instance for instance, other in layout.nets[net]
                  if other == pin and instance != 'PIN' and instance not in layout.spares
                  and (FLOP if pin == 'CLK' else SCAN_FLOP).match(layout.master(instance))]
        instance, _ = drivers[0]
        tree_driver = instance == 'PIN' or follow.match(layout.master(instance))
        if pin == 'SE':
            tree_driver = instance == 'PIN' or instance.startswith(port)
        if not others and not tree_driver:
            details.append(f'{name}/{pin} on {net}, driven by {layout.describe(*drivers[0])}, with no other flop')
            continue
        root, passed = trace_root(layout, net, follow)
        if root != port:
            details.append(f'{name}/{pin} on {net} traces back to {root}, not port {port}')
            continue
        depth = max(depth, passed)
        if others:
            with_flops += 1
        else:
            spares_only += 1
    report.check(not details,
                 f'{label}: {len(flops)} spare flops on the {port} tree, at most {depth} cells from the port; '
                 f'{with_flops} on nets with other flops, {spares_only} on nets with spares only', details)


def check_clock(layout, report, port):
    check_flop_pin(layout, report, 'CLK', port, CLOCK_CELL, 'clock')


def check_scan_enable(layout, report, port):
    check_flop_pin(layout, report, 'SE', port, BUFFER, 'scan enable')


# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

def read_list(path):
    records = {}
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith('#'):
        raise CheckError(f'{path}: no header line')
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split('\t')
        try:
            if len(fields) != 6:
                raise ValueError
            name, cell, x, y, orient, status = fields
            record = (cell, float(x), float(y), DEF_ORIENT.get(orient, orient), status)
        except ValueError:
            raise CheckError(f'{path} line {number}: cannot read "{line}"')
        if name in records:
            raise CheckError(f'{path} line {number}: {name} listed twice')
        records[name] = record
    return records


def first_difference(reference, records):
    for name in sorted(reference):
        if name not in records:
            return f'{name} missing'
    for name in sorted(records):
        if name not in reference:
            return f'{name} added'
    for name in sorted(reference):
        cell, x, y, orient, _ = reference[name]
        other = records[name]
        if other[0] != cell:
            return f'{name} is {other[0]}, not {cell}'
        if abs(other[1] - x) > LOCATION_TOLERANCE_UM or abs(other[2] - y) > LOCATION_TOLERANCE_UM:
            return f'{name} at ({other[1]:.3f}, {other[2]:.3f}), not ({x:.3f}, {y:.3f})'
        if other[3] != orient:
            return f'{name} orientation {other[3]}, not {orient}'
    return None


def check_stages(sources, unread, report):
    details = list(unread)
    label, reference = sources[0]
    if not reference:
        details.insert(0, f'{label}: no spares')
    for other_label, records in sources:
        loose = sorted(name for name, record in records.items() if record[4] != 'FIXED')
        if loose:
            details.append(f'{other_label}: {loose[0]} is {records[loose[0]][4]}, not FIXED'
                           + (f' ({len(loose)} spares)' if len(loose) > 1 else ''))
        if other_label != label:
            difference = first_difference(reference, records)
            if difference:
                details.append(f'{other_label} against {label}: {difference}')
    others = ', '.join(name for name, _ in sources[1:]) or 'no other stage'
    report.check(not details, f'stages: {len(reference)} spares in {label}, against {others}', details)


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def command_check(args):
    report = Report()
    layout = None
    try:
        macros = read_lef_macros(lef_files(args.lef))
        layout = Layout(args.def_file, macros)
        print(f'{layout.db.design}: {args.def_file}, {len(layout.components)} components, '
              f'{len(layout.spares)} spares in {len(layout.clusters)} clusters')
    except Exception as error:
        report.check(False, f'cannot read the layout: {reason(error)}')

    items = [
        ('coverage', check_coverage, ()),
        ('area', check_area, ()),
        ('mix', check_mix, ()),
        ('ties', check_ties, ()),
        ('clock', check_clock, (args.clock,)),
        ('scan enable', check_scan_enable, (args.scan_enable,)),
    ]
    for name, item, extra in items if layout else []:
        try:
            item(layout, report, *extra)
        except Exception as error:
            report.check(False, f'{name}: {reason(error)}')

    # Stages, each read on its own so that one bad file hides no other
    sources = []
    unread = []
    readers = [(pair, lambda path: spare_records(Layout(path, layout.macros, with_nets=False)))
               for pair in args.stage_def]
    readers += [(pair, read_list) for pair in args.stage]
    for pair, reader in readers if layout else []:
        label, _, path = pair.partition('=')
        try:
            sources.append((label, reader(path)))
        except Exception as error:
            unread.append(f'{label}: cannot read {path}: {reason(error)}')
    try:
        if layout is None:
            raise CheckError(f'{args.def_file} unread')
        check_stages([(args.def_file, spare_records(layout))] + sources, unread, report)
    except Exception as error:
        report.check(False, f'stages: {reason(error)}')

    print(f'{report.passed} passed, {report.failed} failed')
    return 1 if report.failed else 0


def command_list(args):
    try:
        macros = read_lef_macros(lef_files(args.lef))
        layout = Layout(args.def_file, macros, with_nets=False)
        if not layout.spares:
            raise CheckError(f'{args.def_file}: no spares')
        lines = []
        for name in sorted(layout.spares):
            component = layout.components[name]
            vt = vt_class(component.master)
            if vt is None:
                raise CheckError(f'{name}: no Vt suffix on {component.master}')
            lines.append(f'{name}\t{component.master}\t{vt}\t{component.x:.3f}\t{component.y:.3f}\t'
                         f'{component.orient}\t{layout.spares[name]}')
        with open(args.output, 'w') as out:
            out.write(f'# spare cells of {layout.db.design}, generated by checks/spares.py from {args.def_file}\n')
            out.write('# instance\tcell\tvt\tx_um\ty_um\torient\tcluster\n')
            out.write('\n'.join(lines) + '\n')
    except Exception as error:
        print(f'FAIL  spare list: {reason(error)}')
        return 1
    print(f'{args.output}: {len(lines)} spares in {len(layout.clusters)} clusters of {layout.db.design}')
    return 0


def command_remove_cluster(args):
    # Picks the cluster whose loss leaves a cell furthest out
    try:
        macros = read_lef_macros(lef_files(args.lef))
        layout = Layout(args.def_file, macros, with_nets=False)
        clusters, centres = layout.cluster_centres()
        names, points = measure_cells(layout)
        if len(clusters) < 2 or not names:
            raise CheckError(f'{args.def_file}: {len(clusters)} clusters, {len(names)} placed core cells')
        nearest, first, second = nearest_two(points, centres)
        worst = []
        for index in range(len(clusters)):
            without = numpy.where(nearest == index, second, first)
            cell = int(numpy.argmax(without))
            worst.append((without[cell], index, cell))
        distance, index, cell = max(worst)
        if distance <= MAX_DISTANCE_UM:
            raise CheckError(f'no cluster leaves a cell beyond {MAX_DISTANCE_UM} um when removed '
                             f'(at most {distance:.2f} um)')
        removed = set(layout.clusters[clusters[index]])

        text = open(args.def_file).read()
        match = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS', text, re.M | re.S)
        entries = re.sub(r'^\s*-\s+(\S+)\s[^;]*;[ \t]*\n',
                         lambda entry: '' if entry.group(1) in removed else entry.group(0),
                         match.group(2), flags=re.M)
        text = (text[:match.start()] + f'COMPONENTS {int(match.group(1)) - len(removed)} ;' + entries
                + text[match.end(2):])
        pins = re.compile(r'\(\s*(?:' + '|'.join(re.escape(name) for name in removed) + r')\s+\S+\s*\)\s*')
        text = pins.sub('', text)
        with open(args.output, 'w') as out:
            out.write(text)
    except Exception as error:
        print(f'FAIL  cluster removal: {reason(error)}')
        return 1
    print(f'{args.output}: {args.def_file} without {clusters[index]} ({len(removed)} cells), '
          f'which leaves {names[cell]} at {distance:.2f} um from the nearest cluster')
    return 0


def main():
    parser = argparse.ArgumentParser(description='spare cell clusters of a layout')
    commands = parser.add_subparsers(dest='command', required=True)

    check = commands.add_parser('check', help='coverage, area, mix, ties, clock and stages of the spares')
    check.add_argument('--def', dest='def_file', required=True, help='layout to check')
    check.add_argument('--lef', nargs='+', required=True, help='LEF files or patterns with every cell and block')
    check.add_argument('--stage', action='append', default=[], help='NAME=LIST, a stage\'s spare list')
    check.add_argument('--stage-def', action='append', default=[], help='NAME=DEF, another stage\'s layout')
    check.add_argument('--clock', default='clk', help='clock port of the spare flops')
    check.add_argument('--scan-enable', default='scan_en', help='scan enable port')
    check.set_defaults(run=command_check)

    listing = commands.add_parser('list', help='hand-off list of the spares of a layout')
    listing.add_argument('--def', dest='def_file', required=True)
    listing.add_argument('--lef', nargs='+', required=True)
    listing.add_argument('-o', '--output', required=True)
    listing.set_defaults(run=command_list)

    removal = commands.add_parser('remove-cluster', help='copy of a layout less the cluster that leaves a gap')
    removal.add_argument('--def', dest='def_file', required=True)
    removal.add_argument('--lef', nargs='+', required=True)
    removal.add_argument('-o', '--output', required=True)
    removal.set_defaults(run=command_remove_cluster)

    args = parser.parse_args()
    return args.run(args)


if __name__ == '__main__':
    sys.exit(main())
