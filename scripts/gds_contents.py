import collections
import json
import re
import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE): gds, top (the expected top cell),
# report (the contents table to write) and fill (the fill rules, flow/fill.json by default).
fill_rules = globals().get("fill", "flow/fill.json")


def fail(message):
    print(f"gds contents FAIL: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top:
    fail(f"top cells {' '.join(cell.name for cell in tops)}, expected {top} alone")
top_cell = tops[0]

# PLACEMENTS
# Instances of every cell over the whole hierarchy, arrays counted element by element.
placements = collections.Counter()


def count(cell, times):
    for instance in cell.each_inst():
        child = instance.cell
        copies = times * max(1, instance.na) * max(1, instance.nb)
        placements[child.name] += copies
        count(child, copies)


count(top_cell, 1)

# EMPTY OUTLINES
# A cell that either level places, without shapes in itself or below, was never merged in. Cells
# inside the kit's SRAM layouts are left alone, since some are empty in the kit itself.
placed = {instance.cell.name for parent in (top_cell, layout.cell("lira_part")) if parent is not None
          for instance in parent.each_inst()}
empty = sorted(name for name in placed if layout.cell(name).is_empty() or layout.cell(name).bbox().empty())
if empty:
    fail(f"placed cells without layout: {' '.join(empty[:10])}")

blocks = {name: placements[name] for name in placements
          if name == "lira_part" or re.fullmatch(r"RM_IHPSG13_[12]P_\d+x\d+_c2_bm_bist", name)}
if placements.get("lira_part", 0) != 4:
    fail(f"{placements.get('lira_part', 0)} placements of lira_part, expected 4")
if sum(blocks.values()) - 4 != 28:
    fail(f"{sum(blocks.values()) - 4} SRAM placements, expected 28")

# FILL
rules = json.load(open(fill_rules))["layers"]
fill_shapes = {}
for name, rule in rules.items():
    index = layout.find_layer(rule["layer"], rule["fill_datatype"])
    shapes = 0
    if index is not None:
        iterator = top_cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    if shapes == 0:
        fail(f"no fill on {name} ({rule['layer']}/{rule['fill_datatype']})")
    fill_shapes[name] = shapes

# LAYERS
used = []
for index in layout.layer_indexes():
    if not top_cell.begin_shapes_rec(index).at_end():
        info = layout.get_info(index)
        used.append(f"{info.layer}/{info.datatype}")

with open(report, "w") as file:
    file.write(f"top cell {top}, {top_cell.dbbox().width():.2f} x {top_cell.dbbox().height():.2f} um\n\n")
    file.write(f"{'block or SRAM':<40} {'placements':>10}\n")
    for name in sorted(blocks):
        file.write(f"{name:<40} {blocks[name]:>10}\n")
    file.write(f"\n{'fill layer':<40} {'shapes':>10}\n")
    for name, shapes in fill_shapes.items():
        file.write(f"{name:<40} {shapes:>10}\n")
    file.write(f"\ncell masters {len(placements)}, layers with shapes: {' '.join(used)}\n")
print(f"gds contents PASS: {report}")
