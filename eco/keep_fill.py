import klayout.db as db

# fill of the frozen layers, taken over from the released GDS
KEPT = {"Activ": (1, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
released = db.Layout()
released.read(frozen)
released_top = released.top_cell()
if abs(released.dbu - layout.dbu) > 1e-12:
    raise RuntimeError("keep fill: %s and %s differ in database unit" % (input, frozen))

lines = []
for name, (layer, datatype) in KEPT.items():
    source = released.find_layer(layer, datatype)
    target = layout.layer(layer, datatype)
    if source is None:
        raise RuntimeError("keep fill: %s has no %s fill" % (frozen, name))
    if not top.shapes(target).is_empty():
        raise RuntimeError("keep fill: %s already holds %s fill" % (input, name))
    top.shapes(target).insert(released_top.shapes(source))
    lines.append("%-10s %8d shapes kept" % (name, released_top.shapes(source).size()))
    print("keep fill: " + lines[-1], flush=True)

layout.write(output)
with open(report, "a") as record:
    record.write("\n".join(lines) + "\n")
