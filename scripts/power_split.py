#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "workload_ns", "bench_power_from_ns", "bench_power_to_ns")
TOLERANCE_MW = 0.0001
SPARE = re.compile(r"(^|\.)spare_\d+_")
TRUNK = re.compile(r"^clock_(?!capture_)[a-z]+(_\d+)?$")
CAPTURE = re.compile(r"^clock_capture_\d+$")
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class SplitError(Exception):
    pass


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise SplitError(f"missing or empty: {path}")
    return path.read_text()


def read_figures(run):
    report = json.loads(read_text(run / "report.json"))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SplitError(f"{run}/report.json has no figure {', '.join(missing)}")
    checks = report.get("checks", {})
    power = checks.get("power") if isinstance(checks, dict) else None
    if not power or power.get("status") != "pass":
        raise SplitError(f"{run}/report.json has no passed power check")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    return figures, (total[0] if total else "")


def read_groups(run):
    groups = {}
    clocks = []
    for line in read_text(run / "power" / "clocks.log").splitlines():
        words = line.split(None, 2)
        if words[:1] == ["GROUP"]:
            if len(words) != 3 or words[1] not in ("clock", "sequential"):
                raise SplitError(f"clocks.log: unparsed line: {line}")
            if words[1] == "clock" or words[2] not in groups:
                groups[words[2]] = words[1]
        elif words[:1] == ["CLOCK"]:
            clocks.append(line)
    if not clocks or "clock" not in groups.values() or "sequential" not in groups.values():
        raise SplitError(f"{run}/power/clocks.log has no CLOCK or GROUP lines")
    return groups, clocks


# Sign-off's groups: the clock network, then registers (macros apart), then the rest.
def group_of(name, cell, groups):
    group = groups.get(name)
    standard = cell.startswith("sg13g2_")
    if group == "clock":
        return "clock"
    if not standard:
        return "macro"
    return group or "combinational"


def read_instances(run, groups):
    lines = read_text(run / "power" / "instances.tsv").splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise SplitError(f"{run}/power/instances.tsv: unexpected header")
    instances = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            power = [float(value) * 1e3 for value in fields[2:6]]
        except (IndexError, ValueError):
            raise SplitError(f"instances.tsv: unparsed line: {line}") from None
        if len(fields) != 6:
            raise SplitError(f"instances.tsv: unparsed line: {line}")
        instances[name] = (cell, group_of(name, cell, groups), power)
    if not instances:
        raise SplitError(f"{run}/power/instances.tsv holds no instance")
    missing = [name for name in groups if name not in instances]
    if missing:
        raise SplitError(f"{run}/power/instances.tsv lacks {len(missing)} grouped instances, such as {missing[0]}")
    return instances


def split(run):
    figures, total_text = read_figures(run)
    groups, clocks = read_groups(run)
    instances = read_instances(run, groups)
    power = Counter()
    count = Counter()
    spares = Counter()
    blocks = []
    for name, (cell, group, (internal, switching, leakage, total)) in instances.items():
        if SPARE.search(name):
            spares[group] += total
            spares["cells"] += 1
            spares["internal"] += internal
            spares["switching"] += switching
            spares["leakage"] += leakage
        power[group] += total
        count[group] += 1
        if group == "macro" and total == 0.0:
            blocks.append(cell)

    # A hardened block reads zero here. Sign-off adds its own run's power to the macro figure.
    macros = figures["macro_power_mw"]
    blocks_mw = macros - power["macro"]
    if blocks_mw > TOLERANCE_MW and not blocks:
        raise SplitError(f"{run}: macro figure {macros:.3f} mW over the macros' {power['macro']:.3f} mW, with no hardened block")
    power["blocks"] = max(blocks_mw, 0.0)

    for group in GROUPS:
        measured = power[group] + (power["blocks"] if group == "macro" else 0.0)
        if abs(measured - figures[f"{group}_power_mw"]) > TOLERANCE_MW:
            raise SplitError(f"{run}: {group} sums to {measured:.4f} mW, sign-off gives {figures[f'{group}_power_mw']:.4f} mW")
    if abs(sum(power[group] for group in GROUPS) + power["blocks"] - figures["power_mw"]) > TOLERANCE_MW:
        raise SplitError(f"{run}: groups do not add up to power_mw {figures['power_mw']:.4f}")

    return {
        "run": str(run), "figures": figures, "total_text": total_text, "clocks": clocks,
        "power": power, "count": count, "spares": spares, "blocks": Counter(blocks),
        "instances": instances,
    }


