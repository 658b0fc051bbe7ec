# ===========================================================================
# layout_db.py : small DEF, LEF and netlist readers for own checks
# ===========================================================================

import re
from dataclasses import dataclass, field


# Cells that carry no logic
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|FILLERxp5|DECAP)', re.IGNORECASE)

# Threshold flavour from the ASAP7 cell name suffix
VT_SUFFIX = re.compile(r'_ASAP7_75t_(SL|L|R|SRAM)$')
VT_NAMES = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}


class CheckError(Exception):
    pass


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = 'N'
    placed: bool = False
    status: str = 'UNPLACED'


@dataclass
class Pin:
    name: str
    x: float = 0.0
    y: float = 0.0
    layer: str = ''
    placed: bool = False
    direction: str = ''


@dataclass
class Def:
    design: str = ''
    dbu: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    declared: dict = field(default_factory=dict)


@dataclass
class Macro:
    name: str
    kind: str = ''
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


def read_def(path, with_nets=False):
    text = open(path).read()
    result = Def()

    match = re.search(r'^DESIGN\s+(\S+)\s*;', text, re.M)
    if not match:
        raise CheckError(f'{path}: no DESIGN statement')
    result.design = match.group(1)

    match = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text)
    if not match:
        raise CheckError(f'{path}: no UNITS statement')
    result.dbu = int(match.group(1))
    scale = 1.0 / result.dbu

    match = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    if not match:
        raise CheckError(f'{path}: no DIEAREA statement')
    result.die = tuple(int(v) * scale for v in match.groups())

    # Entry counts that the sections declare
    for name, count in re.findall(r'^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;', text, re.M):
        result.declared[name] = int(count)

    # Rows
    for match in re.finditer(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)', text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        result.rows.append((site, int(x) * scale, int(y) * scale,
                            int(count_x), int(count_y), int(step_x) * scale, int(step_y) * scale))

    # Components
    section = _section(text, 'COMPONENTS', path)
    for entry in section.split(';'):
        entry = entry.strip()
        if not entry.startswith('-'):
            continue
        tokens = entry.split()
        component = Component(tokens[1], tokens[2])
        match = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        if match:
            component.placed = True
            component.status = match.group(1)
            component.x = int(match.group(2)) * scale
            component.y = int(match.group(3)) * scale
            component.orient = match.group(4)
        result.components[component.name] = component

    # Pins
    section = _section(text, 'PINS', path, required=False)
    for entry in section.split(';'):
        entry = entry.strip()
        if not entry.startswith('-'):
            continue
        tokens = entry.split()
        pin = Pin(tokens[1])
        match = re.search(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        if match:
            pin.placed = True
            pin.x = int(match.group(2)) * scale
            pin.y = int(match.group(3)) * scale
        match = re.search(r'\+\s+LAYER\s+(\S+)', entry)
        if match:
            pin.layer = match.group(1)
        match = re.search(r'\+\s+DIRECTION\s+(\S+)', entry)
        if match:
            pin.direction = match.group(1)
        result.pins[pin.name] = pin

    # Blockages
    section = _section(text, 'BLOCKAGES', path, required=False)
    for entry in section.split(';'):
        entry = entry.strip()
        if not entry.startswith('-'):
            continue
        layer = re.search(r'-\s+LAYER\s+(\S+)', entry)
        for rect in re.finditer(r'RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry):
            box = tuple(int(v) * scale for v in rect.groups())
            result.blockages.append((layer.group(1) if layer else 'PLACEMENT', box))

    # Nets, as lists of (instance, pin)
    if with_nets:
        section = _section(text, 'NETS', path, required=False)
        for entry in section.split(';'):
            entry = entry.strip()
            if not entry.startswith('-'):
                continue
            name = entry.split()[1]
            head = entry.split('+')[0]
            result.nets[name] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    return result


def _section(text, name, path, required=True):
    match = re.search(rf'^{name}\s+\d+\s*;(.*?)^END\s+{name}', text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f'{path}: no {name} section')
        return ''
    return match.group(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.M | re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise CheckError('no MACRO sizes found in ' + ' '.join(paths))
    return sizes


def read_lef_macros(paths):
    # Class, size and signal pin directions of every macro
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1[ \t]*$', text, re.M | re.S):
            body = match.group(2)
            macro = Macro(match.group(1))
            kind = re.search(r'^\s*CLASS\s+([^;]*?)\s*;', body, re.M)
            if kind:
                macro.kind = ' '.join(kind.group(1).split())
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            if size:
                macro.width, macro.height = float(size.group(1)), float(size.group(2))
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1[ \t]*$', body, re.M | re.S):
                use = re.search(r'^\s*USE\s+(\w+)', pin.group(2), re.M)
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                direction = re.search(r'^\s*DIRECTION\s+(\w+)', pin.group(2), re.M)
                macro.pins[pin.group(1)] = direction.group(1) if direction else ''
            macros[macro.name] = macro
    if not macros:
        raise CheckError('no MACRO found in ' + ' '.join(paths))
    return macros


def netlist_cells(path):
    # Instances of a structural netlist as {instance: master}
    text = open(path).read()
    text = re.sub(r'//.*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    cells = {}
    for body in re.findall(r'\bmodule\b.*?\bendmodule\b', text, re.S):
        for master, name in re.findall(r'^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(', body, re.M | re.S):
            if master in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'):
                continue
            cells[name] = master
    if not cells:
        raise CheckError(f'{path}: no cell instances found')
    return cells


def vt_class(master):
    match = VT_SUFFIX.search(master)
    return VT_NAMES[match.group(1)] if match else None
