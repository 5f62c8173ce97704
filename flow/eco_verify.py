#!/usr/bin/env python3
"""Random-pattern comparison of an ECO's final netlist with the changed RTL's netlist.

Every endpoint of the changed RTL's synthesized netlist (register, macro and block inputs and
output ports) is driven from the same random register, macro and port values in both netlists,
with 64 patterns a word. Scan pins and scan outputs are left out, since the final netlist has
scan chains that synthesis does not. This is a quick test after each ECO stage, not a proof:
sign-off's equiv and rtl checks prove the final netlist.
"""
import argparse
import hashlib
import sys

import eco_cones


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--final", required=True, help="netlist of the ECO's final layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--words", type=int, default=64)
    options = parser.parse_args()

    lef_pins = eco_cones.read_lefs(options.lef)
    new = eco_cones.Netlist(options.new, options.top, lef_pins)
    final = eco_cones.Netlist(options.final, options.top, lef_pins)
    for netlist in (new, final):
        netlist.index(lef_pins)
    functions = eco_cones.read_functions(options.lib)
    seed_of = lambda key: int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
    new_value = eco_cones.simulate(new, functions, options.words, seed_of)
    final_value = eco_cones.simulate(final, functions, options.words, seed_of)
    new_points = new.endpoints()
    final_points = final.endpoints()
    missing = []
    differing = []
    compared = 0
    for point, net in sorted(new_points.items()):
        cell, pin = point
        if pin in ("SCD", "SCE") or (cell == "port" and pin.startswith("scan_out")):
            continue
        if point not in final_points:
            missing.append(point)
            continue
        compared += 1
        if (new_value(net) != final_value(final_points[point])).any():
            differing.append(point)
    for cell, pin in missing[:10]:
        print(f"missing in the final netlist: {cell}/{pin}")
    for cell, pin in differing[:10]:
        print(f"differs: {cell}/{pin}")
    print(f"eco verify {options.top}: {compared} endpoints compared over {64 * options.words} patterns, "
          f"{len(differing)} differ, {len(missing)} missing")
    return 1 if differing or missing or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
