import json
import os
import sys
import time

import pya

# Variables from the command line (klayout -rd NAME=VALUE): old (the released GDS with its
# fill), new (the ECO's streamed GDS, without fill), rule_file (flow/fill.json), out (the GDS to
# write), threads, window (um around removed fill that is filled again) and check ("die" to
# check the whole die, else only the changed areas).
threads = int(globals().get("threads", "1"))
window = float(globals().get("window", "2.0"))
check = globals().get("check", "changed")
started = time.time()


def stop(message, status=2):
    print(f"eco fill FAIL: {message}")
    sys.exit(status)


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
    rules = json.load(open(os.path.abspath(rule_file)))
except (OSError, ValueError) as error:
    stop(f"cannot read {rule_file}: {error}")
old_layout = read(old)
new_layout = read(new)
old_top = old_layout.top_cell()
new_top = new_layout.top_cell()
die = new_top.bbox()
if abs(old_layout.dbu - new_layout.dbu) > 1e-9 or old_top.name != new_top.name:
    stop(f"{old} and {new} differ in top cell or database unit")


def units(value):
    return round(value / new_layout.dbu)


def microns2(region):
    return region.area() * new_layout.dbu ** 2


# INPUT CHECKS
# The ECO's GDS must come without fill, and the release must hold fill on every layer. Its die,
# which anchors the fill grid, must be the release's, and so must every placed cell, since
# Activ fill is taken over as it is.
for name, rule in rules["layers"].items():
    index = new_layout.find_layer(rule["layer"], rule["fill_datatype"])
    if index is not None and not new_top.begin_shapes_rec(index).at_end():
        stop(f"{new} already has fill on {name} ({rule['layer']}/{rule['fill_datatype']})", 1)
    index = old_layout.find_layer(rule["layer"], rule["fill_datatype"])
    if index is None or old_top.begin_shapes_rec(index).at_end():
        stop(f"{old} has no fill on {name} ({rule['layer']}/{rule['fill_datatype']})", 1)


