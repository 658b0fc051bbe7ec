#!/usr/bin/env python3
# ===========================================================================
# ir_drop.py : static drop of the top's supply grid
# ===========================================================================

import argparse
import glob
import json
import math
import re
import sys
import tomllib
from collections import defaultdict

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as linalg

CHUNK_UM       = 1.0     # longest stretch of a via array taken as one resistor
BUCKET_UM      = 4.0
RESIDUAL_LIMIT = 1e-9    # relative residual of the solve

ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f'{where}: cannot parse {text!r} as a number')


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def lef_body(text):
    # Quoted LEF58 properties span lines and repeat keywords such as WIDTH
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    return re.sub(r'#[^\n]*', '', text)


def read_tech(path, units):
    text = lef_body(read_text(path))
    tech = {'order': [], 'type': {}, 'width': {}, 'sheet': {}, 'cut': {}, 'vias': {}}
    for match in re.finditer(r'^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r'^\s*TYPE\s+(\S+)\s*;', body, re.M)
        if not kind:
            raise CheckError(f'{path}: layer {name} has no TYPE')
        tech['order'].append(name)
        tech['type'][name] = kind.group(1)
        width = re.search(r'^\s*WIDTH\s+([-\d.]+)\s*;', body, re.M)
        if width:
            tech['width'][name] = float(width.group(1))
        sheet = re.search(r'^\s*RESISTANCE\s+RPERSQ\s+([-\d.eE+]+)\s*;', body, re.M)
        if sheet:
            tech['sheet'][name] = float(sheet.group(1))
        cut = re.search(r'^\s*RESISTANCE\s+([-\d.eE+]+)\s*;', body, re.M)
        if cut and kind.group(1) == 'CUT':
            tech['cut'][name] = float(cut.group(1))
    if not tech['order']:
        raise CheckError(f'{path}: no LAYER section')
    for match in re.finditer(r'^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S | re.I):
        name, body = match.groups()
        rects, layer = [], None
        for statement in body.split(';'):
            words = statement.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                values = [number(v, f'{path} via {name}') for v in words[-4:]]
                rects.append((layer, *[round(v * units) for v in values]))
        tech['vias'][name] = {'rects': rects}
    return tech


def rc_file_values(path):
    layers, vias = {}, {}
    if not path:
        return layers, vias
    for line in read_text(path).splitlines():
        match = re.match(r'\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)', line)
        if match:
            kind, name, value = match.groups()
            (layers if kind == 'layer' else vias)[name] = number(value, path)
    return layers, vias


def rules_file_values(path):
    values = {}
    if not path:
        return values
    lines = read_text(path).splitlines()
    for index, line in enumerate(lines):
        match = re.match(r'Metal\s+(\d+)\s+RESOVER\s+0\s*$', line)
        if match and index + 2 < len(lines):
            head = re.match(r'DIST count \d+ width (\S+)', lines[index + 1])
            row = lines[index + 2].split()
            if head and len(row) == 4:
                values[f'M{match.group(1)}'] = (float(head.group(1)), float(row[3]))
    return values


def resistances(tech, rc_path, rules_path, overrides, used):
    # The platform's RC file and the extraction rules give kOhm per um of a
    # wire at the layer's minimum width, so a sheet figure is that times the
    # width in um, times 1000.
    rc_layers, rc_vias = rc_file_values(rc_path)
    rules = rules_file_values(rules_path)
    sheet, cut, source = {}, {}, {}
    for name in used:
        kind = tech['type'].get(name)
        if name in overrides:
            value, origin = overrides[name], 'command line'
        elif kind == 'ROUTING' and name in tech['sheet']:
            value, origin = tech['sheet'][name], 'technology LEF'
        elif kind == 'CUT' and name in tech['cut']:
            value, origin = tech['cut'][name], 'technology LEF'
        elif kind == 'ROUTING' and name in rc_layers and name in tech['width']:
            value = rc_layers[name] * tech['width'][name] * 1000
            origin = f'RC file, {rc_layers[name]:g} kOhm/um at {tech["width"][name]:g} um'
        elif kind == 'CUT' and name in rc_vias:
            value, origin = rc_vias[name] * 1000, f'RC file, {rc_vias[name]:g} kOhm'
        elif kind == 'ROUTING' and name in rules:
            width, per_um = rules[name]
            value, origin = per_um * width * 1000, f'extraction rules, {per_um:g} kOhm/um at {width:g} um'
        else:
            raise CheckError(f'no resistance for layer {name} in the technology LEF, the RC file or the extraction rules')
        (sheet if kind == 'ROUTING' else cut)[name] = value
        source[name] = origin
    return sheet, cut, source


def read_macros(paths, units):
    macros = {}
    for path in paths:
        text = lef_body(read_text(path))
        for match in re.finditer(r'^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
            name, body = match.groups()
            head = re.split(r'^\s*PIN\s', body, maxsplit=1, flags=re.M)[0]
            kind = re.search(r'^\s*CLASS\s+([^;]+);', head, re.M)
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', head, re.M)
            origin = re.search(r'^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;', head, re.M)
            if not size:
                raise CheckError(f'{path}: macro {name} has no SIZE')
            macro = {'class': kind.group(1).split()[0] if kind else 'CORE',
                     'size': (round(number(size.group(1), path) * units), round(number(size.group(2), path) * units)),
                     'origin': (0, 0), 'pins': {}}
            if origin:
                macro['origin'] = (round(number(origin.group(1), path) * units), round(number(origin.group(2), path) * units))
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                use = re.search(r'^\s*USE\s+(\S+)\s*;', pin_body, re.M)
                if not use or use.group(1) not in ('POWER', 'GROUND'):
                    continue
                rects = []
                for port in re.finditer(r'^\s*PORT\s*$(.*?)^\s*END\s*$', pin_body, re.M | re.S):
                    layer = None
                    for statement in port.group(1).split(';'):
                        words = statement.split()
                        if not words:
                            continue
                        if words[0] == 'LAYER':
                            layer = words[1]
                        elif words[0] == 'RECT':
                            values = [round(number(v, f'{path} {name}/{pin_name}') * units) for v in words[-4:]]
                            rects.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3])))
                        elif words[0] in ('POLYGON', 'VIA'):
                            raise CheckError(f'{path}: supply pin {name}/{pin_name} has a {words[0]}, which is not read')
                if not rects:
                    raise CheckError(f'{path}: supply pin {name}/{pin_name} has no shapes')
                macro['pins'][pin_name] = rects
            macros[name] = macro
    return macros


