import os
import sys

import pya

# Picture of the metal ECO's supply bridges: TopMetal1, TopVia2 and TopMetal2 of one window of
# the ECO's GDS, with the TopMetal2 that release 1.4 lacks drawn in red. Variables from the
# command line (klayout -zz -r FILE -rd NAME=VALUE): old and new (the two GDS files), box
# ("x0 y0 x1 y1" in um), image (the PNG to write) and width (pixels, 1000 unless given).
width = int(globals().get("width", "1000"))


def stop(message):
    print(f"eco supply image FAIL: {message}")
    sys.exit(2)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(os.path.abspath(path))
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells, expected one")
    return layout


try:
    x0, y0, x1, y1 = (float(value) for value in box.split())
except (NameError, ValueError):
    stop("box must be four numbers in um")
old_layout = read(old)
new_layout = read(new)
dbu = new_layout.dbu
area = pya.DBox(x0, y0, x1, y1).to_itype(dbu)


def shapes(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        stop(f"no layer {layer}/{datatype}")
    return pya.Region(layout.top_cell().begin_shapes_rec_overlapping(index, area)).merged() & pya.Region(area)


# A scratch layout of the window alone, one layer for each thing drawn
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("window")
layers = [
    ("TopMetal1", 126, 0, 0x7f9fd0),
    ("TopVia2", 133, 0, 0x404040),
    ("TopMetal2", 134, 0, 0xe0b040),
    ("TopMetal2 added by the ECO", 134, 0, 0xd02020),
]
new_top_metal = shapes(new_layout, 134, 0)
added = new_top_metal - shapes(old_layout, 134, 0)
regions = [shapes(new_layout, 126, 0), shapes(new_layout, 133, 0), new_top_metal - added, added]
if added.is_empty():
    stop("the window holds no TopMetal2 that release 1.4 lacks")
for number, (region, (name, layer, datatype, colour)) in enumerate(zip(regions, layers)):
    cell.shapes(picture.layer(pya.LayerInfo(1000 + number, 0, name))).insert(region)

scratch = os.path.abspath(image) + ".gds"
picture.write(scratch)
view = pya.LayoutView()
index = view.load_layout(scratch, False)
os.remove(scratch)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for number, (name, layer, datatype, colour) in enumerate(layers):
    properties = pya.LayerProperties()
    properties.source = f"{1000 + number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if number != 0 else 5
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
height = int(round(width * (y1 - y0) / (x1 - x0)))
view.save_image(os.path.abspath(image), width, height)
print(f"wrote {image}: {added.count()} added TopMetal2 shapes, {added.area() * dbu ** 2:.1f} um2, "
      f"in ({x0}, {y0}) to ({x1}, {y1})")
