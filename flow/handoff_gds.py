import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--facts", required=True, help="outline and pins of the routed database")
parser.add_argument("--blocks", nargs="*", default=[], help="partitions, placed as often as the database has them")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

lines = []


def check(passed, message):
    lines.append(f"{'PASS' if passed else 'FAIL'} {arguments.top} gds: {message}")


def finish():
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + [f"END {arguments.top} gds"]) + "\n")
    raise SystemExit(0)


facts = {}
for line in open(arguments.facts):
    words = line.split(maxsplit=1)
    if len(words) == 2 and words[0] in ("dbu", "die", "outline"):
        facts[words[0]] = [int(value) for value in words[1].strip("{}\n").split()]
    elif len(words) == 2 and words[0] == "blocks":
        values = words[1].strip("{}\n").split()
        facts["blocks"] = dict(zip(values[0::2], (int(value) for value in values[1::2])))

layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    check(False, f"{arguments.gds} is unreadable: {str(error).splitlines()[0]}")
    finish()

tops = [cell.name for cell in layout.top_cells()]
check(tops == [arguments.top], f"top cell {', '.join(tops) or 'none'}")
top = layout.cell(arguments.top)
if top is None:
    finish()

# the drawing fills the die box of the database, to the grid
box = top.dbbox()
die = [value / facts["dbu"][0] for value in facts["die"]]
drawn = [box.left, box.bottom, box.right, box.top]
check(all(abs(a - b) < 0.0015 for a, b in zip(drawn, die)),
      f"drawing box {' '.join(f'{value:g}' for value in drawn)} um, die box {' '.join(f'{value:g}' for value in die)} um")
check(top.bbox().empty() is False and layout.layers() > 0, f"{layout.layers()} layers drawn")

# nothing drawn in a notch of the outline
scale = facts["dbu"][0]
corners = facts["outline"]
if len(corners) > 8:
    outline = db.DPolygon([db.DPoint(x / scale, y / scale) for x, y in zip(corners[0::2], corners[1::2])])
    notch = db.Region(db.DBox(*die).to_itype(layout.dbu)) - db.Region(outline.to_itype(layout.dbu))
    found = 0
    for polygon in notch.each():
        search = polygon.bbox().enlarged(-1, -1)
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec_overlapping(layer, search)
            while not shapes.at_end():
                shape = shapes.shape()
                drawn = shape.polygon if shape.polygon is not None else db.Polygon(shape.bbox())
                if not (notch & db.Region(drawn.transformed(shapes.trans()))).is_empty():
                    found += 1
                shapes.next()
    check(found == 0 and not notch.is_empty(), f"{found} shapes in the notch of {notch.area() * layout.dbu ** 2:.0f} um2")

# partitions placed as their own drawings
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + (instance.na * instance.nb if instance.is_regular_array() else 1)
for name in arguments.blocks:
    count = facts.get("blocks", {}).get(name, 0)
    cell = layout.cell(name)
    shapes = 0
    if cell is not None:
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    check(count > 0 and counts.get(name, 0) == count and shapes > 0,
          f"{counts.get(name, 0)} placements of {name} (expected {count}), {shapes} shapes of its own")
finish()