def place(rect, size, origin, x, y, orient):
    left, bottom, right, top = rect
    left, right = left + origin[0], right + origin[0]
    bottom, top = bottom + origin[1], top + origin[1]
    width, height = size
    corners = [(left, bottom), (right, top)]
    moved = []
    for px, py in corners:
        if orient == 'N':
            qx, qy = px, py
        elif orient == 'S':
            qx, qy = width - px, height - py
        elif orient == 'FN':
            qx, qy = width - px, py
        elif orient == 'FS':
            qx, qy = px, height - py
        elif orient == 'W':
            qx, qy = height - py, px
        elif orient == 'E':
            qx, qy = py, width - px
        elif orient == 'FW':
            qx, qy = py, px
        else:
            qx, qy = height - py, width - px
        moved.append((qx + x, qy + y))
    (ax, ay), (bx, by) = moved
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def section(text, name, path, required=True):
    match = re.search(rf'^{name}\b[^\n]*\n(.*?)^END {name}\b', text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f'{path}: no {name} section')
        return '', 0
    return match.group(1), text.count('\n', 0, match.start(1)) + 1


def tokens_of(body, first_line):
    out = []
    for offset, line in enumerate(body.split('\n')):
        for token in line.replace('(', ' ( ').replace(')', ' ) ').replace(';', ' ; ').split():
            out.append((token, first_line + offset))
    return out


def read_def_vias(body, first_line, path):
    vias = {}
    for statement in re.split(r';', body):
        words = statement.replace('(', ' ').replace(')', ' ').split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 2:
            raise CheckError(f'{path}: cannot parse via definition {statement.strip()[:60]!r}')
        name, fields = words[1], {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != '+':
                raise CheckError(f'{path}: via {name}: cannot parse at {words[index]!r}')
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] != '+':
                values.append(words[index])
                index += 1
            if key == 'RECT':
                rects.append((values[0], *[int(v) for v in values[1:5]]))
            elif key in ('VIARULE', 'CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL', 'ORIGIN', 'OFFSET'):
                fields[key] = values
            else:
                raise CheckError(f'{path}: via {name}: {key} is not read')
        if rects:
            vias[name] = {'rects': rects}
        elif 'CUTSIZE' in fields and 'LAYERS' in fields:
            vias[name] = {'rule': fields}
        else:
            raise CheckError(f'{path}: via {name} has neither cut rectangles nor a cut array')
    return vias


def read_components(body, path):
    components = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r'-\s+(\S+)\s+(\S+)', statement)
        if not head:
            raise CheckError(f'{path}: cannot parse component {statement[:60]!r}')
        where = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
        name = head.group(1).replace('\\', '')
        if where:
            if where.group(4) not in ORIENTS:
                raise CheckError(f'{path}: component {name}: orientation {where.group(4)}')
            components[name] = (head.group(2), int(where.group(2)), int(where.group(3)), where.group(4))
        else:
            components[name] = (head.group(2), None, None, None)
    return components


def read_special(body, first_line, path):
    tokens = tokens_of(body, first_line)
    nets = {}
    index = 0

    def fail(at, text):
        line = tokens[min(at, len(tokens) - 1)][1] if tokens else first_line
        raise CheckError(f'{path} line {line}: {text}')

    def point(at, last):
        # ( x y [ext] ) with * for the coordinate of the last point
        values = []
        at += 1
        while at < len(tokens) and tokens[at][0] != ')':
            values.append(tokens[at][0])
            at += 1
        if len(values) not in (2, 3):
            fail(at, 'cannot parse a point')
        coords = []
        for axis, value in enumerate(values[:2]):
            if value == '*':
                if last is None:
                    fail(at, '* with no point before it')
                coords.append(last[axis])
            elif re.fullmatch(r'-?\d+', value):
                coords.append(int(value))
            else:
                fail(at, f'cannot parse {value!r} in a point')
        return (coords[0], coords[1]), at + 1

    while index < len(tokens):
        token, line = tokens[index]
        if token != '-' or index + 1 >= len(tokens):
            fail(index, f'cannot parse {token!r}')
        name = tokens[index + 1][0]
        net = nets.setdefault(name, {'use': None, 'connections': [], 'wires': [], 'vias': []})
        index += 2
        while tokens[index][0] != ';':
            token = tokens[index][0]
            if token == '(':
                close = index + 1
                while tokens[close][0] != ')':
                    close += 1
                words = [t for t, _ in tokens[index + 1:close]]
                if len(words) < 2:
                    fail(index, 'cannot parse a connection')
                net['connections'].append((words[0].replace('\\', ''), words[1]))
                index = close + 1
            elif token == '+':
                keyword = tokens[index + 1][0]
                index += 2
                if keyword in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
                    if keyword == 'SHIELD':
                        index += 1
                    index = routing(tokens, index, net, point, fail)
                elif keyword == 'RECT':
                    layer = tokens[index][0]
                    first, index = point(index + 1, None)
                    second, index = point(index, first)
                    net['wires'].append((layer, None, first, second, line))
                elif keyword in ('USE', 'SOURCE', 'WEIGHT', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'VOLTAGE'):
                    if keyword == 'USE':
                        net['use'] = tokens[index][0]
                    index += 1
                elif keyword == 'FIXEDBUMP':
                    pass
                elif keyword == 'PROPERTY':
                    while tokens[index][0] not in ('+', ';'):
                        index += 1
                else:
                    fail(index - 1, f'special net keyword {keyword} is not read')
            else:
                fail(index, f'cannot parse {token!r}')
        index += 1
    return nets


