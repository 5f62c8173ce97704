import json
import os

import pya

# Variables from the command line (klayout -rd NAME=VALUE): release (a GDS with fill), out (the
# synthetic ECO's GDS to write) and rule_file (flow/fill.json).
layout = pya.Layout()
layout.read(os.path.abspath(release))
top = layout.top_cell()
rules = json.load(open(os.path.abspath(rule_file)))


def box(left, bottom, right, top_edge):
    return pya.DBox(left, bottom, right, top_edge).to_itype(layout.dbu)


# FILL REMOVED
# What stream.py writes for an ECO carries no fill datatype.
for rule in rules["layers"].values():
    index = layout.find_layer(rule["layer"], rule["fill_datatype"])
    if index is not None:
        layout.clear_layer(index)

# NEW WIRES
# A Metal2 and a Metal3 wire with a Via2 at their crossing in the west column, where both
# metals and their fill are densest, and a Metal2 stub in the north-west corner.
metal2 = layout.layer(10, 0)
metal3 = layout.layer(30, 0)
via2 = layout.layer(29, 0)
wires = [
    (metal2, box(70.0, 1200.0, 70.2, 1230.0)),
    (metal3, box(60.0, 1215.0, 90.0, 1215.2)),
    (via2, box(70.005, 1215.005, 70.195, 1215.195)),
    (metal2, box(510.0, 2075.0, 530.0, 2075.2)),
]
for index, shape in wires:
    top.shapes(index).insert(shape)
    print(f"added {layout.get_info(index)} {shape.to_dtype(layout.dbu)}")

# SEGMENT REMOVED
# The middle micron of the longest top-level Metal3 wire near (325, 1325) is cut out.
search = box(300.0, 1300.0, 350.0, 1350.0)
longest = max(top.shapes(metal3).each_overlapping(search), key=lambda shape: max(shape.bbox().width(), shape.bbox().height()))
outline = longest.bbox()
middle = outline.center()
half = round(0.5 / layout.dbu)
if outline.width() > outline.height():
    cut = pya.Box(middle.x - half, outline.bottom, middle.x + half, outline.top)
else:
    cut = pya.Box(outline.left, middle.y - half, outline.right, middle.y + half)
remainder = pya.Region(longest.polygon) - pya.Region(cut)
top.shapes(metal3).erase(longest)
top.shapes(metal3).insert(remainder)
print(f"cut {cut.to_dtype(layout.dbu)} out of Metal3 {outline.to_dtype(layout.dbu)}")

layout.write(os.path.abspath(out))