# CLOCK TREES
# Each clock-network cell is put under the first clock gate, SRAM capture buffer or trunk tap
# above it, read from the netlist that sign-off timed.
def read_netlist(path):
    text = read_text(path)
    drivers = {}
    inputs = {}
    for statement in re.split(r";\s*\n", text):
        match = CELL.match(statement.strip("\n"))
        if not match or not match.group(1).startswith("sg13g2_"):
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(match.group(3))}
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
        inputs[name] = pins.get("CLK") or pins.get("A")
    return drivers, inputs


def tree_of(name, cell, drivers, inputs, cells):
    if TRUNK.match(name):
        return "trunk"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    seen = set()
    current = name
    while current not in seen:
        seen.add(current)
        parent = drivers.get(inputs.get(current))
        if parent is None:
            return "other"
        if cells.get(parent, "").startswith("sg13g2_slgcp"):
            return "below clock gates"
        if CAPTURE.match(parent) or CAPTURE.match(current):
            return "SRAM capture trees"
        if TRUNK.match(parent):
            return "below the trunk"
        current = parent
    return "other"


def trees(result, netlist):
    drivers, inputs = read_netlist(netlist)
    power = Counter()
    count = Counter()
    cells = defaultdict(Counter)
    masters = {name: values[0] for name, values in result["instances"].items()}
    for name, (cell, group, values) in result["instances"].items():
        if group != "clock":
            continue
        if name not in inputs:
            raise SplitError(f"{netlist}: clock cell {name} not found")
        tree = tree_of(name, cell, drivers, inputs, masters)
        power[tree] += values[3]
        count[tree] += 1
        cells[tree][cell] += 1
    return power, count, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders (signoff/NAME)")
    parser.add_argument("--trees", action="store_true", help="split the clock group by tree")
    args = parser.parse_args()

    try:
        results = [split(run) for run in args.runs]
        tree_results = []
        if args.trees:
            tree_results = [trees(result, run / "layout" / "final.v") for result, run in zip(results, args.runs)]
    except (SplitError, OSError, json.JSONDecodeError) as error:
        print(f"POWER SPLIT FAIL: {error}")
        return 1

    # GROUP TABLE
    print("run\tclock_mw\tregisters_mw\tcombinational_mw\tmacros_mw\tblocks_mw\tspares_mw\ttotal_mw")
    for result in results:
        power, spares = result["power"], result["spares"]
        spare_total = sum(spares[group] for group in GROUPS)
        row = [power["clock"] - spares["clock"], power["sequential"] - spares["sequential"],
               power["combinational"] - spares["combinational"], power["macro"] - spares["macro"],
               power["blocks"], spare_total, result["figures"]["power_mw"]]
        print("\t".join([result["run"]] + [f"{value:.3f}" for value in row]))

    for result in results:
        figures, count, spares = result["figures"], result["count"], result["spares"]
        print(f"\n{result['run']}: {result['total_text']}")
        print(f"  window {figures['bench_power_from_ns']:.0f} to {figures['bench_power_to_ns']:.0f} ns; "
              + "; ".join(line.split(None, 1)[1] for line in result["clocks"]))
        print(f"  cells: clock {count['clock']}, registers {count['sequential']}, "
              f"combinational {count['combinational']}, macros {count['macro']}"
              + "".join(f", {number} {cell}" for cell, number in result["blocks"].items()))
        print(f"  spares: {spares['cells']} cells, internal {spares['internal']:.4f}, switching "
              f"{spares['switching']:.4f}, leakage {spares['leakage']:.6f} mW")
        clock_cells = Counter()
        clock_power = Counter()
        for cell, group, values in result["instances"].values():
            if group == "clock":
                clock_cells[cell] += 1
                clock_power[cell] += values[3]
        print("  clock cells: " + ", ".join(f"{cell} {clock_cells[cell]} ({clock_power[cell]:.3f} mW)"
                                            for cell, _ in clock_power.most_common()))

    for result, (power, count, cells) in zip(results, tree_results):
        print(f"\n{result['run']}: clock group by tree")
        for tree, value in power.most_common():
            kinds = ", ".join(f"{cell.removeprefix('sg13g2_')} {number}" for cell, number in cells[tree].most_common())
            print(f"  {tree:22s} {count[tree]:5d} cells {value:8.3f} mW   {kinds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