def routing(tokens, index, net, point, fail):
    layer, width = tokens[index][0], tokens[index + 1][0]
    if not re.fullmatch(r'\d+', width):
        fail(index + 1, f'cannot parse wire width {width!r}')
    width = int(width)
    index += 2
    last, via_seen = None, False
    while True:
        token, line = tokens[index]
        if token == '+' and tokens[index + 1][0] in ('SHAPE', 'STYLE', 'MASK'):
            index += 3
        elif token == '(':
            # A path that goes on past a via changes layer, which is not read
            if via_seen:
                fail(index, 'a wire that goes on past a via')
            here, index = point(index, last)
            if last is not None and here != last:
                net['wires'].append((layer, width, last, here, line))
            last = here
        elif token == 'NEW':
            layer, width = tokens[index + 1][0], tokens[index + 2][0]
            if not re.fullmatch(r'\d+', width):
                fail(index + 2, f'cannot parse wire width {width!r}')
            width = int(width)
            last, via_seen = None, False
            index += 3
        elif token in ('+', ';'):
            return index
        else:
            if last is None:
                fail(index, f'via {token} with no point')
            via_seen = True
            index += 1
            if tokens[index][0] == 'DO':
                count_x, count_y = int(tokens[index + 1][0]), int(tokens[index + 3][0])
                step_x, step_y = int(tokens[index + 5][0]), int(tokens[index + 6][0])
                for i in range(count_x):
                    for j in range(count_y):
                        net['vias'].append((token, last[0] + i * step_x, last[1] + j * step_y, line))
                index += 7
            else:
                net['vias'].append((token, last[0], last[1], line))


# ---------------------------------------------------------------------------
# Via arrays
# ---------------------------------------------------------------------------

