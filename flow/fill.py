import json
import os

import pya

# Variables from the command line (klayout -rd NAME=VALUE): gds (read and written again),
# rule_file (a JSON file of fill rules) and threads.
rules = json.load(open(os.path.abspath(rule_file)))
threads = int(globals().get("threads", "1"))

layout = pya.Layout()
layout.read(os.path.abspath(gds))
top = layout.top_cell()
die = top.bbox()


def units(value):
    return round(value / layout.dbu)


# FREE AREA
# The die less the layer's shapes grown by the rule's space, and for device layers less every
# cell's outline too, worked out in tiles on several threads.
def free_area(layer, rule, outlines):
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_size(rules["tile"], rules["tile"])
    processor.tile_border(rule["space"] + 1.0, rule["space"] + 1.0)
    processor.threads = threads
    processor.input("drawn", layout, top.cell_index(), layer)
    processor.var("space", units(rule["space"]))
    free = pya.Region()
    processor.output("free", free)
    if rule.get("outside_cells", False):
        processor.input("cells", outlines)
        processor.queue("_output(free, _tile - drawn.sized(space) - cells.sized(space), true)")
    else:
        processor.queue("_output(free, _tile - drawn.sized(space), true)")
    processor.execute("free area")
    return (free & pya.Region(die).sized(-units(rule["edge_space"]))).merged()


# RECTANGLES ON A GRID
# The lower-left corners at which a rectangle fits form the free area shrunk by the rectangle.
# Thin strips along the grid's rows cut that region into the spans that hold grid points.
def rectangles(free, width, height, gap):
    half_width = units(width) // 2
    half_height = units(height) // 2
    step_x = 2 * half_width + units(gap)
    step_y = 2 * half_height + units(gap)
    # Region.sized takes (dx, dy) only with the mode given: sized(dx, dy) alone reads dy as
    # the mode and shrinks by dx on every side, which lets tall rectangles onto wires.
    corners = free.sized(-half_width, -half_height, 2).moved(-half_width, -half_height)
    rows = pya.Region([pya.Box(die.left, y, die.right, y + 1)
                       for y in range(die.bottom, die.top, step_y)])
    boxes = []
    for span in (corners & rows).each():
        box = span.bbox()
        x = die.left + -(-(box.left - die.left) // step_x) * step_x
        while x <= box.right:
            boxes.append(pya.Box(x, box.bottom, x + 2 * half_width, box.bottom + 2 * half_height))
            x += step_x
    return pya.Region(boxes)


# FILL
# Each layer takes rectangles of its rule's sizes, largest first, each pass in what the
# earlier ones left. Vias are cells of the layout too, but only placed cells keep device fill
# out.
outlines = pya.Region([instance.bbox() for instance in top.each_inst()
                       if not layout.cell(instance.cell_index).name.startswith("VIA")]).merged()
for name, rule in rules["layers"].items():
    drawn = layout.layer(rule["layer"], rule["datatype"])
    fill_layer = layout.layer(rule["layer"], rule["fill_datatype"])
    free = free_area(drawn, rule, outlines)
    fill = pya.Region()
    for width, height in rule["shapes"]:
        placed = rectangles(free, width, height, rule["gap"])
        fill += placed
        free -= placed.sized(units(rule["gap"]))
    top.shapes(fill_layer).insert(fill)
    area = fill.area() * layout.dbu ** 2
    print(f"fill: {name} on {rule['layer']}/{rule['fill_datatype']}, {fill.count()} shapes, {area:.0f} um2")

layout.write(os.path.abspath(gds))
