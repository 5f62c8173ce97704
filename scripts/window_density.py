import os
import sys

import pya

# A reading, not a check: the densest windows of one drawn layer in each GDS, for the run
# records. Variables from the command line (klayout -zz -r FILE -rd NAME=VALUE): gds (files,
# space-separated), layer (LAYER/DATATYPE, 134/0 for TopMetal2 unless given), window and step
# (um, the technology LEF's 200 and 100 unless given), sweep (um, a finer step for the bands
# along the die's edges, 10 unless given; 0 leaves it out) and band (um from each edge that
# the sweep covers, 60 unless given).
layer, datatype = (int(part) for part in globals().get("layer", "134/0").split("/"))
window = float(globals().get("window", "200"))
step = float(globals().get("step", "100"))
sweep = float(globals().get("sweep", "10"))
band = float(globals().get("band", "60"))


def stop(message):
    print(f"window density FAIL: {message}")
    sys.exit(2)


def densest(region, units, xs, ys):
    best = (-1.0, 0.0, 0.0)
    for x in xs:
        for y in ys:
            box = pya.Box(units(x), units(y), units(x + window), units(y + window))
            share = (region & pya.Region(box)).area() * dbu ** 2 / window ** 2
            best = max(best, (share, x, y))
    return best


def steps(length, spacing):
    count = int((length - window) // spacing)
    return [index * spacing for index in range(count + 1)]


paths = globals().get("gds", "").split()
if not paths:
    stop("no GDS given (gds=FILES)")
for path in paths:
    layout = pya.Layout()
    try:
        layout.read(os.path.abspath(path))
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells, expected one")
    top = layout.top_cell()
    index = layout.find_layer(layer, datatype)
    if index is None:
        stop(f"{path} has no layer {layer}/{datatype}")
    dbu = layout.dbu
    die = top.dbbox()
    region = pya.Region(top.begin_shapes_rec(index)).merged()

    def units(value):
        return round(value / dbu)

    grid = densest(region, units, [die.left + x for x in steps(die.width(), step)],
                   [die.bottom + y for y in steps(die.height(), step)])
    print(f"{path} {layer}/{datatype}: {grid[0] * 100:.2f}% in the densest {window:g} um window "
          f"on a {step:g} um step from the die's corner, at ({grid[1]:.2f}, {grid[2]:.2f})")
    if sweep > 0:
        xs = [die.left + x for x in steps(die.width(), sweep)]
        low = [die.bottom + y for y in range(0, int(band) + 1, int(sweep))]
        high = [die.top - window - y for y in range(0, int(band) + 1, int(sweep))]
        edge = densest(region, units, xs, low + high)
        print(f"{path} {layer}/{datatype}: {edge[0] * 100:.2f}% in the densest {window:g} um window "
              f"on a {sweep:g} um step within {band:g} um of the north and south edges, at "
              f"({edge[1]:.2f}, {edge[2]:.2f})")
