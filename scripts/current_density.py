import argparse
import collections
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

LOAD_FACTOR = 1.25      # the requirement's load over a dense full-scale transient
DERATED_SHARE = 0.42    # 70% of the LEF limit after the 0.6 derate
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 5.0
TOLERANCE_UM = 0.002
VIA_REACH_UM = 5.0      # the solver's via nodes may lie a little outside the via's outline


class Unreadable(Exception):
    pass


# TECHNOLOGY
def read_limits(path):
    """Routing layers from the bottom, and each layer's kind and DC current limit (mA per um of width,
    or per cut); kinds keep the LEF's order."""
    order, limits, kinds = [], {}, {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif layer and words[:1] == ["TYPE"]:
            kinds[layer] = words[1]
            if words[1] == "ROUTING":
                order.append(layer)
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            if len(words) < 3 or not re.fullmatch(r"[0-9.]+", words[2]):
                raise Unreadable(f"{path}: DCCURRENTDENSITY of {layer} is a table, which this check does not read")
            limits[layer] = float(words[2])
        elif layer and words[:2] == ["END", layer]:
            layer = None
    if not limits:
        raise Unreadable(f"{path} gives no DCCURRENTDENSITY")
    return order, limits, kinds


# LOAD
def power_window(level):
    """The [power] table of the level's sign-off configuration and the files it includes."""
    found = {}
    pending = [os.path.join("signoff", f"{level}.toml")]
    while pending:
        path = pending.pop()
        with open(path, "rb") as file:
            data = tomllib.load(file)
        found.update(data.get("power", {}))
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return found


# LAYOUT
class Shapes:
    """Supply wires, pins and vias of one net, binned by position."""

    def __init__(self, path):
        self.bins = collections.defaultdict(list)
        self.extent = [math.inf, math.inf, -math.inf, -math.inf]
        with open(path) as file:
            rows = csv.reader(file, delimiter="\t")
            if next(rows, None) != ["kind", "layer", "bottom", "cuts", "x0", "y0", "x1", "y1"]:
                raise Unreadable(f"{path} has no shape header")
            for number, row in enumerate(rows, 2):
                try:
                    kind, layer, bottom, cuts = row[:4]
                    box = tuple(float(value) for value in row[4:8])
                except (ValueError, IndexError):
                    raise Unreadable(f"{path}:{number}: cannot read '{' '.join(row)}'")
                key = (kind == "via", bottom if kind == "via" else layer)
                item = (box, layer, int(cuts) if kind == "via" else 0)
                for bin_x in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                    for bin_y in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                        self.bins[key + (bin_x, bin_y)].append(item)
                self.extent = [min(self.extent[0], box[0]), min(self.extent[1], box[1]),
                               max(self.extent[2], box[2]), max(self.extent[3], box[3])]

    def around(self, via, layer, x, y):
        for item in self.bins.get((via, layer, int(x // BIN_UM), int(y // BIN_UM)), []):
            x0, y0, x1, y1 = item[0]
            if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                yield item

    def width(self, layer, x0, y0, x1, y1):
        """Width across the segment of the widest wire or pin that holds both ends."""
        ends = {id(item): item for item in self.around(False, layer, x1, y1)}
        best = None
        for item in self.around(False, layer, x0, y0):
            if id(item) not in ends:
                continue
            bx0, by0, bx1, by1 = item[0]
            if abs(x1 - x0) > abs(y1 - y0):
                across = by1 - by0
            elif abs(y1 - y0) > abs(x1 - x0):
                across = bx1 - bx0
            else:
                across = min(bx1 - bx0, by1 - by0)
            best = across if best is None else max(best, across)
        if best is not None:
            return best

        # A pin's node and its rail's node lie in different shapes: the narrower of the two carries it.
        ends = []
        for x, y in ((x0, y0), (x1, y1)):
            widths = [min(item[0][2] - item[0][0], item[0][3] - item[0][1]) for item in self.around(False, layer, x, y)]
            if not widths:
                return None
            ends.append(max(widths))
        return min(ends)

    def cuts(self, bottom, points):
        """Cut layer and cut count of the via from the bottom layer nearest to the two nodes."""
        best = None
        for x, y in points:
            for bin_x in range(int((x - VIA_REACH_UM) // BIN_UM), int((x + VIA_REACH_UM) // BIN_UM) + 1):
                for bin_y in range(int((y - VIA_REACH_UM) // BIN_UM), int((y + VIA_REACH_UM) // BIN_UM) + 1):
                    for item in self.bins.get((True, bottom, bin_x, bin_y), []):
                        x0, y0, x1, y1 = item[0]
                        distance = math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))
                        if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
                            best = (distance, item)
        if best is None:
            return None, None
        return best[1][1], best[1][2]


# CURRENTS
def read_currents(path, shapes, order, limits, kinds, scale):
    """Every wire and via of the net with its scaled density against the derated limit."""
    items = []
    ends = []
    balance = collections.defaultdict(float)
    unmatched = []
    with open(path) as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header != CURRENT_COLUMNS:
            raise Unreadable(f"{path}: columns {header}, expected {CURRENT_COLUMNS}")
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                node0, node1 = (layer0, x0, y0), (layer1, x1, y1)
                x0, y0, x1, y1, current = (float(value) for value in (x0, y0, x1, y1, current))
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{','.join(row)}'")
            balance[node0] -= current * 1000.0 * scale
            balance[node1] += current * 1000.0 * scale
            if layer0 not in order or layer1 not in order:
                raise Unreadable(f"{path}:{number}: layer {layer0} or {layer1} is no routing layer")
            milliamps = abs(current) * 1000.0 * scale
            if layer0 == layer1:
                width = shapes.width(layer0, x0, y0, x1, y1)
                if width is None or width <= 0.0:
                    unmatched.append(number)
                    continue
                name, density, unit = layer0, milliamps / width, width
            else:
                bottom = min(layer0, layer1, key=order.index)
                cut_layer, cuts = shapes.cuts(bottom, [(x1, y1), (x0, y0)] if bottom == layer0 else [(x0, y0), (x1, y1)])
                if not cuts or kinds.get(cut_layer) != "CUT":
                    unmatched.append(number)
                    continue
                name, density, unit = cut_layer, milliamps / cuts, cuts
            if name not in limits:
                raise Unreadable(f"no DCCURRENTDENSITY for {name}")
            ratio = density / (DERATED_SHARE * limits[name])
            items.append((ratio, name, density, milliamps, unit, (x0 + x1) / 2, (y0 + y1) / 2))
            ends.append((node0, node1))
    if not items:
        raise Unreadable(f"{path} holds no segment")
    return items, unmatched, balance, ends


def continues(milliamps, ends, balance, share=0.1):
    """Whether a segment's current goes on through the table's other segments at both of its nodes.
    A node that does not balance is where a cell's current enters, a source, or a node whose other
    segments the solver's table leaves out."""
    return all(abs(balance[node]) <= share * milliamps for node in ends)


def read_drops(path, net, supply, scale):
    drops = []
    with open(path) as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header != VOLTAGE_COLUMNS:
            raise Unreadable(f"{path}: columns {header}, expected {VOLTAGE_COLUMNS}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: cannot read '{','.join(row)}'")
            drop = supply - volts if net == "VDD" else volts
            drops.append((x, y, drop * 1000.0 * scale))
    if not drops:
        raise Unreadable(f"{path} holds no pin")
    return drops


# PICTURES
# numpy and zlib only: matplotlib is not installed. Labels use a 5 by 7 font of the few
# characters that they need.
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), ".": (0, 0, 0, 0, 0, 12, 12), "-": (0, 0, 0, 14, 0, 0, 0),
    "%": (24, 25, 2, 4, 8, 19, 3), "/": (0, 1, 2, 4, 8, 16, 0), ":": (0, 12, 12, 0, 12, 12, 0),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8), "=": (0, 0, 31, 0, 31, 0, 0),
    " ": (0, 0, 0, 0, 0, 0, 0), "m": (0, 0, 26, 21, 21, 17, 17), "u": (0, 0, 17, 17, 17, 19, 13),
    "x": (0, 0, 17, 10, 4, 10, 17),
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 10, 4, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
}
RAMP = numpy.array([(48, 18, 120), (30, 100, 200), (40, 170, 120), (230, 210, 40), (220, 40, 30)], float)
MAP_BINS = 300         # bins along the longer side, each drawn as a square of pixels
MAP_PIXELS = 3
EMPTY = (40, 40, 40)
OVER = (255, 255, 255)
BACKGROUND = (250, 250, 250)
TEXT = (0, 0, 0)


def draw_text(image, text, x, y, size=2):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS.get(character.upper()))
        if rows is None:
            raise ValueError(f"no glyph for {character!r}")
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (16 >> column):
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = TEXT
        x += 6 * size


def colours(values):
    """Colours of values between 0 and 1 along the ramp."""
    position = numpy.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(RAMP) - 2)
    share = (position - low)[..., None]
    return RAMP[low] * (1 - share) + RAMP[low + 1] * share


def write_png(path, image, description):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Description\x00" + description.encode("latin-1")))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw_map(path, points, extent, top, title, unit):
    """Worst value in each pixel, coloured from 0 to top; values above top are white."""
    x0, y0, x1, y1 = extent
    scale = MAP_BINS / max(x1 - x0, y1 - y0)
    columns = max(1, int(math.ceil((x1 - x0) * scale)))
    rows = max(1, int(math.ceil((y1 - y0) * scale)))
    bins = numpy.full((rows, columns), -1.0)
    for x, y, value in points:
        column = min(columns - 1, max(0, int((x - x0) * scale)))
        row = min(rows - 1, max(0, int((y1 - y) * scale)))
        bins[row, column] = max(bins[row, column], value)
    grid = numpy.repeat(numpy.repeat(bins, MAP_PIXELS, axis=0), MAP_PIXELS, axis=1)
    height, width = grid.shape

    margin, title_height, bar_height = 12, 36, 56
    image = numpy.full((title_height + height + bar_height + 2 * margin, width + 2 * margin, 3), BACKGROUND, float)
    plot = numpy.where(grid[..., None] < 0, EMPTY, colours(grid / top))
    plot = numpy.where(grid[..., None] > top, OVER, plot)
    for row, column in zip(*numpy.nonzero(grid > top)):
        plot[max(0, row - 3):row + 4, max(0, column - 3):column + 4] = OVER
    image[title_height:title_height + height, margin:margin + width] = plot
    draw_text(image, title, margin, margin)

    bar_top = title_height + height + margin
    ramp = colours(numpy.linspace(0.0, 1.0, width))
    image[bar_top:bar_top + 14, margin:margin + width] = ramp[None, :, :]
    draw_text(image, f"0 {unit}", margin, bar_top + 20)
    label = f"{top:.3g} {unit}" + ("  WHITE: ABOVE" if unit.startswith("OF") else "")
    draw_text(image, label, max(margin, margin + width - 12 * len(label)), bar_top + 20)
    write_png(path, image, title)


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid against the derated LEF limit.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=SIGNOFF_OUT",
                        help="a level and the folder of its sign-off run")
    parser.add_argument("--out", required=True, help="folder of the supply shapes, the tables and the maps")
    parser.add_argument("--dense-ratio", type=float,
                        help="a dense transient's power over sign-off's, where sign-off's [power] sets no window")
    args = parser.parse_args()

    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    try:
        order, limits, kinds = read_limits(lef)
    except (OSError, Unreadable) as error:
        print(f"current density FAIL: {error}")
        return 1

    failures = 0
    print(f"{'level':<10} {'net':<4} {'layer':<10} {'items':>7} {'mA':>9} {'density':>9} {'limit':>7} "
          f"{'unit':<7} {'of limit':>8}  {'where (um)':<20} result")
    for entry in args.level:
        level, _, signoff_out = entry.partition("=")
        try:
            # The sign-off run's power is the workload's. Its [power] window decides whether that is a
            # dense transient's power, which the requirement's load is 1.25 times.
            window = power_window(level)
            if "from_ns" in window and "to_ns" in window:
                basis = f"sign-off's power from {window['from_ns']} to {window['to_ns']} ns of the workload"
                scale = LOAD_FACTOR
            elif args.dense_ratio:
                basis = f"sign-off's power over the whole workload, times {args.dense_ratio} for a dense transient"
                scale = LOAD_FACTOR * args.dense_ratio
            else:
                raise Unreadable(f"signoff/{level}.toml sets no [power] from_ns and to_ns, so its power is the "
                                 "whole workload run's average and not a dense transient's")
            corner = window.get("corner", "typ_1p20V_25C")
            match = re.search(r"_(\d+)p(\d+)V_", corner)
            if not match:
                raise Unreadable(f"no supply voltage in the power corner {corner}")
            supply = float(f"{match.group(1)}.{match.group(2)}")
            print(f"{level}: currents and drops at {scale:.3f} times {basis}")

            for net in ("VDD", "VSS"):
                shapes = Shapes(os.path.join(args.out, level, f"{net}.shapes.tsv"))
                items, unmatched, balance, ends = read_currents(
                    os.path.join(signoff_out, "ir", f"{net}.current.csv"), shapes, order, limits, kinds, scale)
                drops = read_drops(os.path.join(signoff_out, "ir", f"{net}.voltage.csv"), net, supply, scale)
                if unmatched:
                    print(f"{level} {net}: {len(unmatched)} segments match no wire or via of the layout, "
                          f"first at line {unmatched[0]}")
                    failures += 1

                by_layer = collections.defaultdict(list)
                through = collections.Counter()
                for item, nodes in zip(items, ends):
                    by_layer[item[1]].append(item)
                    if item[0] > 1.0 and continues(item[3], nodes, balance):
                        through[item[1]] += 1
                for name in sorted(by_layer, key=list(kinds).index):
                    worst = max(by_layer[name])
                    ratio, _, density, milliamps, _, x, y = worst
                    over = sum(1 for item in by_layer[name] if item[0] > 1.0)
                    failures += over > 0
                    unit = "mA/cut" if kinds.get(name) == "CUT" else "mA/um"
                    print(f"{level:<10} {net:<4} {name:<10} {len(by_layer[name]):>7} {milliamps:>9.3f} "
                          f"{density:>9.3f} {DERATED_SHARE * limits[name]:>7.3f} {unit:<7} {ratio:>8.2f}  "
                          f"{f'{x:.1f} {y:.1f}':<20} {f'{over} over' if over else 'ok'}")
                    if over:
                        print(f"{level:<10} {net:<4} {name:<10} {through[name]} of the {over} segments over the "
                              "limit carry a current that goes on at both ends in the solver's table")

                worst_drop = max(drop for _, _, drop in drops)
                print(f"{level:<10} {net:<4} static drop {worst_drop:.2f} mV, "
                      f"{100.0 * worst_drop / 1000.0 / supply:.2f}% of {supply} V (sign-off judges it at its own load)")

                os.makedirs(os.path.join(args.out, level), exist_ok=True)
                label = level.upper().replace("_", " ")
                draw_map(os.path.join(args.out, level, f"{net}_ir_drop.png"), drops, shapes.extent,
                         max(worst_drop, 1e-6), f"{label} {net} STATIC DROP AT {scale:.2f}x LOAD", "mV")
                draw_map(os.path.join(args.out, level, f"{net}_current_density.png"),
                         [(x, y, ratio) for ratio, _, _, _, _, x, y in items], shapes.extent, 1.0,
                         f"{label} {net} CURRENT DENSITY OVER 0.42 OF LIMIT", "OF LIMIT")
        except (OSError, Unreadable, tomllib.TOMLDecodeError) as error:
            print(f"{level}: {error}")
            failures += 1

    if failures:
        print(f"current density FAIL: {failures} misses or unreadable inputs")
        return 1
    print(f"current density PASS; maps in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