def placements(cell):
    return {(instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
            for instance in cell.each_inst()
            if not instance.cell.name.startswith("VIA")}


moved = placements(old_top) ^ placements(new_top)
if moved:
    stop(f"{len(moved)} cell placements differ between {old} and {new}, first {sorted(moved)[0][0]}", 1)
if die != old_top.bbox():
    stop(f"die {die.to_dtype(new_layout.dbu)} differs from the release's {old_top.dbbox()}", 1)


# CHANGED WIRES
# Drawn metal of the ECO less the release's, and the other way round, flattened in tiles for
# every metal layer in one pass.
metals = {name: rule for name, rule in rules["layers"].items() if not rule.get("outside_cells", False)}
processor = pya.TilingProcessor()
processor.dbu = new_layout.dbu
processor.frame = die.to_dtype(new_layout.dbu)
processor.tile_size(rules["tile"], rules["tile"])
processor.threads = threads
added_wires = {}
removed_wires = {}
for name, rule in metals.items():
    for side, layout in (("old", old_layout), ("new", new_layout)):
        index = layout.find_layer(rule["layer"], rule["datatype"])
        if index is None:
            processor.input(f"{side}_{name}", pya.Region())
        else:
            processor.input(f"{side}_{name}", layout, layout.top_cell().cell_index(), index)
    added_wires[name] = pya.Region()
    removed_wires[name] = pya.Region()
    processor.output(f"added_{name}", added_wires[name])
    processor.output(f"removed_{name}", removed_wires[name])
    processor.queue(f"_output(added_{name}, new_{name} - old_{name}, true); "
                    f"_output(removed_{name}, old_{name} - new_{name}, true)")
processor.execute("changed wires")


# RECTANGLES ON A GRID
# As in flow/fill.py, so that new fill falls on the release's grid: the lower-left corners at
# which a rectangle fits form the free area shrunk by the rectangle, and strips along the grid's
# rows cut that region into the spans that hold grid points.
def rectangles(free, width, height, gap):
    half_width = units(width) // 2
    half_height = units(height) // 2
    step_x = 2 * half_width + units(gap)
    step_y = 2 * half_height + units(gap)
    corners = free.sized(-half_width, -half_height, 2).moved(-half_width, -half_height)
    if corners.is_empty():
        return pya.Region()
    span = corners.bbox()
    first_row = die.bottom + max(0, (span.bottom - die.bottom) // step_y) * step_y
    rows = pya.Region([pya.Box(die.left, y, die.right, y + 1)
                       for y in range(first_row, min(die.top, span.top + 1), step_y)])
    boxes = []
    for piece in (corners & rows).each():
        box = piece.bbox()
        x = die.left + -(-(box.left - die.left) // step_x) * step_x
        while x <= box.right:
            boxes.append(pya.Box(x, box.bottom, x + 2 * half_width, box.bottom + 2 * half_height))
            x += step_x
    return pya.Region(boxes)


# REFILL
# Fill of the release that comes within the rule's space of a new wire goes. The removed
# shapes' boxes, grown by the window, are filled again by the rule's passes, largest first,
# clear of every drawn shape and of the fill that stays.
print(f"{'layer':<8} {'wire +um2':>10} {'wire -um2':>10} {'kept':>8} {'removed':>8} {'added':>8} "
      f"{'fill -um2':>10} {'fill +um2':>10} {'space':>6} {'gap':>4}")
failures = []
for name, rule in rules["layers"].items():
    fill_layer = new_layout.layer(rule["layer"], rule["fill_datatype"])
    old_fill = pya.Region(old_top.begin_shapes_rec(old_layout.find_layer(rule["layer"], rule["fill_datatype"])))
    if name not in metals:
        new_top.shapes(fill_layer).insert(old_fill)
        print(f"{name:<8} {'':>10} {'':>10} {old_fill.count():>8} {0:>8} {0:>8} {0:>10.1f} {0:>10.1f}")
        continue

    space = units(rule["space"])
    gap = units(rule["gap"])
    new_wires = added_wires[name].merged()
    removed = old_fill.overlapping(new_wires.sized(space))
    kept = old_fill.not_overlapping(new_wires.sized(space))

    windows = (removed.extents().sized(units(window)).merged() & pya.Region(die))
    drawn_index = new_layout.find_layer(rule["layer"], rule["datatype"])
    if drawn_index is None:
        stop(f"{new} has no drawn {name} ({rule['layer']}/{rule['datatype']})")
    nearby = pya.RecursiveShapeIterator(new_layout, new_top, drawn_index, windows.sized(space + 1))
    free = windows - pya.Region(nearby).sized(space)
    free -= kept.interacting(windows.sized(gap + 1)).sized(gap)
    free &= pya.Region(die).sized(-units(rule["edge_space"]))
    free.merge()
    added = pya.Region()
    for width, height in rule["shapes"]:
        placed = rectangles(free, width, height, rule["gap"])
        added += placed
        free -= placed.sized(gap)
    new_top.shapes(fill_layer).insert(kept)
    new_top.shapes(fill_layer).insert(added)

    # Own check, changed areas or whole die
    if check == "die":
        zone = pya.Region(die)
    else:
        zone = (new_wires.sized(space + gap + units(window)) + windows.sized(space + gap)).merged()
    probe = pya.TilingProcessor()
    probe.dbu = new_layout.dbu
    probe.frame = (zone.bbox() if not zone.is_empty() else pya.Box(0, 0, 1, 1)).to_dtype(new_layout.dbu)
    probe.tile_size(rules["tile"], rules["tile"])
    probe.tile_border(rule["space"] + rule["gap"] + 1.0, rule["space"] + rule["gap"] + 1.0)
    probe.threads = threads
    probe.input("drawn", new_layout, new_top.cell_index(), drawn_index)
    probe.input("fill", new_layout, new_top.cell_index(), fill_layer)
    probe.input("zone", zone)
    probe.var("space", space)
    probe.var("gap", gap)
    near_drawn = pya.Region()
    near_fill = pya.Region()
    probe.output("near_drawn", near_drawn)
    probe.output("near_fill", near_fill)
    probe.queue("var local = fill.interacting(zone) & _tile.sized(space + gap); "
                "_output(near_drawn, local.overlapping(drawn.sized(space)) & _tile, true); "
                "_output(near_fill, local.space_check(gap).polygons & _tile, true)")
    probe.execute(f"check {name}")
    touching = added.count() + kept.interacting(added.sized(gap)).count() \
        - (added + kept.interacting(added.sized(gap))).merged().count()
    near_drawn_count = near_drawn.merged().count()
    near_fill_count = near_fill.merged().count() + touching
    if near_drawn_count or near_fill_count:
        markers = (near_drawn + near_fill).bbox().to_dtype(new_layout.dbu)
        failures.append(f"{name}: {near_drawn_count} fill within space of drawn, "
                        f"{near_fill_count} fill within gap of fill, in {markers}")
    print(f"{name:<8} {microns2(new_wires):>10.1f} {microns2(removed_wires[name].merged()):>10.1f} "
          f"{kept.count():>8} {removed.count():>8} {added.count():>8} "
          f"{microns2(removed):>10.1f} {microns2(added):>10.1f} {near_drawn_count:>6} {near_fill_count:>4}")

new_layout.write(os.path.abspath(out))
print(f"wrote {out}, checked {'the whole die' if check == 'die' else 'the changed areas'}, "
      f"{time.time() - started:.0f} s on {threads} threads")
if failures:
    stop("; ".join(failures), 1)
print("eco fill PASS")
