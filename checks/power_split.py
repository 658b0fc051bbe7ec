#!/usr/bin/env python3
# ===========================================================================
# power_split.py : tile power by cell kind and by unit
# ===========================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_db import CheckError, PHYSICAL_ONLY

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / 'build'

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
OUTPUT_PINS = {'Y', 'Q', 'QN', 'SN', 'CON', 'GCLK', 'H', 'L'}
UNITS = ['u_row_window', 'u_row_transform', 'u_col_transform', 'u_magnitude', 'u_peak',
         'u_block_accum', 'u_corrector', 'u_blend']
SHARED = ['scan', 'clock tree', 'other']
KINDS = ['clock tree', 'clock gates', 'registers', 'other logic', 'fill and taps']
TOLERANCE = 0.001

# The column transform's products leave it unregistered and are registered in
# the row window, so logic that the column transform alone drives stays with it
LAUNCH_UNITS = {'u_col_transform'}


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_instances(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split('\t') != HEADER:
        raise CheckError(f'{path}: header is not {" ".join(HEADER)}')
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(HEADER):
            raise CheckError(f'{path}:{number}: unparsed line')
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            raise CheckError(f'{path}:{number}: unparsed line') from None
        if abs(internal + switching + leakage - total) > TOLERANCE * abs(total) + 1e-12:
            raise CheckError(f'{path}:{number}: {fields[0]} parts do not add up to its total')
        if fields[0] in rows:
            raise CheckError(f'{path}:{number}: {fields[0]} listed twice')
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise CheckError(f'{path}: no instances')
    return rows


def read_netlist(path):
    # Flat netlist as {instance: (cell, [(pin, net)])}
    text = re.sub(r'//.*', '', Path(path).read_text())
    header = re.search(r'\bmodule\s+\w+\s*\((.*?)\);', text, re.S)
    if not header:
        raise CheckError(f'{path}: no module')
    body = text[header.end():text.find('endmodule', header.end())]
    instances = {}
    ports = {}
    for kind, names in re.findall(r'^\s*(input|output)\s+(?:\[(?:\d+):(?:\d+)\]\s*)?([^;]+);', body, re.M):
        for name in names.split(','):
            ports[name.strip()] = kind
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);', re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ('input', 'output', 'wire', 'inout', 'assign'):
            continue
        instances[name.lstrip('\\')] = (cell, re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', pins))
    if not instances:
        raise CheckError(f'{path}: no cell instances')
    return instances, ports


def read_activity(path):
    # Transitions per second of each pin, as INSTANCE.PIN
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            raise CheckError(f'{path}:{number}: unparsed line')
        rates[match.group(1).replace('\\', '')] = float(match.group(2))
    if 'clk' not in rates:
        raise CheckError(f'{path}: no activity of clk')
    return rates


def read_report_total(path):
    try:
        return float(json.loads(Path(path).read_text())['figures']['power_mw'])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f'{path}: no power_mw figure') from None


