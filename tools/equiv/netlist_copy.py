#!/usr/bin/env python3
# ===========================================================================
# netlist_copy.py : netlist copy for the equivalence check
# ===========================================================================
"""Copies a flat gate netlist for the equivalence check.

The named output ports of the top module become internal wires, so that the
check leaves them out as the reference does, and instances of cells without
logic (taps, fill, decap) are dropped. With --change, one instance gets
another cell of the same pins, to make a netlist that the check must reject.
The instance is named, or with "auto" it is the first swappable gate whose
output is read by another cell.
"""

import argparse
import re
import sys

# Physical-only cells of the kit
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")

# Cell swaps of equal pins for --change
SWAPS = {"AND2x2": "OR2x2", "NAND2x1": "NOR2x1", "XOR2x1": "XNOR2x1", "XOR2x2": "XNOR2x2"}


def module_span(lines, top):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"\s*module\s+" + re.escape(top) + r"\b", line):
            start = index
        elif start is not None and re.match(r"\s*endmodule\b", line):
            return start, index
    sys.exit(f"netlist_copy: module {top} not found")


def statements(lines, start, end):
    """Yields (first, last) line indices of each statement in the body."""
    first = None
    for index in range(start, end):
        if first is None:
            if not lines[index].strip():
                continue
            first = index
        if lines[index].rstrip().endswith(";"):
            yield first, index
            first = None


def swappable(cell, text, readers):
    base = re.match(r"(\w+?)_ASAP7_75t_\w+$", cell)
    output = re.search(r"\.Y\(([^()]+)\)", text)
    return bool(base and base.group(1) in SWAPS and output and readers.get(output.group(1).strip(), 0) > 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--change", help="instance whose cell is swapped")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    start, end = module_span(lines, args.top)
    readers = {}
    if args.change == "auto":
        for net in re.findall(r"\.\w+\(([^()]+)\)", "\n".join(lines[start:end])):
            readers[net.strip()] = readers.get(net.strip(), 0) + 1
    removed = set(args.remove_port)
    keep = [True] * len(lines)
    found_ports = set()
    dropped = 0
    changed = None

    for first, last in statements(lines, start, end):
        text = " ".join(lines[first:last + 1])

        # Module header: the ports go from the list
        if first == start:
            head, _, rest = text.partition("(")
            names = [name.strip() for name in rest.rsplit(")", 1)[0].split(",")]
            kept = [name for name in names if name not in removed]
            found_ports |= set(names) & removed
            lines[first] = f"{head}({', '.join(kept)});"
            for index in range(first + 1, last + 1):
                keep[index] = False
            continue

        # Port declarations become wires
        declaration = re.match(r"(\s*)output(\s+(\[[^]]+\]\s*)?)(\S+)\s*;", text)
        if declaration and declaration.group(4) in removed:
            lines[first] = f"{declaration.group(1)}wire{declaration.group(2)}{declaration.group(4)};"
            for index in range(first + 1, last + 1):
                keep[index] = False
            continue

        instance = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", text)
        if not instance:
            continue
        cell, name = instance.group(1), instance.group(2)
        if PHYSICAL_CELLS.match(cell):
            for index in range(first, last + 1):
                keep[index] = False
            dropped += 1
        elif not changed and args.change and (
                name.lstrip("\\") == args.change.lstrip("\\")
                or args.change == "auto" and swappable(cell, text, readers)):
            base = re.match(r"(\w+?)(_ASAP7_75t_\w+)$", cell)
            if not base or base.group(1) not in SWAPS:
                sys.exit(f"netlist_copy: no swap for cell {cell} of {name}")
            lines[first] = lines[first].replace(cell, SWAPS[base.group(1)] + base.group(2), 1)
            changed = f"{name} {cell} -> {SWAPS[base.group(1)]}{base.group(2)}"

    missing = removed - found_ports
    if missing:
        sys.exit(f"netlist_copy: ports not in {args.top}: {' '.join(sorted(missing))}")
    if args.change and not changed:
        sys.exit(f"netlist_copy: instance {args.change} not found")

    with open(args.output, "w") as out:
        out.write("\n".join(line for line, wanted in zip(lines, keep) if wanted))
    print(f"netlist_copy: {args.output}, ports removed {' '.join(sorted(removed)) or 'none'}, "
          f"{dropped} physical cells dropped" + (f", changed {changed}" if changed else ""))


if __name__ == "__main__":
    main()
