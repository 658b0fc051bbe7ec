#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan shift simulation through every chain
# ===========================================================================
"""Writes a testbench that shifts a pattern through every scan chain of a
netlist, runs it with the simulator command given, and judges its log.

The testbench holds scan_en at 1 and runs every clock of the level together.
Each scan input gets its own pattern, longer than the longest chain plus a
margin, and each scan output is compared, bit by bit, with its input delayed
by exactly the chain's length and with the chain's polarity. An unknown bit
fails. Chains come from the layout's chain reports: one report a level, at
the index of its first chain on the scan ports (a tile's chains at the top
sit at 4 + 8k).
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

PERIOD_NS = 10
MARGIN = 256

# ---------------------------------------------------------------------------
# Chain reports
# ---------------------------------------------------------------------------


class ChainError(Exception):
    pass


def read_chains(path):
    """Returns {chain: (length, inverted)} from one chain report.

    Lines are 'chain position instance clock stored_value'. A lockup latch
    ('lockup') adds no cycle. The chain's last line names the end cell
    (inverter or buffer) behind the last flop, at the position equal to the
    flop count.
    """
    flops = {}
    ends = {}
    last_value = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ChainError(f'{path}:{number}: unreadable line "{line}"')
        chain, position, _, _, value = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
        if chain in ends:
            raise ChainError(f'{path}:{number}: chain {chain} continues after its end cell')
        if value in ('true', 'inverted'):
            if position != flops.get(chain, 0):
                raise ChainError(f'{path}:{number}: chain {chain} position {position} out of order')
            flops[chain] = position + 1
            last_value[chain] = value
        elif value == 'lockup':
            if position != flops.get(chain, 0):
                raise ChainError(f'{path}:{number}: lockup latch at position {position} out of order')
        elif value in ('inverter', 'buffer'):
            if position != flops.get(chain, 0):
                raise ChainError(f'{path}:{number}: chain {chain} ends at {position} '
                                 f'after {flops.get(chain, 0)} flops')
            ends[chain] = value
        else:
            raise ChainError(f'{path}:{number}: unknown stored value "{value}"')

    if not flops:
        raise ChainError(f'{path}: no chains')
    chains = {}
    for chain, length in flops.items():
        if chain not in ends:
            raise ChainError(f'{path}: chain {chain} has no end cell')
        # The last flop holds the input with the stated polarity; its QN is
        # the complement, which an end inverter restores and a buffer keeps.
        chains[chain] = (length, (last_value[chain] == 'inverted') != (ends[chain] == 'buffer'))
    return chains


def port_chains(reports, width):
    """Maps every scan port index to (length, inverted, source)."""
    ports = {}
    for report in reports:
        path, offset, label = (report.split(':') + ['', ''])[:3]
        for chain, (length, inverted) in read_chains(path).items():
            index = int(offset or 0) + chain
            if index in ports:
                raise ChainError(f'scan port {index} claimed by two chains')
            ports[index] = (length, inverted, f'{label or Path(path).stem} chain {chain}')
    missing = sorted(set(range(width)) - set(ports))
    extra = sorted(set(ports) - set(range(width)))
    if missing or extra:
        raise ChainError(f'scan ports without a chain {missing}, chains beyond the ports {extra}')
    return ports


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------


def module_ports(netlist, top):
    """Returns [(direction, name, width)] of the top module."""
    text = Path(netlist).read_text()
    match = re.search(r'^\s*module\s+' + re.escape(top) + r'\b(.*?)^\s*endmodule', text, re.S | re.M)
    if not match:
        raise ChainError(f'{netlist}: no module {top}')
    ports = []
    for direction, msb, lsb, names in re.findall(
            r'^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);',
            match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(','):
            ports.append((direction, name.strip(), width))
    if not ports:
        raise ChainError(f'{netlist}: no ports in {top}')
    return ports


def flavour_aliases(netlists, models):
    """Modules for the LVT and SLVT cells, each wrapping the RVT model.

    The kit ships simulation models of its RVT cells only; the other
    flavours have the same function and pins.
    """
    ports = {}
    directions = {}
    for model in models:
        text = Path(model).read_text(errors='replace')
        for name, header, body in re.findall(
                r'^\s*module\s+(\w+_ASAP7_75t_R)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule', text, re.S | re.M):
            pins = []
            direction = 'input'
            for entry in header.split(','):
                words = entry.replace('logic', ' ').split()
                if not words:
                    continue
                if words[0] in ('input', 'output'):
                    direction = words[0]
                    directions.setdefault(name, {})[words[-1]] = direction
                pins.append(words[-1])
            ports[name] = pins
            for kind, names in re.findall(r'^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);', body, re.M):
                for port in names.split(','):
                    directions.setdefault(name, {})[port.strip()] = kind

    used = set()
    for netlist in netlists:
        used |= set(re.findall(r'^\s*(\w+_ASAP7_75t_(?:L|SL))\s', Path(netlist).read_text(), re.M))
    lines = []
    for cell in sorted(used):
        model = re.sub(r'_(L|SL)$', '_R', cell)
        if model not in ports:
            raise ChainError(f'no simulation model for {cell} ({model})')
        pins = ports[model]
        lines.append(f'module {cell} ({", ".join(pins)});')
        for pin in pins:
            lines.append(f'  {directions.get(model, {}).get(pin, "input")} {pin};')
        connections = ', '.join(f'.{pin}({pin})' for pin in pins)
        lines.append(f'  {model} rvt ({connections});' if pins else f'  {model} rvt ();')
        lines.append('endmodule')
    return '`timescale 1ns/1ps\n' + '\n'.join(lines) + '\n'


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------


def testbench(top, ports, chains, clocks, scan_enable, scan_in, scan_out):
    width = len(chains)
    longest = max(length for length, _, _ in chains.values())
    cycles = longest + MARGIN
    lengths = ', '.join(str(chains[index][0]) for index in range(width))
    inverted = ', '.join(str(int(chains[index][1])) for index in range(width))

    declarations = []
    connections = []
    for direction, name, size in ports:
        if name in clocks:
            connections.append(f'    .{name} (clock)')
        elif name == scan_enable:
            connections.append(f'    .{name} (1\'b1)')
        elif name == scan_in:
            connections.append(f'    .{name} (scan_in)')
        elif name == scan_out:
            connections.append(f'    .{name} (scan_out)')
        elif direction == 'input':
            # Functional inputs are held low; a scan flop ignores D in shift
            connections.append(f"    .{name} ({size}'d0)")
        else:
            declarations.append(f'  wire [{size - 1}:0] unused_{name};')
            connections.append(f'    .{name} (unused_{name})')
    for clock in clocks:
        if clock not in [name for _, name, _ in ports]:
            raise ChainError(f'no clock port {clock} in {top}')

    return f'''// ===========================================================================
// scan_shift_tb.sv : scan shift through every chain of {top}
// ===========================================================================
// Written by checks/scan_shift.py; not edited by hand.

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int HALF   = {PERIOD_NS // 2};
  localparam int LENGTH   [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
{chr(10).join(declarations)}

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  // Alternating, walking one, walking zero and a scrambled run, each 64
  // cycles, with a different phase on every chain
  function automatic logic pattern(int chain, int cycle);
    int phase;
    int mixed;
    phase = cycle % 256;
    if (phase < 64) return logic'((cycle + chain) % 2);
    if (phase < 128) return logic'(phase - 64 == chain % 64);
    if (phase < 192) return logic'(phase - 128 != (chain * 7) % 64);
    mixed = cycle * 1103515245 + chain * 12345 + 7;
    return logic'((mixed >>> 11) % 2 != 0);
  endfunction

  int checked [CHAINS];
  int wrong   [CHAINS];
  int unknown [CHAINS];
  int first   [CHAINS];

  initial begin
    int passed;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
    end

    // Input of cycle t is taken at rising edge t; after that edge a chain
    // of length n shows the input of cycle t - n + 1.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(HALF) clock = 1'b1;
      #(HALF - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = pattern(chain, cycle - LENGTH[chain] + 1) ^ INVERTED[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if (scan_out[chain] !== expected && first[chain] < 0) begin
            first[chain] = cycle;
          end
        end
      end
      #1 clock = 1'b0;
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && unknown[chain] == 0 && checked[chain] > 0) begin
        passed++;
        $display("SCAN chain %0d length %0d PASS, %0d bits", chain, LENGTH[chain], checked[chain]);
      end else begin
        $display("SCAN chain %0d length %0d FAIL, %0d wrong and %0d unknown of %0d bits, first at cycle %0d",
                 chain, LENGTH[chain], wrong[chain], unknown[chain], checked[chain], first[chain]);
      end
    end
    $display("SCAN TOTAL %0d of %0d chains pass", passed, CHAINS);
    $finish;
  end

endmodule
'''


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------


def judge(log_text, chains):
    """Returns (passed, lines) from the simulation log; anything missing fails."""
    results = {}
    details = {}
    for chain, status, detail in re.findall(r'^SCAN chain (\d+) length \d+ (PASS|FAIL),? ?(.*)$', log_text, re.M):
        results[int(chain)] = status
        details[int(chain)] = detail.strip()
    total = re.search(r'^SCAN TOTAL (\d+) of (\d+) chains pass', log_text, re.M)
    lines = []
    passed = 0
    for index in sorted(chains):
        length, inverted, source = chains[index]
        status = results.get(index, 'FAIL')
        note = ', no result in the log' if index not in results else ''
        if status == 'FAIL' and details.get(index):
            note = f', {details[index]}'
        passed += status == 'PASS'
        lines.append(f'{status}  scan port {index:2d} ({source}, {length} flops, '
                     f'{"inverted" if inverted else "true"}){note}')
    complete = total is not None and int(total.group(2)) == len(chains) and int(total.group(1)) == passed
    if total is None:
        lines.append('FAIL  no total line in the log: the simulation did not finish')
    elif not complete:
        lines.append(f'FAIL  the log total ({total.group(1)} of {total.group(2)}) disagrees with the chain lines')
    lines.append(f'scan shift: {passed} of {len(chains)} chains pass')
    return complete and passed == len(chains), lines


def main():
    parser = argparse.ArgumentParser(description='scan shift simulation through every chain')
    parser.add_argument('--top', required=True, help='top module of the netlist')
    parser.add_argument('--netlist', required=True, action='append',
                        help='netlist files, the level first, then the blocks it instantiates')
    parser.add_argument('--chains', required=True, action='append',
                        help='chain report, as FILE[:FIRST_PORT_INDEX[:NAME]]')
    parser.add_argument('--models', nargs='+', default=[], help='cell and macro simulation models')
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--out', required=True, help='folder of the testbench and log')
    parser.add_argument('--simulator', required=True,
                        help='simulator command; the sources and the top module scan_shift_tb follow it')
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / 'simulation.log'
    try:
        ports = module_ports(args.netlist[0], args.top)
        widths = {name: width for _, name, width in ports}
        if args.scan_in not in widths or widths[args.scan_in] != widths.get(args.scan_out):
            raise ChainError(f'{args.top}: scan ports {args.scan_in} and {args.scan_out} missing or unequal')
        chains = port_chains(args.chains, widths[args.scan_in])
        (out / 'cell_flavours.v').write_text(flavour_aliases(args.netlist, args.models))
        (out / 'scan_shift_tb.sv').write_text(
            testbench(args.top, ports, {index: value for index, value in chains.items()},
                      args.clock, args.scan_enable, args.scan_in, args.scan_out))
    except (ChainError, OSError) as error:
        print(f'FAIL  scan shift cannot run: {error}')
        return 1

    sources = [*args.models, str(out / 'cell_flavours.v'), *args.netlist, str(out / 'scan_shift_tb.sv')]
    command = f'{args.simulator} {" ".join(sources)}'
    (out / 'command.txt').write_text(command + '\n')
    with open(log, 'w') as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    passed, lines = judge(log.read_text(errors='replace'), chains)
    if status != 0:
        lines.append(f'FAIL  the simulator exited with {status}, see {log}')
        passed = False
    print('\n'.join(lines))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
