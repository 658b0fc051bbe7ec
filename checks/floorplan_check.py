#!/usr/bin/env python3
# ===========================================================================
# floorplan_check.py : placed layouts against the floorplan and scan targets
# ===========================================================================

import argparse
import glob
import os
import re
import sys

from pending import open_items
from layout_db import CheckError, PHYSICAL_ONLY, netlist_cells, read_def, read_lef_sizes

# Targets from the specification
TILE_UTILIZATION  = 68.0
TOP_UTILIZATION   = 62.0
UTILIZATION_SLACK = 3.0      # points either side, starting utilization
MAX_CHANNEL_UM    = 10.0
DIE_ASPECT        = 2.0
ASPECT_SLACK      = 0.01
TILE_CHAINS       = 8
TOP_CHAINS        = 4
TILE_TOP_LAYER    = 'M6'
TOP_TOP_LAYER     = 'M7'
ROW_HEIGHT_UM     = 0.27

# DEF orientation for the LEF/placement names
ORIENT_MY = 'FN'
ORIENT_R0 = 'N'
ORIENT_MX = 'FS'

TOP_PIN_SIDES = [
    (re.compile(r'^s_axis_'), 'west'),
    (re.compile(r'^m_axis_'), 'east'),
    (re.compile(r'^s_axil_'), 'south'),
    (re.compile(r'^scan_'), 'south'),
    (re.compile(r'^(clk|rst_n)$'), 'south'),
]


class Report:
    def __init__(self, level, listed):
        self.level = level
        self.listed = listed
        self.passed = 0
        self.failed = 0

    def check(self, condition, text, key=None):
        # key names the item as signoff/pending would list it
        name = f'floorplan_{self.level}_{key}' if key else None
        if condition:
            self.passed += 1
            print(f'pass  {text}')
        elif name in self.listed:
            self.passed += 1
            print(f'open  {text}, listed as pending ({self.listed[name]})')
        else:
            self.failed += 1
            print(f'FAIL  {text}')


def side_of(pin, die, tolerance=0.5):
    x0, y0, x1, y1 = die
    if abs(pin.x - x0) <= tolerance:
        return 'west'
    if abs(pin.x - x1) <= tolerance:
        return 'east'
    if abs(pin.y - y0) <= tolerance:
        return 'south'
    if abs(pin.y - y1) <= tolerance:
        return 'north'
    return 'inside'


def cell_area(layout, sizes, masters_excluded=()):
    area = 0.0
    for component in layout.components.values():
        if PHYSICAL_ONLY.match(component.master) or component.master in masters_excluded:
            continue
        if component.master not in sizes:
            raise CheckError(f'no LEF size for {component.master}')
        width, height = sizes[component.master]
        area += width * height
    return area


