import os

import pya

# Variables from the command line (klayout -rd NAME=VALUE): release (a GDS with fill) and out.
layout = pya.Layout()
layout.read(os.path.abspath(release))
top = layout.top_cell()
metal2 = layout.layer(10, 0)
fill2 = layout.layer(10, 22)

# FILL ON A WIRE
# A 1 um square of Metal2 fill centred on the first top-level Metal2 wire near (125, 1325).
search = pya.DBox(100.0, 1300.0, 150.0, 1350.0).to_itype(layout.dbu)
wire = next(top.shapes(metal2).each_overlapping(search)).bbox()
half = round(0.5 / layout.dbu)
centre = wire.center()
top.shapes(fill2).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
print(f"fill {pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half).to_dtype(layout.dbu)} on Metal2 {wire.to_dtype(layout.dbu)}")

# FILL TOO CLOSE TO FILL
# A 1 um square 0.2 um right of the first Metal2 fill shape near (325, 1325).
search = pya.DBox(300.0, 1300.0, 350.0, 1350.0).to_itype(layout.dbu)
neighbour = next(top.shapes(fill2).each_overlapping(search)).bbox()
step = round(0.2 / layout.dbu)
close = pya.Box(neighbour.right + step, neighbour.bottom, neighbour.right + step + 2 * half, neighbour.bottom + 2 * half)
top.shapes(fill2).insert(close)
print(f"fill {close.to_dtype(layout.dbu)} beside fill {neighbour.to_dtype(layout.dbu)}")

layout.write(os.path.abspath(out))