def via_groups(definition, tech, chunk):
    # Returns bottom metal, cut layer, top metal and the cut groups, each
    # (cut count, centre x, centre y, cut bounding box), relative to the via.
    if 'rule' in definition:
        rule = definition['rule']
        cut_w, cut_h = (int(v) for v in rule['CUTSIZE'])
        bottom, cut, top = rule['LAYERS']
        space_x, space_y = (int(v) for v in rule.get('CUTSPACING', ['0', '0']))
        rows, cols = (int(v) for v in rule.get('ROWCOL', ['1', '1']))
        origin_x, origin_y = (int(v) for v in rule.get('ORIGIN', ['0', '0']))
        width = cols * cut_w + (cols - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        groups = []
        split_x = max(1, math.ceil(width / chunk))
        split_y = max(1, math.ceil(height / chunk))
        for gx in range(min(split_x, cols)):
            c0, c1 = gx * cols // min(split_x, cols), (gx + 1) * cols // min(split_x, cols)
            for gy in range(min(split_y, rows)):
                r0, r1 = gy * rows // min(split_y, rows), (gy + 1) * rows // min(split_y, rows)
                left = -width / 2 + c0 * (cut_w + space_x) + origin_x
                right = -width / 2 + (c1 - 1) * (cut_w + space_x) + cut_w + origin_x
                low = -height / 2 + r0 * (cut_h + space_y) + origin_y
                high = -height / 2 + (r1 - 1) * (cut_h + space_y) + cut_h + origin_y
                groups.append(((c1 - c0) * (r1 - r0), (left + right) / 2, (low + high) / 2, (left, low, right, high)))
        return bottom, cut, top, groups
    layers = {layer for layer, *_ in definition['rects']}
    cuts = [layer for layer in layers if tech['type'].get(layer) == 'CUT']
    metals = sorted((layer for layer in layers if tech['type'].get(layer) == 'ROUTING'), key=tech['order'].index)
    if len(cuts) != 1 or len(metals) != 2:
        raise CheckError(f'via with layers {sorted(layers)} is not one cut between two metals')
    cut_rects = [r[1:] for r in definition['rects'] if r[0] == cuts[0]]
    left, low = min(r[0] for r in cut_rects), min(r[1] for r in cut_rects)
    buckets = defaultdict(list)
    for x0, y0, x1, y1 in cut_rects:
        buckets[(int(((x0 + x1) / 2 - left) // chunk), int(((y0 + y1) / 2 - low) // chunk))].append((x0, y0, x1, y1))
    groups = []
    for rects in buckets.values():
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        groups.append((len(rects), sum((r[0] + r[2]) / 2 for r in rects) / len(rects),
                       sum((r[1] + r[3]) / 2 for r in rects) / len(rects), box))
    return metals[0], cuts[0], metals[1], groups


# ---------------------------------------------------------------------------
# Network
# ---------------------------------------------------------------------------

class Grid:
    """Conductors of one rail: wires, contacts, loads and sources."""

    def __init__(self, net, bucket):
        self.net = net
        self.bucket = bucket
        self.wires = []                 # layer, x0, y0, x1, y1, axis, width, label, pin
        self.index = defaultdict(list)  # (layer, bx, by) -> wire ids
        self.keys = {}                  # (layer, x, y) -> node
        self.where = []                 # node -> (layer, x, y)
        self.attached = defaultdict(dict)   # wire -> {node: position}
        self.edges = []                 # node, node, conductance, layer
        self.current = defaultdict(float)
        self.sources = set()
        self.loads = []                 # node, instance, kind
        self.parent = []

    def node(self, layer, x, y):
        key = (layer, round(x), round(y))
        found = self.keys.get(key)
        if found is None:
            found = self.keys[key] = len(self.where)
            self.where.append(key)
            self.parent.append(found)
        return found

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)

    def add_wire(self, layer, box, width, label, pin=None):
        x0, y0, x1, y1 = box
        axis = 0 if (x1 - x0) >= (y1 - y0) else 1
        if width is None:
            width = (y1 - y0) if axis == 0 else (x1 - x0)
        wire = len(self.wires)
        self.wires.append((layer, x0, y0, x1, y1, axis, width, label, pin))
        for bx in range(math.floor(x0 / self.bucket), math.floor(x1 / self.bucket) + 1):
            for by in range(math.floor(y0 / self.bucket), math.floor(y1 / self.bucket) + 1):
                self.index[(layer, bx, by)].append(wire)
        return wire

    def near(self, layer, box):
        x0, y0, x1, y1 = box
        found = set()
        for bx in range(math.floor(x0 / self.bucket), math.floor(x1 / self.bucket) + 1):
            for by in range(math.floor(y0 / self.bucket), math.floor(y1 / self.bucket) + 1):
                found.update(self.index.get((layer, bx, by), ()))
        return found

    def touching(self, layer, box, strict=True):
        x0, y0, x1, y1 = box
        out = []
        for wire in self.near(layer, box):
            _, a0, b0, a1, b1, *_ = self.wires[wire]
            if strict and min(x1, a1) > max(x0, a0) and min(y1, b1) > max(y0, b0):
                out.append(wire)
            elif not strict and x0 >= a0 and x1 <= a1 and y0 >= b0 and y1 <= b1:
                out.append(wire)
        return out

    def attach(self, wire, node, x, y):
        _, x0, y0, x1, y1, axis, *_ = self.wires[wire]
        position = min(max(x, x0), x1) if axis == 0 else min(max(y, y0), y1)
        self.attached[wire][node] = position

    def contact(self, layer, box, x, y, strict=True):
        node = self.node(layer, x, y)
        wires = self.touching(layer, box, strict)
        for wire in wires:
            self.attach(wire, node, x, y)
        return node, bool(wires)

    def cross_wires(self):
        # Overlapping wires of one layer are joined at the overlap
        for wire, (layer, x0, y0, x1, y1, axis, *_) in enumerate(self.wires):
            for other in self.touching(layer, (x0, y0, x1, y1)):
                if other <= wire:
                    continue
                _, a0, b0, a1, b1, other_axis, *_ = self.wires[other]
                ox0, oy0, ox1, oy1 = max(x0, a0), max(y0, b0), min(x1, a1), min(y1, b1)
                if axis != other_axis:
                    points = [((ox0 + ox1) / 2, (oy0 + oy1) / 2)]
                elif axis == 0:
                    points = [(ox0, (oy0 + oy1) / 2), (ox1, (oy0 + oy1) / 2)]
                else:
                    points = [((ox0 + ox1) / 2, oy0), ((ox0 + ox1) / 2, oy1)]
                for px, py in points:
                    node = self.node(layer, px, py)
                    self.attach(wire, node, px, py)
                    self.attach(other, node, px, py)

    def chain(self, sheet, pin_kind):
        floating = []
        for wire, found in self.attached.items():
            layer, x0, y0, x1, y1, axis, width, label, pin = self.wires[wire]
            ordered = sorted(found.items(), key=lambda item: item[1])
            for (a, pa), (b, pb) in zip(ordered, ordered[1:]):
                if pb == pa:
                    self.union(a, b)
                else:
                    self.edges.append((a, b, width / (sheet[layer] * (pb - pa)), layer))
        for wire, (layer, x0, y0, x1, y1, axis, width, label, pin) in enumerate(self.wires):
            if pin is None:
                continue
            instance, amps = pin
            ordered = sorted(self.attached.get(wire, {}).items(), key=lambda item: item[1])
            if not ordered:
                floating.append((instance, layer, x0, y0))
                continue
            start, end = (x0, x1) if axis == 0 else (y0, y1)
            cuts = [start] + [(p + q) / 2 for (_, p), (_, q) in zip(ordered, ordered[1:])] + [end]
            for (node, _), low, high in zip(ordered, cuts, cuts[1:]):
                self.current[node] += amps * (high - low) / max(end - start, 1)
                self.loads.append((node, instance, pin_kind[instance]))
        return floating


def build(net_name, net, components, macros, vias, tech, cut_ohms, cell_amps, pin_amps, points, units):
    bucket = round(BUCKET_UM * units)
    grid = Grid(net_name, bucket)
    pin_net = {}
    for component, pin in net['connections']:
        pin_net[(component, pin)] = True

    def on_net(component, pin):
        return (component, pin) in pin_net or ('*', pin) in pin_net

    # Special wires
    for layer, width, first, second, line in net['wires']:
        if tech['type'].get(layer) != 'ROUTING':
            raise CheckError(f'line {line}: wire on {layer}, which is no routing layer')
        (ax, ay), (bx, by) = first, second
        if width is None:
            box = (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
        elif ay == by:
            box = (min(ax, bx), ay - width / 2, max(ax, bx), ay + width / 2)
        elif ax == bx:
            box = (ax - width / 2, min(ay, by), ax + width / 2, max(ay, by))
        else:
            raise CheckError(f'line {line}: diagonal wire on {layer}')
        if width == 0:
            raise CheckError(f'line {line}: wire of zero width on {layer}')
        axis_x = box[2] - box[0] >= box[3] - box[1]
        label = f'{layer} wire at {"y" if axis_x else "x"} {((box[1] + box[3]) if axis_x else (box[0] + box[2])) / 2 / units:.3f}'
        grid.add_wire(layer, box, width, label)

    # Macro and tile supply pins, on their highest layer
    for instance, amps in pin_amps.items():
        master, x, y, orient = components[instance]
        macro = macros[master]
        rects = []
        for pin, shapes in macro['pins'].items():
            if not on_net(instance, pin):
                continue
            top = max((layer for layer, *_ in shapes), key=tech['order'].index)
            placed = [place(r[1:], macro['size'], macro['origin'], x, y, orient) for r in shapes if r[0] == top]
            placed = [r for r in placed if not any(o != r and o[0] <= r[0] and o[1] <= r[1] and o[2] >= r[2] and o[3] >= r[3]
                                                   for o in placed)]
            rects += [(top, r) for r in dict.fromkeys(placed)]
        if not rects:
            raise CheckError(f'{instance} ({master}) has no supply pin on {net_name}')
        total = sum(max(r[2] - r[0], r[3] - r[1]) for _, r in rects)
        for layer, box in rects:
            share = amps * max(box[2] - box[0], box[3] - box[1]) / total
            grid.add_wire(layer, box, None, f'pin of {instance}', (instance, share))

    # Vias
    shapes = {}
    pads = defaultdict(list)
    for name, x, y, line in net['vias']:
        definition = vias.get(name) or tech['vias'].get(name)
        if definition is None:
            raise CheckError(f'line {line}: via {name} is not defined')
        if name not in shapes:
            shapes[name] = via_groups(definition, tech, round(CHUNK_UM * units))
        bottom, cut, top, groups = shapes[name]
        for count, cx, cy, (l, b, r, t) in groups:
            box = (x + l, y + b, x + r, y + t)
            lower, lower_wired = grid.contact(bottom, box, x + cx, y + cy)
            upper, upper_wired = grid.contact(top, box, x + cx, y + cy)
            grid.edges.append((lower, upper, count / cut_ohms[cut], cut))
            if not lower_wired:
                pads[bottom].append((lower, box))
            if not upper_wired:
                pads[top].append((upper, box))

    # Stacked vias with no wire between them
    for layer, found in pads.items():
        cells = defaultdict(list)
        for node, (x0, y0, x1, y1) in found:
            cells[(x0 // bucket, y0 // bucket)].append((node, (x0, y0, x1, y1)))
        for node, (x0, y0, x1, y1) in found:
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for other, (a0, b0, a1, b1) in cells.get((x0 // bucket + dx, y0 // bucket + dy), ()):
                        if other != node and min(x1, a1) > max(x0, a0) and min(y1, b1) > max(y0, b0):
                            grid.union(node, other)

    # Standard cells, at the centre of each supply pin
    floating = []
    for instance, amps in cell_amps.items():
        master, x, y, orient = components[instance]
        macro = macros[master]
        rects = []
        for pin, pin_shapes in macro['pins'].items():
            if on_net(instance, pin):
                rects += [(r[0], place(r[1:], macro['size'], macro['origin'], x, y, orient)) for r in pin_shapes]
        if not rects:
            raise CheckError(f'{instance} ({master}) has no supply pin on {net_name}')
        for layer, box in rects:
            node, wired = grid.contact(layer, box, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if not wired:
                floating.append((instance, layer, box[0], box[1]))
                continue
            grid.current[node] += amps / len(rects)
            grid.loads.append((node, instance, 'cell'))

    # Sources
    for layer, x, y in points:
        sx, sy = round(x * units), round(y * units)
        node, wired = grid.contact(layer, (sx, sy, sx, sy), sx, sy, strict=False)
        if not wired:
            raise CheckError(f'source on {layer} at ({x}, {y}) lies on no {net_name} wire of that layer')
        grid.sources.add(node)

    if floating:
        instance, layer, x, y = floating[0]
        raise CheckError(f'{net_name}: {len(floating)} cell supply pins with current touch no wire of the rail, '
                         f'first {instance} on {layer} at ({x / units:.3f}, {y / units:.3f})')
    grid.cross_wires()
    return grid


def solve(grid, sheet, pin_kind, units):
    floating = grid.chain(sheet, pin_kind)
    count = len(grid.where)
    root = np.array([grid.find(n) for n in range(count)])
    names, node_of = np.unique(root, return_inverse=True)
    size = len(names)
    a = np.array([e[0] for e in grid.edges], dtype=np.int64)
    b = np.array([e[1] for e in grid.edges], dtype=np.int64)
    g = np.array([e[2] for e in grid.edges])
    layer_names = sorted({e[3] for e in grid.edges})
    edge_layer = np.array([layer_names.index(e[3]) for e in grid.edges])
    a, b = node_of[a], node_of[b]
    keep = a != b
    a, b, g, edge_layer = a[keep], b[keep], g[keep], edge_layer[keep]
    amps = np.zeros(size)
    for node, value in grid.current.items():
        amps[node_of[node]] += value
    source = np.zeros(size, dtype=bool)
    source[[node_of[n] for n in grid.sources]] = True

    # Parts without a source
    adjacency = sparse.coo_matrix((np.ones(len(a)), (a, b)), shape=(size, size)).tocsr()
    parts, part = csgraph.connected_components(adjacency, directed=False)
    fed = np.zeros(parts, dtype=bool)
    fed[part[source]] = True
    unfed = ~fed[part]
    lost = amps[unfed].sum()
    if lost > 0:
        worst = np.flatnonzero(unfed & (amps > 0))[0]
        layer, x, y = grid.where[names[worst]]
        raise CheckError(f'{grid.net}: {lost * 1e3:.3f} mA of load sits on parts with no source, '
                         f'one on {layer} at ({x / units:.3f}, {y / units:.3f})')
    if floating:
        instance, layer, x, y = floating[0]
        raise CheckError(f'{grid.net}: {len(floating)} macro supply pins with current meet no via, '
                         f'first of {instance} on {layer} at ({x / units:.3f}, {y / units:.3f})')

    # Drop from the sources, solved on the fed nodes
    unknown = np.flatnonzero(~source & ~unfed)
    laplace = sparse.coo_matrix((np.concatenate([g, g, -g, -g]),
                                 (np.concatenate([a, b, a, b]), np.concatenate([a, b, b, a]))),
                                shape=(size, size)).tocsr()
    reduced = laplace[unknown][:, unknown].tocsc()
    drop = np.zeros(size)
    solution = linalg.spsolve(reduced, amps[unknown], permc_spec='MMD_AT_PLUS_A')
    residual = np.linalg.norm(reduced @ solution - amps[unknown]) / max(np.linalg.norm(amps[unknown]), 1e-30)
    if not np.all(np.isfinite(solution)) or residual > RESIDUAL_LIMIT:
        raise CheckError(f'{grid.net}: the solve did not converge (relative residual {residual:.2e})')
    drop[unknown] = solution
    drop[unfed] = np.nan
    edges = (a, b, g, np.array(layer_names)[edge_layer]) if len(a) else (a, b, g, np.array([], dtype=str))
    return drop, node_of, names, amps.sum(), residual, edges


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Static drop of the top supply grid.')
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--tech', required=True, help='technology LEF')
    parser.add_argument('--lef', nargs='+', required=True, help='cell, SRAM and block LEFs (globs)')
    parser.add_argument('--bumps', required=True, help='TOML with power.sources.NET = [[layer, x, y], ...]')
    parser.add_argument('--power', required=True, help='instances.tsv of the power run')
    parser.add_argument('--limit', type=float, required=True, help='worst drop allowed, % of the supply')
    parser.add_argument('--volts', type=float, default=0.7)
    parser.add_argument('--block', action='append', default=[], metavar='MASTER=MW|REPORT.json')
    parser.add_argument('--macro', action='append', default=[], metavar='MASTER=MW')
    parser.add_argument('--macro-liberty', action='store_true',
                        help='add each macro\'s own figure from the power file to its estimate')
    parser.add_argument('--bank', action='append', default=[], metavar='MASTER',
                        help='macros of the bank row, for the regions')
    parser.add_argument('--rc', help='platform RC file with set_layer_rc lines')
    parser.add_argument('--rules', help='extraction rules with RESOVER tables')
    parser.add_argument('--ohms', action='append', default=[], metavar='LAYER=OHMS',
                        help='sheet or cut resistance that replaces the files\' figure')
    parser.add_argument('--out', metavar='DIR', help='folder for NET.loads.tsv, the drop at every load')
    args = parser.parse_args()

    try:
        return run(args)
    except CheckError as error:
        print(f'FAIL  cannot check: {error}')
        return 1


def power_figure(value):
    if re.fullmatch(r'[\d.eE+-]+', value):
        return float(value), 'command line'
    try:
        report = json.loads(read_text(value))
    except json.JSONDecodeError as error:
        raise CheckError(f'{value}: {error}')
    figure = report.get('figures', {}).get('power_mw')
    if figure is None:
        raise CheckError(f'{value} has no power_mw figure')
    return float(figure), f'{value}, verdict {report.get("verdict")}'


def run(args):
    units_text = read_text(args.def_file)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', units_text, re.M)
    die = re.search(r'^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;', units_text, re.M)
    if not units or not die:
        raise CheckError(f'{args.def_file}: no UNITS or DIEAREA')
    units = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', die.group(1))]
    die = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners))

    tech = read_tech(args.tech, units)
    paths = sorted({p for pattern in args.lef for p in glob.glob(pattern)})
    if not paths:
        raise CheckError(f'no LEF matches {args.lef}')
    macros = read_macros(paths, units)

    via_body, via_line = section(units_text, 'VIAS', args.def_file, required=False)
    vias = read_def_vias(via_body, via_line, args.def_file)
    components = read_components(section(units_text, 'COMPONENTS', args.def_file)[0], args.def_file)
    special = read_special(*section(units_text, 'SPECIALNETS', args.def_file), args.def_file)
    del units_text

    bumps = tomllib.loads(read_text(args.bumps)).get('power', {}).get('sources', {})
    if not bumps:
        raise CheckError(f'{args.bumps}: no power.sources')
    supplies = [n for n, net in special.items() if net['use'] in ('POWER', 'GROUND')]
    for name in supplies:
        if name not in bumps:
            raise CheckError(f'supply net {name} has no sources in {args.bumps}')
    for name in bumps:
        if name not in special:
            raise CheckError(f'{args.def_file}: no special net {name}')

    # Currents
    blocks, estimates = {}, {}
    for item in args.block:
        master, _, value = item.partition('=')
        blocks[master] = power_figure(value)
    for item in args.macro:
        master, _, value = item.partition('=')
        estimates[master] = (number(value, '--macro'), 'estimate')
    text = read_text(args.power).splitlines()
    header = text[0].split('\t') if text else []
    if 'instance' not in header or 'total_w' not in header:
        raise CheckError(f'{args.power}: no instance and total_w columns')
    name_column, total_column = header.index('instance'), header.index('total_w')
    watts = {}
    for number_line, line in enumerate(text[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(header):
            raise CheckError(f'{args.power} line {number_line}: {len(fields)} columns, not {len(header)}')
        watts[fields[name_column]] = number(fields[total_column], f'{args.power} line {number_line}')
    del text

    cell_amps, pin_amps, kind = {}, {}, {}
    mw = defaultdict(float)
    missing = [n for n, w in watts.items() if w > 0 and n not in components]
    if missing:
        raise CheckError(f'{len(missing)} instances of {args.power} with power are not in the DEF, first {missing[0]}')
    unknown_masters = sorted({c[0] for c in components.values() if c[0] not in macros})
    if unknown_masters:
        raise CheckError(f'no LEF for {", ".join(unknown_masters[:5])}')
    no_power = []
    for name, (master, x, y, orient) in components.items():
        if master in blocks:
            milliwatts, group = blocks[master][0], 'tiles'
        elif master in estimates:
            milliwatts, group = estimates[master][0], 'SRAMs'
            if args.macro_liberty:
                milliwatts += watts.get(name, 0.0) * 1e3
        elif macros[master]['class'] == 'BLOCK':
            raise CheckError(f'{name} ({master}) has no power figure: give --block or --macro')
        else:
            if name not in watts:
                no_power.append(name)
                continue
            milliwatts, group = watts[name] * 1e3, 'cells'
        if milliwatts <= 0:
            continue
        if x is None:
            raise CheckError(f'{name} draws current but is not placed')
        mw[group] += milliwatts
        if group == 'cells':
            cell_amps[name] = milliwatts * 1e-3 / args.volts
        else:
            pin_amps[name] = milliwatts * 1e-3 / args.volts
            kind[name] = 'tile' if group == 'tiles' else 'SRAM'
    if no_power:
        raise CheckError(f'{len(no_power)} cells of the DEF are not in {args.power}, first {no_power[0]}')

    # Layers and their resistance
    used = set()
    for net in (special[n] for n in bumps):
        used.update(w[0] for w in net['wires'])
        for name, *_ in net['vias']:
            definition = vias.get(name) or tech['vias'].get(name)
            if definition is None:
                raise CheckError(f'via {name} is not defined')
            used.update(via_groups(definition, tech, 10**9)[:3])
    for instance in list(cell_amps) + list(pin_amps):
        for shapes in macros[components[instance][0]]['pins'].values():
            used.update(s[0] for s in shapes)
    overrides = {}
    for item in args.ohms:
        layer, _, value = item.partition('=')
        overrides[layer] = number(value, '--ohms')
    sheet, cut_ohms, origin = resistances(tech, args.rc, args.rules, overrides,
                                          sorted(used, key=lambda n: tech['order'].index(n) if n in tech['order'] else -1))

    print(f'die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, supply {args.volts:.3f} V, '
          f'limit {args.limit:.2f}% ({args.limit * args.volts * 10:.2f} mV)')
    print()
    print('Layer  Ohms       Source')
    for layer in sorted(origin, key=tech['order'].index):
        value = sheet.get(layer, cut_ohms.get(layer))
        print(f'{layer:<6} {value:<10.4g} {"per square" if layer in sheet else "per cut   "}  {origin[layer]}')
    print()
    print(f'loads: cells {mw["cells"]:.2f} mW ({len(cell_amps)} with power), SRAMs {mw["SRAMs"]:.2f} mW, '
          f'tiles {mw["tiles"]:.2f} mW, total {sum(mw.values()):.2f} mW')
    for master, (value, source) in sorted(blocks.items()):
        print(f'  {master}: {value:.3f} mW each ({source})')
    for master, (value, source) in sorted(estimates.items()):
        extra = ' plus its own figure from the power file' if args.macro_liberty else ''
        print(f'  {master}: {value:.3f} mW each ({source}{extra})')

    # Regions
    boxes = {}
    for name in pin_amps:
        master, x, y, orient = components[name]
        w, h = macros[master]['size']
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        boxes[name] = (x, y, x + w, y + h)
    middle = (die[1] + die[3]) / 2
    tiles = sorted(n for n in pin_amps if kind[n] == 'tile')
    below = [boxes[n][3] for n in tiles if (boxes[n][1] + boxes[n][3]) / 2 < middle]
    above = [boxes[n][1] for n in tiles if (boxes[n][1] + boxes[n][3]) / 2 >= middle]
    spine = (max(below, default=die[1]), min(above, default=die[3]))
    banks = [boxes[n] for n in pin_amps if components[n][0] in args.bank]
    if args.bank and not banks:
        raise CheckError(f'no instance of {", ".join(args.bank)} draws current')
    bank_x = (min((b[0] for b in banks), default=die[0]), max((b[2] for b in banks), default=die[2]))

    def region(x, y):
        for name in tiles:
            x0, y0, x1, y1 = boxes[name]
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        if spine[0] <= y <= spine[1]:
            if x < bank_x[0]:
                return 'west end'
            if x > bank_x[1]:
                return 'east end'
            return 'bank row'
        return 'channels'

    failed = 0
    for net_name in bumps:
        points = bumps[net_name]
        for point in points:
            if len(point) != 3:
                raise CheckError(f'{args.bumps}: source {point} is not [layer, x, y]')
        grid = build(net_name, special[net_name], components, macros, vias, tech, cut_ohms,
                     cell_amps, pin_amps, points, units)
        drop, node_of, names, total, residual, edges = solve(grid, sheet, kind, units)
        drop_mv = drop * 1e3

        def describe(node):
            layer, x, y = grid.where[names[node]]
            return layer, x / units, y / units

        labels = {}
        for node, instance, what in grid.loads:
            labels.setdefault(node_of[node], f'{what} {instance}')
        for wire, found in grid.attached.items():
            for node in found:
                labels.setdefault(node_of[node], grid.wires[wire][7])

        print()
        print(f'{net_name}: {len(names)} nodes, {len(grid.sources)} source points, {total * 1e3:.2f} mA, '
              f'relative residual {residual:.1e}')
        fed = np.flatnonzero(np.isfinite(drop_mv))
        worst = fed[np.argmax(drop_mv[fed])]
        layer, x, y = describe(worst)
        percent = drop_mv[worst] / (args.volts * 1e3) * 100
        print(f'  worst         {drop_mv[worst]:7.2f} mV {percent:5.2f}%  at ({x:.3f}, {y:.3f}) {layer}, '
              f'{labels.get(worst, "via pad")}')

        groups = defaultdict(list)
        for node, instance, what in grid.loads:
            groups[what].append((drop_mv[node_of[node]], node_of[node], instance))
        for what, title in (('tile', 'tile pin'), ('SRAM', 'SRAM pin'), ('cell', 'cell')):
            if not groups[what]:
                print(f'  {title:<13} none')
                continue
            value, node, instance = max(groups[what])
            layer, x, y = describe(node)
            print(f'  {title:<13} {value:7.2f} mV {value / (args.volts * 1e3) * 100:5.2f}%  at ({x:.3f}, {y:.3f}) '
                  f'{layer}, {instance}')

        by_region = defaultdict(list)
        for node in fed:
            layer, x, y = describe(node)
            by_region[region(x * units, y * units)].append(drop_mv[node])
        load_region = defaultdict(list)
        for node, instance, what in grid.loads:
            layer, x, y = describe(node_of[node])
            load_region[region(x * units, y * units)].append(drop_mv[node_of[node]])
        print('  Region        Loads worst  Loads mean  Grid worst  (mV)')
        order = ['west end', 'bank row', 'east end'] + tiles + ['channels']
        for name in order:
            if name not in by_region:
                continue
            loads = load_region.get(name, [])
            worst_load = f'{max(loads):11.2f}' if loads else f'{"--":>11}'
            mean_load = f'{np.mean(loads):11.2f}' if loads else f'{"--":>11}'
            print(f'  {name:<13} {worst_load} {mean_load} {max(by_region[name]):11.2f}')

        # Layers that carry the drop
        a, b, g, layer_of = edges
        step = np.nan_to_num(drop[a] - drop[b])
        loss = g * step ** 2
        share = defaultdict(float)
        for name, value in zip(layer_of, loss):
            share[name] += value
        layers = sorted(share, key=tech['order'].index)
        print('  loss share    ' + '  '.join(f'{n} {share[n] / loss.sum() * 100:.1f}%' for n in layers))
        incident = defaultdict(list)
        for index in range(len(a)):
            incident[a[index]].append(index)
            incident[b[index]].append(index)
        carried = defaultdict(float)
        here, seen = worst, {worst}
        source_nodes = {node_of[n] for n in grid.sources}
        while here not in source_nodes:
            best, best_amps = None, 0.0
            for index in incident[here]:
                other = b[index] if a[index] == here else a[index]
                amps = g[index] * (drop[here] - drop[other])
                if amps > best_amps and other not in seen:
                    best, best_amps = index, amps
            if best is None:
                raise CheckError(f'{net_name}: no path from the worst node to a source')
            other = b[best] if a[best] == here else a[best]
            carried[layer_of[best]] += (drop[here] - drop[other]) * 1e3
            here = other
            seen.add(here)
        print('  worst path    ' + '  '.join(f'{n} {carried[n]:.2f}' for n in sorted(carried, key=tech['order'].index))
              + ' mV')

        if args.out:
            with open(f'{args.out}/{net_name}.loads.tsv', 'w') as handle:
                handle.write('instance\tkind\tlayer\tx\ty\tdrop_mv\n')
                for node, instance, what in grid.loads:
                    layer, x, y = describe(node_of[node])
                    handle.write(f'{instance}\t{what}\t{layer}\t{x:.3f}\t{y:.3f}\t{drop_mv[node_of[node]]:.4f}\n')

        if percent > args.limit:
            failed += 1
            print(f'FAIL  drop/{net_name}: {percent:.2f}% (at most {args.limit:.2f}), {drop_mv[worst]:.2f} mV')
        else:
            print(f'pass  drop/{net_name}: {percent:.2f}% (at most {args.limit:.2f}), {drop_mv[worst]:.2f} mV')

    print()
    print('note: the tiles\' own grid below their M6 pins and the cell rails inside them are not modelled; '
          'each tile\'s current enters its M6 pins spread evenly along them, and its own drop adds to this one')
    print('note: each SRAM\'s current is spread evenly along its supply pins, and nothing inside the macro is modelled')
    print('note: cells draw their current at the centre of their supply pins; cells with no power in the power file are no loads')
    print(f'note: wires are centre lines, vias are cut into groups of at most {CHUNK_UM:g} um, '
          'the sources are ideal, and bump and package resistance are left out')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
