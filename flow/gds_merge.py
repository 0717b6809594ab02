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

boxes = sorted(name for name in placed if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.blackbox))
empty = sorted(name for name in placed - set(boxes) if layout.cell(name).is_empty())
if empty:
    raise SystemExit(f"no layout for {len(empty)} cells: {', '.join(empty[:10])}")
drawn = [name for name in boxes if not layout.cell(name).is_empty()]
if drawn:
    raise SystemExit(f"black boxes with shapes: {', '.join(drawn)}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(arguments.out, save)
print(f"gds: {arguments.top}, {len(placed)} cells under {arguments.top}, black boxes {' '.join(boxes) or 'none'}")