# ---------------------------------------------------------------------------
# Attribution
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances, ports):
        self.cell = {name: cell for name, (cell, _) in instances.items()}
        self.pins = {name: pins for name, (_, pins) in instances.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins:
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.outputs = {port for port, kind in ports.items() if kind == 'output'}
        self.capture_cache = {}
        self.launch_cache = {}
        self.gate_units = {}
        self.gate_registers = {}
        self.kinds = {}
        self.clock_nets = set()

    def kind(self, name):
        if name not in self.kinds:
            self.kinds[name] = self.find_kind(name)
        return self.kinds[name]

    def find_kind(self, name):
        cell = self.cell[name]
        if PHYSICAL_ONLY.match(cell):
            return 'fill and taps'
        if cell.startswith('ICG'):
            return 'clock gates'
        if any(pin == 'CLK' for pin, _ in self.pins[name]):
            return 'registers'
        if re.match(r'(BUF|INV)', cell) and self.input_nets(name) and self.input_nets(name)[0] in self.clock_nets:
            return 'clock tree'
        return 'other logic'

    def input_nets(self, name):
        return [net for pin, net in self.pins[name] if pin not in OUTPUT_PINS and net]

    def output_nets(self, name):
        return [net for pin, net in self.pins[name] if pin in OUTPUT_PINS and net]

    def find_clock_nets(self, port):
        if not self.loads.get(port):
            raise CheckError(f'no clock port {port}')
        self.clock_nets = set()
        pending = [port]
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for load, pin in self.loads.get(net, []):
                if re.match(r'(BUF|INV)', self.cell[load]) or (self.cell[load].startswith('ICG') and pin == 'CLK'):
                    pending.extend(self.output_nets(load))

    def register_unit(self, name):
        match = re.match(r'(u_\w+?)[.\\/]', name)
        if not match:
            return 'other'
        if match.group(1) not in UNITS:
            raise CheckError(f'{name}: unit {match.group(1)} is not known')
        return match.group(1)

    def gated_registers(self, name):
        # Registers behind a clock gate, through buffers of the gated clock
        registers = []
        pending = self.output_nets(name)
        while pending:
            net = pending.pop()
            for load, pin in self.loads.get(net, []):
                if self.kind(load) == 'registers':
                    registers.append(load)
                else:
                    pending.extend(self.output_nets(load))
        return registers

    def capture(self, net):
        # Units whose registers, gate enables or output ports this net reaches
        if net in self.capture_cache:
            return self.capture_cache[net]
        units = set()
        if net.split('[')[0] in self.outputs:
            units.add('scan' if net.startswith('scan_out') else 'other')
        for load, pin in self.loads.get(net, []):
            kind = self.kind(load)
            if kind == 'registers':
                units.add('scan' if pin in ('SI', 'SE') else self.register_unit(load))
            elif kind == 'clock gates':
                units |= {'scan'} if pin == 'SE' else set(self.gate_units[load])
            else:
                for output in self.output_nets(load):
                    units |= self.capture(output)
        self.capture_cache[net] = frozenset(units)
        return self.capture_cache[net]

    def launch(self, net):
        # Units whose registers drive this net through logic
        if net in self.launch_cache:
            return self.launch_cache[net]
        driver = self.driver.get(net)
        if driver is None:
            units = {'other'}
        elif self.kind(driver) == 'registers':
            units = {self.register_unit(driver)}
        else:
            units = set()
            for source in self.input_nets(driver):
                units |= self.launch(source)
        self.launch_cache[net] = frozenset(units)
        return self.launch_cache[net]

    # A gate counts with the unit whose registers its output reaches, the stage
    # that captures it. Where that is several units, it counts with the unit
    # whose registers drive it.
    def logic_unit(self, name):
        captured = set()
        for net in self.output_nets(name):
            captured |= self.capture(net)
        launched = set()
        for net in self.input_nets(name):
            launched |= self.launch(net)
        if captured == {'scan'}:
            return 'scan'
        captured.discard('scan')
        if len(launched) == 1 and launched <= LAUNCH_UNITS:
            return next(iter(launched))
        if len(captured) == 1:
            return next(iter(captured))
        # Buffers on a unit's outputs that feed several units
        if len(launched) == 1:
            return next(iter(launched))
        # Tie cells and the buffers left hanging on them
        if not captured and not launched:
            return 'other'
        raise CheckError(f'{name}: feeds {sorted(captured) or "nothing"} from {sorted(launched) or "nothing"}')


def attribute(rows, netlist):
    # Shares of each instance as {instance: (kind, {unit: fraction})}
    netlist.find_clock_nets('clk')
    for name in netlist.cell:
        if netlist.kind(name) == 'clock gates':
            registers = netlist.gated_registers(name)
            if not registers:
                raise CheckError(f'{name}: clock gate with no register behind it')
            netlist.gate_registers[name] = registers
            counts = defaultdict(int)
            for register in registers:
                counts[netlist.register_unit(register)] += 1
            netlist.gate_units[name] = {unit: count / len(registers) for unit, count in counts.items()}

    shares = {}
    for name in rows:
        kind = netlist.kind(name)
        if kind == 'fill and taps':
            units = {'other': 1.0}
        elif kind == 'clock gates':
            units = netlist.gate_units[name]
        elif kind == 'registers':
            units = {netlist.register_unit(name): 1.0}
        elif kind == 'clock tree':
            units = {'clock tree': 1.0}
        else:
            units = {netlist.logic_unit(name): 1.0}
        shares[name] = (kind, units)
    return shares


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def register_groups(rows, netlist, rates, count):
    # Registers by RTL name without indices, with their share of the clock gates
    def group(name):
        return re.sub(r'\[\d+\]', '', re.sub(r'\$_.*', '', name))

    frequency = rates['clk'] / 2
    groups = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if netlist.kind(name) != 'registers':
            continue
        entry = groups[group(name)]
        entry['bits'] += 1
        entry['registers'] += 1e3 * total
        entry['clocked'] += rates.get(f'{name}.CLK', 0.0) / 2 / frequency
        output = [rates.get(f'{name}.{pin}') for pin, _ in netlist.pins[name] if pin in ('Q', 'QN')]
        if None in output or not output:
            raise CheckError(f'{name}: no activity on its output')
        entry['toggles'] += output[0] / frequency
        entry['still'] += output[0] == 0
    for gate, registers in netlist.gate_registers.items():
        for register in registers:
            groups[group(register)]['gating'] += 1e3 * rows[gate][4] / len(registers)

    return sorted(groups.items(), key=lambda item: -item[1]['registers'] - item[1]['gating'])[:count]


def print_groups(groups):
    print(f'{"Register group":<36}{"Bits":>6}{"Registers":>11}{"Gating":>8}{"Clocked":>9}{"Toggles":>9}{"Still":>7}')
    for name, entry in groups:
        bits = entry['bits']
        print(f'{name:<36}{bits:>6.0f}{entry["registers"]:>11.3f}{entry["gating"]:>8.3f}'
              f'{entry["clocked"] / bits:>9.3f}{entry["toggles"] / bits:>9.3f}{entry["still"]:>7.0f}')
    print()


def main():
    parser = argparse.ArgumentParser(description='tile power by cell kind and by unit')
    parser.add_argument('--instances', default=BUILD / 'signoff/dmr_tile/power/instances.tsv')
    parser.add_argument('--netlist', default=BUILD / 'dmr_tile/layout/final.v')
    parser.add_argument('--report', default=BUILD / 'signoff/dmr_tile/report.json')
    parser.add_argument('--groups', type=int, default=0, help='also list the N register groups that draw most')
    parser.add_argument('--activity', default=BUILD / 'signoff/dmr_tile/activity/activity.tcl')
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
        instances, ports = read_netlist(args.netlist)
        total_mw = read_report_total(args.report)
        missing = sorted(set(rows) - set(instances))
        if missing:
            raise CheckError(f'{missing[0]} and {len(missing) - 1} more are not in the netlist')
        unlisted = sorted(set(instances) - set(rows))
        if unlisted:
            raise CheckError(f'{unlisted[0]} and {len(unlisted) - 1} more of the netlist have no power')
        netlist = Netlist(instances, ports)
        shares = attribute(rows, netlist)
        groups = register_groups(rows, netlist, read_activity(args.activity), args.groups) if args.groups else []
    except (OSError, CheckError) as error:
        print(f'FAIL  power_split: {error}')
        return 1

    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in rows.items():
        kind, units = shares[name]
        entry = by_kind[kind]
        entry[0] += 1
        for position, value in enumerate((internal, switching, leakage, total), 1):
            entry[position] += 1e3 * value
        for unit, fraction in units.items():
            by_unit[unit][kind] += 1e3 * total * fraction
            if kind != 'fill and taps':
                by_unit[unit]['cells'] += fraction
            if kind == 'registers':
                by_unit[unit]['bits'] += 1

    print(f'{"Kind":<16}{"Cells":>8}{"Internal":>10}{"Switching":>11}{"Leakage":>9}{"Total":>9}{"Share":>8}')
    for kind in KINDS:
        cells, internal, switching, leakage, total = by_kind[kind]
        print(f'{kind:<16}{cells:>8}{internal:>10.3f}{switching:>11.3f}{leakage:>9.3f}{total:>9.3f}'
              f'{100 * total / total_mw:>7.1f}%')
    print()

    print(f'{"Unit":<18}{"Cells":>8}{"Bits":>6}{"Registers":>11}{"Gating":>8}{"Tree":>7}{"Logic":>8}'
          f'{"Total":>9}{"Share":>8}')
    for unit in UNITS + SHARED:
        parts = by_unit[unit]
        total = sum(parts[kind] for kind in KINDS)
        print(f'{unit:<18}{parts["cells"]:>8.0f}{parts["bits"]:>6.0f}{parts["registers"]:>11.3f}'
              f'{parts["clock gates"]:>8.3f}{parts["clock tree"]:>7.3f}{parts["other logic"]:>8.3f}'
              f'{total:>9.3f}{100 * total / total_mw:>7.1f}%')
    print()

    if groups:
        print_groups(groups)

    failed = 0
    for table, parts in (('kind', [by_kind[kind][4] for kind in KINDS]),
                         ('unit', [sum(by_unit[unit][kind] for kind in KINDS) for unit in UNITS + SHARED])):
        summed = sum(parts)
        error = abs(summed - total_mw) / total_mw
        verdict = 'pass' if error <= TOLERANCE else 'FAIL'
        failed += verdict == 'FAIL'
        print(f'{verdict}  power_split_{table}: {summed:.3f} mW against the run total {total_mw:.3f} mW '
              f'({100 * error:.3f}%, at most {100 * TOLERANCE:.1f}%)')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
