import argparse
import fnmatch

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell and partition layouts")
parser.add_argument("--blackbox", nargs="*", default=[], help="patterns of the macros without a layout, left empty")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# the layer map of the platform, with every LEF named by its full path, since the
# technology's own LEF paths count from the DEF's folder and lose the vias elsewhere
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"{arguments.def_file} has no cell {arguments.top}")
placed = {layout.cell(index).name for index in top.called_cells()}

# each empty cell of the DEF takes its drawing from the layouts; a partition's own copy of a
# kit cell replaces the kit's with the same shapes
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in arguments.gds:
    layout.read(path, merge)

# the DEF reader turns a block about its origin, which puts a mirrored partition (MX at the top)
# one block height away from its place; each one with a drawing is moved back onto its DEF place
sizes = {}
for path in arguments.lef:
    macro = None
    block = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro, block = words[1], False
        elif words[:2] == ["CLASS", "BLOCK"]:
            block = True
        elif words[:1] == ["SIZE"] and block:
            sizes[macro] = (float(words[1]), float(words[3]))

places = {}
scale = 1000.0
in_components = False
for line in open(arguments.def_file):
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        scale = float(words[3])
    elif words[:1] == ["COMPONENTS"]:
        in_components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif in_components and words[:1] == ["-"] and words[2] in sizes and "(" in words:
        at = words.index("(")
        places[words[1]] = (words[2], float(words[at + 1]) / scale, float(words[at + 2]) / scale)

name_key = options.lefdef_config.instance_property_name
for instance in top.each_inst():
    name = instance.property(name_key)
    if name not in places or instance.cell.is_empty():
        continue
    master, x, y = places[name]
    width, height = sizes[master]
    box = instance.dcplx_trans * db.DBox(0, 0, width, height)
    shift = db.DVector(x - box.left, y - box.bottom)
    if shift.length() > 0.0005:
        instance.dcplx_trans = db.DCplxTrans(shift) * instance.dcplx_trans
        print(f"gds: {name} ({master}) moved by {shift.x:.3f} {shift.y:.3f} um onto its DEF place")
    if abs(instance.dbbox().left - x) + abs(instance.dbbox().bottom - y) > 0.0005:
        raise SystemExit(f"{name} ({master}) is not at its DEF place {x} {y}: {instance.dbbox()}")

boxes = sorted(name for name in placed if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.blackbox))
empty = sorted(name for name in placed - set(boxes) if layout.cell(name).is_empty())
if empty:
    raise SystemExit(f"no layout for {len(empty)} cells: {', '.join(empty[:10])}")
drawn = [name for name in boxes if not layout.cell(name).is_empty()]
if drawn:
    raise SystemExit(f"black boxes with shapes: {', '.join(drawn)}")

save = db.SaveLayoutOptions()
save.format = "GDS2"

# no write time in the header, so that the same layout gives the same file
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(arguments.out, save)
print(f"gds: {arguments.top}, {len(placed)} cells under {arguments.top}, black boxes {' '.join(boxes) or 'none'}")
