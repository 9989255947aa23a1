import klayout.db as db
import numpy

# Fill shapes stand on a grid over the die, in one or more passes per layer:
# width, height and gap of the shapes of each pass, with the grid shifted by
# a share of its pitch where given, then the clearance to each drawn layer
# that may stop one. On Metal2 to Metal4 small squares follow the large ones
# on four grids shifted by half a pitch, which find the gaps between wires
# that one grid straddles. Fill keeps away from wires as far as the kit's
# density windows allow: 0.6 um on Metal4, and the kit's 0.42 um on Metal2
# and Metal3, whose 800 um windows over the spine would fall under 25% or
# keep less than 1.5 points above it with more. For the same reason the small
# Metal2 squares keep only 0.42 um from each other. Metal5 and TopMetal1 take
# one sparse pass, so the straps over the macros do not take them past 60%.
# TopMetal2 fill stays out of the corridor of the chip's supply lines, which
# already holds the fill's clearance to them. Activ fill keeps 0.42 um from
# Activ, 1.1 um from contacts and poly and 1.0 um from wells and TRANS.
SHIFTS = ((0.0, 0.0), (0.5, 0.5), (0.5, 0.0), (0.0, 0.5))
SMALL = [(1.0, 1.0, 0.6, shift) for shift in SHIFTS]
SMALL_CLOSE = [(1.0, 1.0, 0.42, shift) for shift in SHIFTS]
LAYERS = {
    "Metal1": ((8, 22), [(2.0, 5.0, 1.2), (1.0, 1.0, 0.8)], [((8, 0), 0.45), ((8, 2), 0.45)]),
    "Metal2": ((10, 22), [(3.0, 3.0, 0.6)] + SMALL_CLOSE, [((10, 0), 0.42), ((10, 2), 0.42)]),
    "Metal3": ((30, 22), [(3.0, 3.0, 0.6)] + SMALL, [((30, 0), 0.42), ((30, 2), 0.42)]),
    "Metal4": ((50, 22), [(3.0, 3.0, 0.6)] + SMALL, [((50, 0), 0.6), ((50, 2), 0.6)]),
    "Metal5": ((67, 22), [(3.0, 2.0, 1.0)], [((67, 0), 0.5), ((67, 2), 0.5)]),
    "TopMetal1": ((126, 22), [(10.0, 5.0, 3.0)], [((126, 0), 3.0), ((126, 2), 3.0)]),
    "TopMetal2": ((134, 22), [(8.0, 8.0, 4.0)], [((134, 0), 3.0), ((134, 2), 3.0), ((26, 0), 4.9)]),
    "Activ": ((1, 22), [(3.4, 3.4, 1.6)], [((1, 0), 0.42), ((6, 0), 1.1), ((5, 0), 1.1), ((31, 0), 1.0),
                                          ((32, 0), 1.0), ((26, 0), 1.0)]),
}
EDGE_CLEARANCE = 2.0

# The macros' arrays fill Metal1 to Metal4 and the substrate, so those layers
# get no fill over a macro and its shapes there are not read one by one.
MACROS = "RM_IHPSG13*"
MACRO_CLEARANCE = 1.0
UNDER_MACROS = {"Activ", "Metal1", "Metal2", "Metal3", "Metal4"}

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def block(grid, boxes, clearance, origin, pitch, size):
    # Each box, grown by the clearance, stops every grid shape that it overlaps.
    if len(boxes) == 0:
        return
    boxes = numpy.asarray(boxes, dtype=numpy.int64)
    columns = grid.shape[1]
    rows = grid.shape[0]
    first_x = numpy.floor((boxes[:, 0] - clearance - size[0] - origin[0]) / pitch[0]).astype(int) + 1
    last_x = numpy.ceil((boxes[:, 2] + clearance - origin[0]) / pitch[0]).astype(int) - 1
    first_y = numpy.floor((boxes[:, 1] - clearance - size[1] - origin[1]) / pitch[1]).astype(int) + 1
    last_y = numpy.ceil((boxes[:, 3] + clearance - origin[1]) / pitch[1]).astype(int) - 1
    first_x = numpy.clip(first_x, 0, columns)
    first_y = numpy.clip(first_y, 0, rows)
    last_x = numpy.clip(last_x, -1, columns - 1)
    last_y = numpy.clip(last_y, -1, rows - 1)
    for x0, x1, y0, y1 in zip(first_x, last_x, first_y, last_y):
        if x1 >= x0 and y1 >= y0:
            grid[y0:y1 + 1, x0:x1 + 1] = True


def boxes_of(layer, datatype, skip_macros):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    shapes = top.begin_shapes_rec(index)
    if skip_macros:
        shapes.unselect_cells(MACROS)
    found = []
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        found.append((box.left, box.bottom, box.right, box.top))
        shapes.next()
    return found


corridor = []
with open(lines) as plan:
    for words in (line.split("#")[0].split() for line in plan):
        if words and words[0] == "corridor":
            corridor.append((die.left, um(float(words[1])), die.right, um(float(words[2]))))
if len(corridor) != 1:
    raise RuntimeError("fill: %s gives %d corridors, not one" % (lines, len(corridor)))

macros = [(box.left, box.bottom, box.right, box.top) for box in
          (instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith(MACROS[:-1]))]

# a metal-only change redraws the fill of its own layers alone
redrawn = layers.split(",") if "layers" in globals() else list(LAYERS)
lines = []
die_area = die.area() * dbu * dbu
for name, (target, passes, stops) in LAYERS.items():
    if name not in redrawn:
        continue
    under = name in UNDER_MACROS
    drawn = [(boxes_of(layer, datatype, under), um(clearance)) for (layer, datatype), clearance in stops]
    placed = []
    area = 0.0
    for width, height, gap, *shift in passes:
        shift = shift[0] if shift else (0.0, 0.0)
        size = (um(width), um(height))
        pitch = (um(width + gap), um(height + gap))
        origin = (die.left + um(EDGE_CLEARANCE) + int(shift[0] * pitch[0]),
                  die.bottom + um(EDGE_CLEARANCE) + int(shift[1] * pitch[1]))
        columns = int((die.right - um(EDGE_CLEARANCE) - size[0] - origin[0]) // pitch[0]) + 1
        rows = int((die.top - um(EDGE_CLEARANCE) - size[1] - origin[1]) // pitch[1]) + 1
        stopped = numpy.zeros((rows, columns), dtype=bool)
        if under:
            block(stopped, macros, um(MACRO_CLEARANCE), origin, pitch, size)
        for boxes, clearance in drawn:
            block(stopped, boxes, clearance, origin, pitch, size)
        block(stopped, placed, um(gap), origin, pitch, size)
        if name == "TopMetal2":
            block(stopped, corridor, 0, origin, pitch, size)

        shapes = top.shapes(layout.layer(*target))
        for row, column in zip(*numpy.nonzero(~stopped)):
            x = origin[0] + int(column) * pitch[0]
            y = origin[1] + int(row) * pitch[1]
            shapes.insert(db.Box(x, y, x + size[0], y + size[1]))
            placed.append((x, y, x + size[0], y + size[1]))
            area += width * height
    lines.append("%-10s %8d shapes %12.0f um2 %6.2f%% of the die" % (name, len(placed), area, 100.0 * area / die_area))
    print("fill: " + lines[-1], flush=True)

layout.write(output)
with open(report, "w") as record:
    record.write("\n".join(lines) + "\n")
