#!/usr/bin/env python3
"""Random-pattern comparison of a metal ECO's final netlist with the changed RTL's netlist.

Every endpoint of the changed RTL's synthesized netlist (register, macro and block inputs and
output ports) is driven from the same random register, macro and port values in both netlists,
with 64 patterns a word. A spare register that takes the place of a new one is named with
--same FINAL=NEW. Scan pins and scan outputs are left out, since synthesis has no scan chains.
This is a quick test of the ECO stage, not a proof: sign-off's equiv and rtl checks prove it.
"""
import argparse
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllr|dlh|dll|slgcp|lgcp|sdfbbp|dfrbpq)")

# LEF PIN DIRECTIONS
def read_lefs(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def bus_bits(macro_pins, pin):
    """A pin's bits, most significant first, as a concatenation lists them."""
    if pin in macro_pins:
        return [pin]
    bits = []
    for name in macro_pins:
        match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
        if match:
            bits.append((int(match.group(1)), name))
    if not bits:
        raise SystemExit(f"pin {pin} is in no LEF view")
    return [name for _, name in sorted(bits, reverse=True)]


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[()\[\]{},;.:]")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top, lef_pins):
        self.ports = {}        # bit name -> direction
        self.cells = {}        # name -> (master, {pin: net})
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise SystemExit(f"{path} has no module {top}")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement, re.S)
                if not match:
                    raise SystemExit(f"unparsed port statement: {statement[:80]}")
                direction, high, low, name = match.groups()
                name = net_name(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                raise SystemExit(f"unparsed assignment: {statement[:80]}")
            elif statement.startswith("(") or words[0] == "module":
                continue
            else:
                self.read_cell(statement + " ;", lef_pins)

    def read_cell(self, statement, lef_pins):
        tokens = TOKEN.findall(statement)
        master, name = tokens[0], net_name(tokens[1])
        if master not in lef_pins:
            raise SystemExit(f"cell {name} is a {master}, which no LEF view holds")
        connections = {}
        index = 2
        if tokens[index] != "(":
            raise SystemExit(f"unparsed cell {name}")
        index += 1
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise SystemExit(f"unparsed connection of cell {name}: {tokens[index]}")
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                raise SystemExit(f"unparsed connection {name}/{pin}")
            index += 3
            nets = []
            depth = 0
            while True:
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    if "'" in token:
                        raise SystemExit(f"constant {token} on {name}/{pin}")
                    nets.append(net_name(token))
                index += 1
            index += 1
            if nets:
                bits = bus_bits(lef_pins[master], pin)
                if len(bits) != len(nets):
                    raise SystemExit(f"{name}/{pin} has {len(nets)} nets for {len(bits)} bits")
                connections.update(zip(bits, nets))
        self.cells[name] = (master, connections)

    def index(self, lef_pins):
        """Drivers and loads of every net."""
        self.lef_pins = lef_pins
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                direction = lef_pins[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))

    def is_boundary(self, cell):
        master = self.cells[cell][0]
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_")

    def inputs(self, cell):
        master, connections = self.cells[cell]
        return [(pin, net) for pin, net in sorted(connections.items())
                if self.lef_pins[master][pin] == "INPUT"]

    def endpoints(self):
        """Each boundary input pin and output port, with its net."""
        points = {}
        for name, (master, connections) in self.cells.items():
            if not self.is_boundary(name):
                continue
            for pin, net in connections.items():
                if self.lef_pins[master][pin] == "INPUT":
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


# CELL FUNCTIONS
def read_functions(path):
    """Each combinational cell's output functions from Liberty, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            if text in ("0", "1"):
                text = "ONES" if text == "1" else "ZEROS"
            functions[cell][pin] = text
    return functions


def simulate(netlist, functions, words, seed_of, alias=None):
    """Values of every net for random boundary outputs and inputs, 64 patterns a word."""
    import numpy
    values = {}

    def random_value(key):
        generator = numpy.random.default_rng(seed_of(key))
        value = generator.integers(0, 2**63, size=words, dtype=numpy.uint64, endpoint=True)
        # Half the bits are biased towards 0 or 1, so that wide gates see both values
        bias = generator.integers(0, 4)
        if bias == 1:
            value &= generator.integers(0, 2**63, size=words, dtype=numpy.uint64, endpoint=True)
        elif bias == 2:
            value |= generator.integers(0, 2**63, size=words, dtype=numpy.uint64, endpoint=True)
        return value

    zeros = numpy.zeros(words, dtype=numpy.uint64)
    ones = ~zeros

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = zeros
                stack.pop()
                continue
            cell, pin = source
            if cell == "port":
                values[current] = random_value(f"port {pin}")
                stack.pop()
                continue
            if netlist.is_boundary(cell):
                values[current] = random_value(f"{(alias or {}).get(cell, cell)} {pin}")
                stack.pop()
                continue
            inputs = netlist.inputs(cell)
            missing = [n for _, n in inputs if n not in values]
            if missing:
                stack.extend(missing)
                continue
            master = netlist.cells[cell][0]
            expression = functions[master].get(pin)
            if expression is None:
                raise SystemExit(f"no function for {master}/{pin}")
            names = {p: values[n] for p, n in inputs}
            names.update(ONES=ones, ZEROS=zeros)
            values[current] = eval(expression, {"__builtins__": {}}, names)
            stack.pop()
        return values[net]

    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--final", required=True, help="netlist of the ECO's final layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--same", action="append", default=[], help="FINAL=NEW register names")
    parser.add_argument("--words", type=int, default=64)
    options = parser.parse_args()

    alias = dict(pair.split("=", 1) for pair in options.same)
    lef_pins = read_lefs(options.lef)
    new = Netlist(options.new, options.top, lef_pins)
    final = Netlist(options.final, options.top, lef_pins)
    for netlist in (new, final):
        netlist.index(lef_pins)
    # A new register goes by its RTL name, which synthesis ends with a suffix of its own
    for name, register in list(alias.items()):
        if name not in final.cells:
            raise SystemExit(f"{name} is not in the final netlist")
        if register not in new.cells:
            matches = [cell for cell in new.cells if cell.startswith(register + "$")]
            if len(matches) != 1:
                raise SystemExit(f"{len(matches)} registers of the changed RTL's netlist are named {register}")
            alias[name] = matches[0]
    functions = read_functions(options.lib)
    seed_of = lambda key: int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
    new_value = simulate(new, functions, options.words, seed_of)
    final_value = simulate(final, functions, options.words, seed_of, alias)
    new_points = new.endpoints()
    final_points = {(alias.get(cell, cell), pin): net for (cell, pin), net in final.endpoints().items()}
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
