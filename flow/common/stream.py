# ===========================================================================
# stream.py : routed DEF merged with cell and block GDS
# ===========================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", nargs="*", default=["fake*"])
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ---------------------------------------------------------------------------
# DEF with the LEF views
# ---------------------------------------------------------------------------

# Every LEF goes by its absolute path, since the technology's own LEF paths
# count from the DEF's folder and a wrong one only warns.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------------------
# Cell contents from GDS
# ---------------------------------------------------------------------------

sources = []
for path in args.gds:
    source = db.Layout()
    source.read(path)
    sources.append(source)


def find_source(name):
    for source in sources:
        if source.has_cell(name):
            return source, source.cell(name)
    return None, None


def layer_index(source, source_layer):
    info = source.get_info(source_layer)
    return layout.layer(info)


filled = set()


def fill(target, source, source_cell):
    scale = db.ICplxTrans(source.dbu / layout.dbu)
    for source_layer in source.layer_indexes():
        shapes = source_cell.shapes(source_layer)
        if not shapes.is_empty():
            target.shapes(layer_index(source, source_layer)).insert(shapes, scale)
    for instance in source_cell.each_inst():
        if instance.is_regular_array():
            sys.exit(f"stream: array instance in {source_cell.name} is not handled")
        child_name = source.cell(instance.cell_index).name
        child = layout.cell(child_name)
        if child is None:
            child = layout.create_cell(child_name)
        if child.cell_index() not in filled:
            filled.add(child.cell_index())
            fill(child, source, source.cell(instance.cell_index))
        target.insert(db.DCellInstArray(child.cell_index(), instance.dcplx_trans))


# LEF masters, as opposed to the vias that the DEF reader makes cells of
masters = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                masters.add(words[1])

# The DEF reader draws each master from its LEF, so those shapes are
# cleared before the drawn layout takes their place.
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
placeholders = [cell for cell in layout.each_cell() if cell.name in masters and cell.name in used]
empty = []
for cell in placeholders:
    source, source_cell = find_source(cell.name)
    if source is None:
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            sys.exit(f"stream: no GDS holds {cell.name}")
        cell.clear()
        empty.append(cell.name)
        continue
    cell.clear()
    filled.add(cell.cell_index())
    fill(cell, source, source_cell)

layout.cleanup()
# No time stamps, so that a GDS streamed again from the same DEF is the same
# file, as the sign-off of the level above checks by its hash
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"stream: {len(placeholders)} masters, {len(filled)} cells filled, empty: {' '.join(sorted(empty)) or 'none'}")
print(f"stream: wrote {args.out}")
