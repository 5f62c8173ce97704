import os
import sys
import time
import xml.etree.ElementTree as tree

import pya

# Variables from the command line (klayout -rd NAME=VALUE): old and new (the two GDS files),
# report (the table to write), threads, tile (um), layer_props (the kit's layer properties),
# fixed (layers, by name or number, that must not differ), flatten ("all" to XOR every layer
# flat) and labels (the two files' names in the table, "old new" unless given).
threads = int(globals().get("threads", "4"))
tile = float(globals().get("tile", "250"))
fixed = globals().get("fixed", "").replace(",", " ").split()
flatten_all = globals().get("flatten", "") == "all"
old_label, new_label = (globals().get("labels", "") or "old new").split()
layer_props = globals().get("layer_props", "") or os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
started = time.time()


def stop(message):
    print(f"gds layers FAIL: {message}")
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


# LAYER NAMES
# The kit's layer properties name each layer and purpose (Metal2.drawing is 10/0).
names = {}
try:
    for properties in tree.parse(layer_props).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        if name and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
except (OSError, tree.ParseError, ValueError) as error:
    stop(f"cannot read the layer names in {layer_props}: {error}")
if not names:
    stop(f"no layer names in {layer_props}")
numbers = {name: key for key, name in names.items()}

fixed_layers = set()
for entry in fixed:
    if entry in numbers:
        fixed_layers.add(numbers[entry])
    elif "/" in entry and all(part.isdigit() for part in entry.split("/")):
        fixed_layers.add(tuple(int(part) for part in entry.split("/")))
    else:
        stop(f"unknown layer {entry} in fixed")

old_layout = read(old)
new_layout = read(new)
if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
    stop(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")
dbu = old_layout.dbu


# FLAT SHAPE COUNTS
# Shapes of each cell times the cell's placements under the top, arrays element by element.
def flat_counts(layout):
    top = layout.top_cell()
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        copies = placements.get(index, 0)
        if copies == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + copies * instance.cell_inst.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = sum(layout.cell(index).shapes(layer_index).size() * copies
                    for index, copies in placements.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


old_counts = flat_counts(old_layout)
new_counts = flat_counts(new_layout)
layers = sorted(set(old_counts) | set(new_counts))


# LAYERS TO FLATTEN
# A layer needs the flat XOR only where some cell's own shapes on it differ, or where a cell
# placement differs and the placed cell holds the layer. Every other layer is equal by its
# hierarchy, which spares the flat XOR of the base layers inside the cells.
def own_shapes(cell, key):
    index = cell.layout().find_layer(*key)
    return pya.Region(cell.shapes(index)) if index is not None else pya.Region()


def placed(cell):
    entries = {}
    for instance in cell.each_inst():
        entry = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                 str(instance.a), str(instance.b))
        entries.setdefault(entry, [instance.cell, 0])[1] += 1
    return entries


def held_layers(cell):
    layout = cell.layout()
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not cell.bbox_per_layer(index).empty()}


def cells_under(layout):
    top = layout.top_cell()
    return {layout.cell(index).name: layout.cell(index) for index in list(top.called_cells()) + [top.cell_index()]}


old_cells = cells_under(old_layout)
new_cells = cells_under(new_layout)
flatten = set()
for name in sorted(set(old_cells) & set(new_cells)):
    for key in layers:
        if key not in flatten and not (own_shapes(old_cells[name], key) ^ own_shapes(new_cells[name], key)).is_empty():
            flatten.add(key)
    old_placed = placed(old_cells[name])
    new_placed = placed(new_cells[name])
    for entry in set(old_placed) | set(new_placed):
        old_cell, old_copies = old_placed.get(entry, [None, 0])
        new_cell, new_copies = new_placed.get(entry, [None, 0])
        if old_copies != new_copies:
            flatten |= held_layers(old_cell or new_cell)
if flatten_all:
    flatten = set(layers)


# XOR AREA
# The layers to flatten in one pass over the tiles, each tile's XOR clipped to the tile so that
# no area is counted twice.
class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.box = pya.Box()

    def put(self, ix, iy, tile_box, value, unused_dbu, clip):
        area, box = value
        if area:
            self.area += area
            self.box += box


frame = old_layout.top_cell().bbox() + new_layout.top_cell().bbox()
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.frame = frame.to_dtype(dbu)
processor.tile_size(tile, tile)
processor.threads = threads
sums = {key: Sum() for key in layers}
for number, key in enumerate(sorted(flatten)):
    for side, layout in (("old", old_layout), ("new", new_layout)):
        index = layout.find_layer(*key)
        if index is None:
            processor.input(f"{side}{number}", pya.Region())
        else:
            processor.input(f"{side}{number}", layout, layout.top_cell().cell_index(), index)
    processor.output(f"xor{number}", sums[key])
    processor.queue(f"var x = (old{number} ^ new{number}) & _tile; _output(xor{number}, [x.area, x.bbox])")
if flatten:
    processor.execute("layer XOR")

# TABLE
# Only the layers that differ, in the form of a reStructuredText simple table.
rows = []
for key in layers:
    difference = sums[key].area * dbu * dbu
    if difference > 0 or old_counts.get(key, 0) != new_counts.get(key, 0):
        box = sums[key].box.to_dtype(dbu)
        where = f"({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f})" if difference else ""
        rows.append([names.get(key, "(not in the kit's layers)"), f"{key[0]}/{key[1]}",
                     str(old_counts.get(key, 0)), str(new_counts.get(key, 0)), f"{difference:.3f}", where])
header = ["layer", "GDS", f"shapes {old_label}", f"shapes {new_label}", "XOR um2", "extent of the XOR (um)"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip(), rule]
lines += ["  ".join(row[column].ljust(widths[column]) for column in range(len(header))).rstrip() for row in rows]
lines.append(rule)
table = "\n".join(lines) + "\n" if rows else "No layer differs.\n"
report = globals().get("report", "")
if report:
    with open(report, "w") as file:
        file.write(table)
print(table)

changed_fixed = sorted(f"{names.get(key, '')} {key[0]}/{key[1]}".strip() for key in fixed_layers
                       if any(row[1] == f"{key[0]}/{key[1]}" for row in rows))
print(f"gds layers: {len(layers)} layers compared, {len(flatten)} flattened, {len(rows)} differ, "
      f"{time.time() - started:.0f} s on {threads} threads")
if changed_fixed:
    print(f"gds layers FAIL: fixed layers differ: {', '.join(changed_fixed)}")
    sys.exit(1)
print("gds layers PASS")
