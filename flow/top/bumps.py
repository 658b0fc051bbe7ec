# ===========================================================================
# bumps.py : supply bump feed points on the top's M9 straps
# ===========================================================================

# Writes the power sources of the top's sign-off configuration from a DEF
# of the top: python3 flow/top/bumps.py TOP.def OUT.toml

import re
import sys

# Bump array
pitch     = 43.2               # same-rail pitch, both directions (um)
pad       = 16.0               # pad width (um)
first_row = {"VDD": 20.0, "VSS": 41.6}
feeds     = (-6.0, 0.0, 6.0)   # points along the strap under a pad (um)

def_file, out_file = sys.argv[1], sys.argv[2]
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

# M9 straps of each net, by their centre line
straps = {"VDD": set(), "VSS": set()}
section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
net = None
for line in section.splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1)
    stripe = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\S+) \S+ \) \( (\S+) \S+ \)", line)
    if stripe and net in straps and stripe.group(1) == stripe.group(2):
        straps[net].add(float(stripe.group(1)) / units)
for name, found in straps.items():
    if not found:
        sys.exit(f"bumps: no M9 straps of {name} in {def_file}")

# Each rail's bumps sit on the straps of that rail one bump pitch apart,
# from its first strap, rows a pitch apart, the two rails' rows half a
# pitch apart.
lines = ["# ===========================================================================",
         "# souris_dmr.bumps.toml : supply feed points, written by flow/top/bumps.py",
         "# ===========================================================================",
         "",
         "[power]"]
count = {}
for name in ("VDD", "VSS"):
    found = sorted(straps[name])
    step = round(pitch / (found[1] - found[0])) if len(found) > 1 else 1
    if len(found) > 1 and abs(step * (found[1] - found[0]) - pitch) > 1e-6:
        sys.exit(f"bumps: {name} straps {found[1] - found[0]:.3f} um apart do not divide the bump pitch")
    columns = found[::step]
    rows = []
    y = first_row[name]
    while y + pad / 2 <= die[3]:
        rows.append(y)
        y += pitch
    points = [(x, y + step) for x in columns for y in rows for step in feeds]
    count[name] = len(columns) * len(rows)
    body = ",\n  ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
    lines.append(f"sources.{name} = [\n  {body},\n]")
open(out_file, "w").write("\n".join(lines) + "\n")
print(f"bumps: VDD {count['VDD']} bumps, VSS {count['VSS']} bumps, {len(feeds)} points each")
