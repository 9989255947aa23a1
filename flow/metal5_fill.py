import klayout.db as db

# A second Metal5 pass of 1 um squares in the gaps of the first, away from
# the macros, for a layout whose 800 um windows over the logic fall under the
# kit's 25% with the sparse first pass alone. The squares keep the first
# pass's 0.5 um from wires, 0.6 um from every other fill shape and the die
# edge clearance, so the windows over the macros do not change.
SIZE = 1.0
GAP = 0.6
WIRE_CLEARANCE = 0.5
EDGE_CLEARANCE = 2.0
MACRO_CLEARANCE = 1.0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def drawn(layer, datatype):
    return db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


fill_layer = layout.layer(67, 22)
metal5 = drawn(67, 0) + drawn(67, 2)
macros = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13")])
free = db.Region(die.enlarged(-um(EDGE_CLEARANCE), -um(EDGE_CLEARANCE)))
free -= metal5.sized(um(WIRE_CLEARANCE))
free -= drawn(67, 22).sized(um(GAP))
free -= macros.sized(um(MACRO_CLEARANCE))
free.merge()

# candidate squares on one grid, kept where they lie wholly in free space
pitch = um(SIZE + GAP)
size = um(SIZE)
placed = 0
shapes = top.shapes(fill_layer)
for polygon in free.each():
    box = polygon.bbox()
    x0 = die.left + um(EDGE_CLEARANCE) + -(-(box.left - die.left - um(EDGE_CLEARANCE)) // pitch) * pitch
    y0 = die.bottom + um(EDGE_CLEARANCE) + -(-(box.bottom - die.bottom - um(EDGE_CLEARANCE)) // pitch) * pitch
    candidates = db.Region()
    for x in range(x0, box.right - size + 1, pitch):
        for y in range(y0, box.top - size + 1, pitch):
            candidates.insert(db.Box(x, y, x + size, y + size))
    for square in candidates.inside(db.Region(polygon)).each():
        shapes.insert(square)
        placed += 1

area = placed * SIZE * SIZE
line = "%-10s %8d shapes %12.0f um2 %6.2f%% of the die, second pass" % (
    "Metal5", placed, area, 100.0 * area / (die.area() * dbu * dbu))
print("fill: " + line, flush=True)
layout.write(output)
with open(report, "a") as record:
    record.write(line + "\n")
