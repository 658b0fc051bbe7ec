#!/usr/bin/env python3
# ===========================================================================
# scan_break.py : netlist copy with one scan chain cut
# ===========================================================================
"""Writes a copy of a netlist whose chain CHAIN is cut at its middle flop:
that flop's scan input is tied low, so the scan shift check must fail on
this chain and on no other.

Usage: scan_break.py NETLIST CHAIN_REPORT CHAIN OUTPUT
"""

import re
import sys
from pathlib import Path


def main():
    netlist, report, chain, output = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

    flops = []
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == chain and fields[4] in ('true', 'inverted'):
            flops.append(fields[2])
    if not flops:
        sys.exit(f'scan_break: no chain {chain} in {report}')

    # The report escapes brackets; the netlist writes the name escaped whole
    position = len(flops) // 2
    name = flops[position].replace('\\[', '[').replace('\\]', ']')
    text = Path(netlist).read_text()
    pattern = re.compile(r'(\s\\?' + re.escape(name) + r'\s*\((?:[^;]*?))\.SI\(([^()]*)\)', re.S)
    cut, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f'scan_break: no scan input of {name} in {netlist}')

    Path(output).write_text(cut)
    print(f'scan_break: chain {chain} cut at position {position} of {len(flops)}, '
          f'scan input of {name} tied low, in {output}')


if __name__ == '__main__':
    main()
