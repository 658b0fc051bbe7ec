#!/usr/bin/env python3
# ===========================================================================
# correlate.py : flow against sign-off slack, endpoint by endpoint
# ===========================================================================
"""Tables of a level's worst sign-off endpoints beside the flow's slacks.

Reads the sign-off's timing tables (timing/func/<corner>/sta.tsv) and the
endpoint tables that flow/common/correlate.tcl writes, and prints
reStructuredText tables of the worst setup endpoints at SS and the worst
hold endpoints at FF, with the difference split into launch clock, data
path and capture by the flow's session on the sign-off's wires. Any
missing input, unparsed line or endpoint found in one side only for a row
is an error.
"""

import argparse
import csv
import statistics
import sys


def signoff_slacks(path, side):
    """Worst sign-off slack in ps and its startpoint, by endpoint."""
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                sys.exit(f"correlate: {path}:{number}: unparsed slack line")
            slack = float(fields[4]) * 1000.0
            endpoint = fields[5]
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, fields[6])
    if not slacks:
        sys.exit(f"correlate: {path} holds no {side} slack")
    return slacks


def flow_slacks(path, mode, side):
    """Flow session's rows of one mode and side, by endpoint."""
    rows = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row["mode"] == mode and row["side"] == side:
                rows[row["endpoint"]] = {key: (float(value) if key.endswith("_ps") else value)
                                         for key, value in row.items()}
    if not rows:
        sys.exit(f"correlate: {path} holds no {mode} {side} rows")
    return rows


def short(name, width):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def cause(launch, data, capture, rest, side):
    """Largest part of the difference, in the sign-off's favour or not."""
    parts = {"launch clock": launch, "data path": data, "capture clock": capture,
             "session": rest}
    name = max(parts, key=lambda key: abs(parts[key]))
    if abs(parts[name]) < 0.5:
        return "within 0.5 ps"
    if name == "session":
        return "session, not wires"
    return f"wires, {name}"


def table(title, rows, widths):
    lines = [f".. table:: {title}", ""]
    rule = "  ".join("=" * width for width in widths)
    lines.append("   " + rule)
    for index, row in enumerate(rows):
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("   " + rule)
    lines.append("   " + rule)
    return "\n".join(lines)


def compare(label, signoff, session, alone, wires, side, count):
    """Rows of the worst sign-off endpoints, and the spread over all."""
    worst = sorted(signoff.items(), key=lambda item: item[1][0])[:count]
    header = ["Endpoint", "Startpoint", "Sign-off", "ECO session", "Flow, one corner",
              "Flow on sign-off wires", "Difference", "Launch", "Data", "Capture", "Cause"]
    rows = [header]
    for endpoint, (slack, startpoint) in worst:
        for name, table_rows in (("ECO session", session), ("one corner", alone), ("sign-off wires", wires)):
            if endpoint not in table_rows:
                sys.exit(f"correlate: {label} {endpoint} missing from the flow's {name} table")
        own = alone[endpoint]
        theirs = wires[endpoint]
        launch = theirs["launch_ps"] - own["launch_ps"]
        data = (theirs["arrival_ps"] - theirs["launch_ps"]) - (own["arrival_ps"] - own["launch_ps"])
        capture = theirs["required_ps"] - own["required_ps"]
        rest = slack - theirs["slack_ps"]
        # A later launch or a slower data path costs setup and gives hold;
        # signs are shown as they move the slack
        if side == "max":
            moved = (-launch, -data, capture)
        else:
            moved = (launch, data, -capture)
        # The split holds only where both wires give the same worst path
        if own["startpoint"] == theirs["startpoint"]:
            parts = [f"{part:+.1f}" for part in moved]
            reason = cause(*moved, rest, side)
        else:
            parts = ["", "", ""]
            reason = "other worst startpoint"
        rows.append([short(endpoint, 44), short(startpoint, 30), f"{slack:+.1f}",
                     f"{session[endpoint]['slack_ps']:+.1f}", f"{own['slack_ps']:+.1f}",
                     f"{theirs['slack_ps']:+.1f}", f"{slack - session[endpoint]['slack_ps']:+.1f}",
                     *parts, reason])
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(header))]
    common = [endpoint for endpoint in session if endpoint in signoff]
    offsets = sorted(signoff[endpoint][0] - session[endpoint]["slack_ps"] for endpoint in common)
    if not offsets:
        sys.exit(f"correlate: {label} has no endpoint in both")
    spread = (len(offsets), offsets[0], offsets[len(offsets) // 100], statistics.median(offsets), offsets[-1])
    return rows, widths, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--flow", required=True, help="folder of correlate.tcl's tables")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    for side, corner, kind in (("max", "slow", "SS"), ("min", "fast", "FF")):
        signoff = signoff_slacks(f"{args.signoff}/timing/func/{kind}/sta.tsv", side)
        session = flow_slacks(f"{args.flow}/session_{corner}.tsv", "func", side)
        alone = flow_slacks(f"{args.flow}/alone_{corner}.tsv", "func", side)
        wires = flow_slacks(f"{args.flow}/wires_{corner}.tsv", "func", side)
        rows, widths, spread = compare(args.label, signoff, session, alone, wires, side, args.count)
        name = "setup at SS" if side == "max" else "hold at FF"
        print(table(f"{args.label}, {args.count} worst {name} endpoints of the sign-off, ps", rows, widths))
        print()
        print(f"{args.label} {name}: sign-off less ECO session over {spread[0]} endpoints, "
              f"lowest {spread[1]:+.1f} ps, first percentile {spread[2]:+.1f} ps, "
              f"median {spread[3]:+.1f} ps, highest {spread[4]:+.1f} ps")
        print()


if __name__ == "__main__":
    main()
