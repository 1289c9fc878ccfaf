# --------------------------------------------------------------
# views_gds.py    Merged GDS of the routed top, checked by cell
# --------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--macro", action="append", default=[], metavar="GDS")
parser.add_argument("--count", action="append", default=[], metavar="CELL=N")
parser.add_argument("--marker", action="append", default=["189/4"], metavar="LAYER/DATATYPE")
args = parser.parse_args()


def fail(message):
    print(f"views_gds.py: {message}", file=sys.stderr)
    sys.exit(1)


layout = db.Layout()
layout.read(args.top)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.top} has top cells {[cell.name for cell in tops]}")
top = tops[0]
markers = {tuple(int(v) for v in marker.split("/")) for marker in args.marker}

# Macros
# Every cell of a macro's own GDS must stand in the merged file with
# the same shapes and instances. The SRAMs share subcells whose copies
# differ in the boundary marker alone (prBoundary), and the merge keeps
# one of them, so marker layers are reported and not failed.
notes = []
for path in args.macro:
    source = db.Layout()
    source.read(path)
    if source.dbu != layout.dbu:
        fail(f"{path} has a database unit of {source.dbu}, {args.top} {layout.dbu}")
    for cell in source.each_cell():
        merged = layout.cell(cell.name)
        if merged is None:
            fail(f"{cell.name} of {path} is missing from {args.top}")
        for index in source.layer_indexes():
            info = source.get_info(index)
            other = layout.find_layer(info)
            mine = db.Region(cell.shapes(index))
            theirs = db.Region(merged.shapes(other)) if other is not None else db.Region()
            if (mine ^ theirs).is_empty():
                continue
            if (info.layer, info.datatype) in markers:
                notes.append(f"{cell.name} of {path.rsplit('/', 1)[-1]} differs on marker {info}")
                continue
            fail(f"{cell.name} of {path} differs on layer {info}")
        wanted = sorted((source.cell(i.cell_index).name, str(i.dcplx_trans), i.size()) for i in cell.each_inst())
        placed = sorted((layout.cell(i.cell_index).name, str(i.dcplx_trans), i.size()) for i in merged.each_inst())
        if wanted != placed:
            fail(f"{cell.name} of {path} has other instances in {args.top}")

# Instances of each macro, counted through the hierarchy
counts = {}
for pair in args.count:
    name, expected = pair.split("=", 1)
    if layout.cell(name) is None:
        fail(f"no cell {name} in {args.top}")
    found = 0
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        if iterator.inst_cell().name == name:
            found += 1
        iterator.next()
    if found != int(expected):
        fail(f"{name} is placed {found} times, not {expected}")
    counts[name] = found

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(args.out, options)

for note in notes:
    print(f"note: {note}")
for name, found in counts.items():
    print(f"{name}: {found} placed, equal to its own GDS")