def core_box(layout):
    if not layout.rows:
        raise CheckError('no rows in the layout')
    x0 = min(row[1] for row in layout.rows)
    y0 = min(row[2] for row in layout.rows)
    x1 = max(row[1] + row[3] * row[5] for row in layout.rows)
    heights = sorted({row[2] for row in layout.rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    y1 = heights[-1] + (min(steps) if steps else ROW_HEIGHT_UM)
    return x0, y0, x1, y1


def flow_top_layer(paths):
    # Highest signal routing layer named by the flow's settings
    layers = []
    for path in paths:
        text = open(path).read()
        layers += re.findall(r'set_routing_layers\s+.*?-signal\s+\S+-(M\d)', text)
        layers += re.findall(r'MAX_ROUTING_LAYER\s*\??=\s*(M\d)', text)
        layers += re.findall(r'set\s+signal_layers\s+\S+-(M\d)', text)
    return layers


def scan_chains(layout, count):
    # A chain counts once both of its ports reach a cell
    stitched = 0
    for index in range(count):
        ends = [layout.nets.get(f'{port}[{index}]', []) for port in ('scan_in', 'scan_out')]
        if all(any(instance != 'PIN' for instance, _ in net) for net in ends):
            stitched += 1
    return stitched


def starting_utilization(netlist, sizes, core_area):
    # Synthesized cells over the core, the figure that fixes the outline
    area = 0.0
    for master in netlist_cells(netlist).values():
        if PHYSICAL_ONLY.match(master) or master == 'dmr_tile' or master.startswith('fake'):
            continue
        if master not in sizes:
            raise CheckError(f'no LEF size for {master}')
        area += sizes[master][0] * sizes[master][1]
    return 100.0 * area / core_area


def check_tile(args, report, sizes):
    layout = read_def(args.def_file, with_nets=True)
    die = layout.die
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 100.0 * cell_area(layout, sizes) / core_area
    print(f'tile die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_area:.0f} um2, placed cells {placed:.1f}%')
    utilization = starting_utilization(args.netlist, sizes, core_area)
    report.check(abs(utilization - TILE_UTILIZATION) <= UTILIZATION_SLACK,
                 f'tile starting utilization {utilization:.1f}% (target {TILE_UTILIZATION}%)',
                 key='utilization')

    sides = {side_of(pin, die) for name, pin in layout.pins.items() if not name.startswith(('VDD', 'VSS'))}
    report.check(sides == {'south'}, f'tile signal pins on the spine edge only (found {sorted(sides)})')

    band = [box for layer, box in layout.blockages if layer == 'M6']
    report.check(len(band) > 0, f'M6 band left to the top ({len(band)} blockage rectangles)')

    layers = flow_top_layer(args.flow)
    report.check(bool(layers) and all(layer <= TILE_TOP_LAYER for layer in layers),
                 f'tile routing layers up to {TILE_TOP_LAYER} (flow says {layers})')

    if args.scan:
        chains = scan_chains(layout, TILE_CHAINS)
        report.check(chains == TILE_CHAINS, f'tile scan chains stitched {chains} of {TILE_CHAINS}')


def check_top(args, report, sizes):
    layout = read_def(args.def_file, with_nets=True)
    die = layout.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f'top die {width:.2f} x {height:.2f} um')
    report.check(abs(width / height - DIE_ASPECT) <= DIE_ASPECT * ASPECT_SLACK,
                 f'die aspect {width / height:.3f} (target 2:1)')

    # Tiles
    tiles = {name: c for name, c in layout.components.items() if c.master == 'dmr_tile'}
    report.check(len(tiles) == 8, f'eight tile instances ({len(tiles)})')
    if len(tiles) == 8 and 'dmr_tile' in sizes:
        tile_width, tile_height = sizes['dmr_tile']
        upper = [tiles[f'u_tile_{k}'] for k in range(4)]
        lower = [tiles[f'u_tile_{k}'] for k in range(4, 8)]
        report.check(all(t.orient == ORIENT_R0 for t in upper), 'upper tiles R0')
        report.check(all(t.orient == ORIENT_MX for t in lower), 'lower tiles mirrored about x')
        report.check([t.x for t in upper] == sorted(t.x for t in upper), 'upper tiles 0 to 3 west to east')
        report.check([t.x for t in lower] == sorted(t.x for t in lower), 'lower tiles 4 to 7 west to east')

        gaps = []
        for row in (upper, lower):
            xs = sorted(t.x for t in row)
            gaps.append(xs[0] - die[0])
            gaps += [xs[i + 1] - xs[i] - tile_width for i in range(3)]
            gaps.append(die[2] - (xs[3] + tile_width))
        gaps.append(min(t.y for t in lower) - die[1])
        gaps.append(die[3] - (max(t.y for t in upper) + tile_height))
        report.check(max(gaps) <= MAX_CHANNEL_UM + 1e-6, f'channels at most {MAX_CHANNEL_UM} um (widest {max(gaps):.2f})')

        # Spine between the rows
        spine_y0 = max(t.y for t in lower) + tile_height
        spine_y1 = min(t.y for t in upper)
        spine_area = (die[2] - die[0]) * (spine_y1 - spine_y0)
        macros = sum(sizes[c.master][0] * sizes[c.master][1]
                     for c in layout.components.values() if c.master.startswith('fake'))
        utilization = starting_utilization(args.netlist, sizes, spine_area) + 100.0 * macros / spine_area
        print(f'spine {spine_y1 - spine_y0:.2f} um tall, {spine_area:.0f} um2, macros {macros:.0f} um2')
        report.check(abs(utilization - TOP_UTILIZATION) <= UTILIZATION_SLACK,
                     f'top starting utilization {utilization:.1f}% of the spine (target {TOP_UTILIZATION}%)',
                     key='utilization')

    # Macros
    expected = {'fakeram_256x64': ORIENT_MY, 'fakeram7_256x32': ORIENT_R0, 'fakeregfile_128x64': ORIENT_R0}
    counts = {'fakeram_256x64': 8, 'fakeram7_256x32': 8, 'fakeregfile_128x64': 1}
    for master, orient in expected.items():
        macros = [c for c in layout.components.values() if c.master == master]
        report.check(len(macros) == counts[master], f'{counts[master]} x {master} ({len(macros)})')
        wrong = [c.name for c in macros if c.orient != orient]
        report.check(not wrong, f'{master} orientation {orient} ({len(wrong)} wrong)')

    # Pins
    for name, pin in layout.pins.items():
        for pattern, side in TOP_PIN_SIDES:
            if pattern.search(name.split('[')[0]):
                found = side_of(pin, die)
                if found != side:
                    report.check(False, f'pin {name} on {found}, expected {side}')
                break
    report.check(True, 'pin sides read')

    layers = flow_top_layer(args.flow)
    report.check(bool(layers) and all(layer <= TOP_TOP_LAYER for layer in layers),
                 f'top routing layers up to {TOP_TOP_LAYER} (flow says {layers})')

    if args.scan:
        chains = scan_chains(layout, TOP_CHAINS)
        report.check(chains == TOP_CHAINS, f'top scan chains stitched {chains} of {TOP_CHAINS}')


def main():
    parser = argparse.ArgumentParser(description='floorplan and scan targets')
    parser.add_argument('level', choices=('tile', 'top'))
    parser.add_argument('def_file')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files with cell and macro sizes')
    parser.add_argument('--flow', nargs='+', required=True, help='flow settings files to read the routing layers from')
    parser.add_argument('--scan', action='store_true', help='also check stitched chains')
    parser.add_argument('--netlist', required=True, help='synthesized netlist of the level')
    args = parser.parse_args()

    report = Report(args.level, open_items())
    try:
        lefs = []
        for pattern in args.lef:
            found = glob.glob(os.path.expandvars(pattern))
            if not found:
                raise CheckError(f'no LEF matches {pattern}')
            lefs += found
        sizes = read_lef_sizes(lefs)
        if args.level == 'tile':
            check_tile(args, report, sizes)
        else:
            check_top(args, report, sizes)
    except Exception as error:
        report.check(False, f'cannot check: {type(error).__name__}: {error}')
    print(f'{report.passed} passed, {report.failed} failed')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
