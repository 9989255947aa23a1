import glob
import os
import re

import pya

WIDTH = 1200
MARGIN = 12
LEGEND = 30
BACKGROUND = "#14171c"
FRAME = "#a9bddf"
GRID = ("Metal5", "TopMetal1", "TopMetal2")
PHYSICAL = re.compile(r"_(fill|decap)_")
PIN_DEPTH = 14.0
PIN_WIDTH = 2.0

# drawing order, bottom first
STYLES = [
    ("standard cells", "#4a9c80"),
    ("SRAM macros", "#2b3350"),
    ("Metal5 straps", "#4f7fb8"),
    ("TopMetal1 straps", "#a3476a"),
    ("TopMetal2 straps", "#b7e35a"),
    ("pins", "#ffd43b"),
]

# libraries
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
cell_lef = platform + "/sg13g2_stdcell.lef"
macro_lefs = sorted(glob.glob(sram + "/RM_IHPSG13_*.lef"))


def masters(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


cell_names = masters([cell_lef])
macro_names = masters(macro_lefs)

# outlines, supply grid and pins from the DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/sg13g2_tech.lef", cell_lef] + macro_lefs
config.read_lef_with_def = False
# The cells' LEF macros carry a FOREIGN line, and without mode 1 the reader
# leaves them as empty cells waiting for a GDS, with no outline to draw.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_pin_names = False
config.produce_regions = False
config.special_routing_suffix = ".SPNET"
config.special_routing_datatype = 1
config.pins_suffix = ".PIN"
config.instance_property_name = "name"

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
dbu = source.dbu
layers = {source.get_info(index).name: index for index in source.layer_indexes()}
die = top.bbox_per_layer(layers["OUTLINE"])

# one flat layer for each entry of the legend
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
drawn = {name: picture.layer(number, 0) for number, (name, color) in enumerate(STYLES)}
frames = picture.layer(len(STYLES), 0)

cells = pya.Region()
macros = []
for instance in top.each_inst():
    master = instance.cell.name
    if master in macro_names:
        macros.append((instance.property("name"), instance.bbox()))
    elif master in cell_names and not PHYSICAL.search(master):
        cells.insert(instance.bbox())
canvas.shapes(drawn["standard cells"]).insert(cells.merged())
for name, box in macros:
    canvas.shapes(drawn["SRAM macros"]).insert(box)
    canvas.shapes(frames).insert(box)
canvas.shapes(frames).insert(die)

for layer in GRID:
    if layer + ".SPNET" in layers:
        straps = pya.Region(top.begin_shapes_rec(layers[layer + ".SPNET"]))
        canvas.shapes(drawn[layer + " straps"]).insert(straps)

# A pin is far narrower than a pixel, so each one on the die edge is drawn as
# a tick into the die. The supply pins lie on the straps inside the ring.
depth = int(PIN_DEPTH / dbu)
half = int(PIN_WIDTH / dbu / 2)
edge_pins = {"north": 0, "south": 0, "east": 0, "west": 0}
for name, index in layers.items():
    if not name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        center = box.center()
        if box.top >= die.top:
            edge = "north"
            tick = pya.Box(center.x - half, die.top - depth, center.x + half, die.top)
        elif box.bottom <= die.bottom:
            edge = "south"
            tick = pya.Box(center.x - half, die.bottom, center.x + half, die.bottom + depth)
        elif box.left <= die.left:
            edge = "west"
            tick = pya.Box(die.left, center.y - half, die.left + depth, center.y + half)
        elif box.right >= die.right:
            edge = "east"
            tick = pya.Box(die.right - depth, center.y - half, die.right, center.y + half)
        else:
            continue
        edge_pins[edge] += 1
        canvas.shapes(drawn["pins"]).insert(tick)

# whole die, with room for the legend below
scale = (WIDTH - 2 * MARGIN) / die.width()
height = int(die.height() * scale) + 2 * MARGIN + LEGEND
area = pya.DBox(
    (die.left - MARGIN / scale) * dbu,
    (die.bottom - (MARGIN + LEGEND) / scale) * dbu,
    (die.right + MARGIN / scale) * dbu,
    (die.top + MARGIN / scale) * dbu,
)

view = pya.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, color in STYLES + [("frames", FRAME)]:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (len(STYLES) if name == "frames" else picture.get_info(drawn[name]).layer)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if name == "frames" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
image = view.get_image_with_options(WIDTH, height, 1, 1, 0, area, False)

# macro names, in the largest font that fits the narrowest macro
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
font = pya.QFont("DejaVu Sans")
for size in range(15, 7, -1):
    font.setPixelSize(size)
    metrics = pya.QFontMetrics(font)
    if all(metrics.horizontalAdvance(name) + 8 <= box.width() * scale for name, box in macros):
        break
painter.setFont(font)
shade = pya.QColor(BACKGROUND)
shade.setAlpha(200)
for name, box in macros:
    width = metrics.horizontalAdvance(name) + 8
    height_text = metrics.height() + 2
    x = (box.center().x * dbu - area.left) / dbu * scale - width / 2
    y = (area.top - box.center().y * dbu) / dbu * scale - height_text / 2
    label = pya.QRect(int(x), int(y), width, height_text)
    painter.fillRect(label, shade)
    painter.setPen(pya.QColor("#ffffff"))
    painter.drawText(label, int(pya.Qt.AlignCenter), name)

# legend
font.setPixelSize(12)
painter.setFont(font)
metrics = pya.QFontMetrics(font)
x = MARGIN
y = height - LEGEND + 8
for name, color in STYLES:
    if name.endswith(" straps") and name.split()[0] + ".SPNET" not in layers:
        continue
    if name == "pins":
        name += " (%s)" % ", ".join("%d %s" % (count, edge) for edge, count in edge_pins.items() if count)
    width = metrics.horizontalAdvance(name) + 4
    painter.fillRect(pya.QRect(x, y + 2, 12, 12), pya.QColor(color))
    painter.setPen(pya.QColor("#d8dce2"))
    painter.drawText(pya.QRect(x + 17, y, width, 16), int(pya.Qt.AlignVCenter), name)
    x += 17 + width + 18
painter.end()

if not image.save(picture_file, "PNG"):
    raise RuntimeError("cannot write " + picture_file)
