#!/usr/bin/env python3
"""Functional ECO patch: the logic that a changed RTL adds to a routed database.

Both synthesized netlists, of the release's RTL and of the changed RTL, are compared endpoint by
endpoint. An endpoint is an input pin of a register, latch, clock gate, macro or block, or an
output port. Its cone is the logic between it and the register, macro and input port outputs
that feed it. An endpoint whose cone differs in structure, or whose instance is new, is changed.

The patch copies the changed cones out of the new netlist. A net of the cone that the old
netlist also had, from a cell that the routed netlist still holds under the same name, is taken
from the database as it stands; the rest is copied as new cells. Registers keep their names, so
a cone's inputs are found by name in the database.

The patch is a Tcl file of lists that flow/eco_function.tcl applies:
  eco_cells        {name master}: new cells, registers among them
  eco_pins         {cell pin source}: the inputs of the new cells
  eco_rewires      {cell pin source}: changed inputs of cells that the database holds
  eco_anchors      {cell registers}: the registers of the database that feed each new register,
                   whose centre places it
  eco_borrowed     {cell pin references}: clock and reset pins of new registers, joined to the
                   net that the same pin has on the nearest of the reference registers
A source is {new NET}, {pin CELL PIN} (the net on that pin in the database) or {port NAME}.
"""
import argparse
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllr|dlh|dll|slgcp|lgcp|sdfbbp|dfrbpq)")
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
FLOP = re.compile(r"^sg13g2_s?dfrbp")
# Pins that a new register takes from a register of the same clock and reset
BORROWED_PINS = ("CLK", "RESET_B")
SYMMETRIC = re.compile(r"^sg13g2_(n?and[234]|n?or[234]|xn?or2)_")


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

    def signatures(self):
        """A digest of each net's cone, down to boundary outputs and ports."""
        digests = {}

        def digest(net):
            if net in digests:
                return digests[net]
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in digests:
                    continue
                source = self.driver.get(current)
                if source is None:
                    digests[current] = "undriven"
                    continue
                cell, pin = source
                if cell == "port":
                    digests[current] = hashlib.sha1(f"port {pin}".encode()).hexdigest()
                    continue
                if self.is_boundary(cell):
                    digests[current] = hashlib.sha1(f"reg {cell} {pin}".encode()).hexdigest()
                    continue
                inputs = self.inputs(cell)
                missing = [n for _, n in inputs if n not in digests]
                if missing and not expanded:
                    stack.append((current, True))
                    stack.extend((n, False) for n in missing)
                    continue
                if missing:
                    raise SystemExit(f"combinational loop through {cell}")
                master = self.cells[cell][0]
                parts = [digests[n] for _, n in inputs]
                if SYMMETRIC.match(master):
                    parts.sort()
                else:
                    parts = [f"{p}={digests[n]}" for p, n in inputs]
                function = re.sub(r"_\d+$", "", master)
                digests[current] = hashlib.sha1(" ".join([function, pin] + parts).encode()).hexdigest()
            return digests[net]

        for net in list(self.driver) + list(self.loads):
            digest(net)
        return digests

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


def simulate(netlist, functions, words, seed_of):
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
                values[current] = random_value(f"{cell} {pin}")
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


# PATCH
def tcl_word(text):
    """A name as the database holds it, brackets escaped, in Tcl braces."""
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells")
    parser.add_argument("--endpoint", action="append", default=[],
                        help="changed endpoint, CELL/PIN with * allowed; new registers need none")
    parser.add_argument("--words", type=int, default=64, help="64 random patterns a word")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    lef_pins = read_lefs(options.lef)
    old = Netlist(options.old, options.top, lef_pins)
    new = Netlist(options.new, options.top, lef_pins)
    routed = Netlist(options.routed, options.top, lef_pins)
    for netlist in (old, new, routed):
        netlist.index(lef_pins)
    if set(old.ports) != set(new.ports):
        raise SystemExit("the changed RTL has other ports; the partition's pins must stay")
    old_digest = old.signatures()
    new_digest = new.signatures()

    # CHANGED ENDPOINTS
    # The patch's endpoints are given. Synthesis maps unchanged logic differently from run to
    # run, so structure alone tells no change; random patterns on both netlists show each
    # endpoint whose function differs, and every such endpoint must be among those given.
    old_points = old.endpoints()
    new_points = new.endpoints()
    new_registers = sorted({cell for cell, _ in new_points if cell != "port" and cell not in old.cells})
    for cell in new_registers:
        if cell in routed.cells:
            raise SystemExit(f"{cell} is new to the RTL but already in the routed database")
    gone = sorted({cell for cell, _ in old_points if cell != "port" and cell not in new.cells})
    if gone:
        raise SystemExit(f"registers removed by the change are not handled: {gone[:5]}")
    given = []
    for pattern in options.endpoint:
        # * is the only wildcard, as in sign-off's names
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
        matched = [point for point in new_points if point[0] != "port" and
                   expression.fullmatch(f"{point[0]}/{point[1]}")]
        if not matched:
            raise SystemExit(f"endpoint pattern {pattern} matches nothing")
        given.extend(matched)
    functions = read_functions(options.lib)
    seed_of = lambda key: int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
    old_value = simulate(old, functions, options.words, seed_of)
    new_value = simulate(new, functions, options.words, seed_of)
    differing = []
    for point, net in sorted(new_points.items()):
        if point[0] in new_registers:
            continue
        if (old_value(old_points[point]) != new_value(net)).any():
            differing.append(point)
    unexplained = sorted(set(differing) - set(given))
    if unexplained:
        raise SystemExit(f"{len(unexplained)} endpoints differ in function but are not given, "
                         f"such as {unexplained[:5]}")
    unchanged_given = sorted(set(given) - set(differing))
    changed = sorted(set(given)) + [point for point in sorted(new_points) if point[0] in new_registers]

    # Old nets that the database still carries: same cone, same driver name and pin
    reusable = {}
    for net, digest in old_digest.items():
        source = old.driver.get(net)
        if source is None or source[0] == "port" or old.is_boundary(source[0]):
            continue
        cell, pin = source
        if cell in routed.cells and routed.cells[cell][1].get(pin) is not None:
            if re.sub(r"_\d+$", "", routed.cells[cell][0]) == re.sub(r"_\d+$", "", old.cells[cell][0]):
                reusable.setdefault(digest, (cell, pin))

    # A reused net must carry the same function in the routed database, since repairs there
    # may have rebuffered a net with inverters and changed the polarity of a named cell's output.
    routed_value = simulate(routed, functions, options.words, seed_of)
    rejected = set()

    def reuse(net):
        digest = new_digest[net]
        if digest not in reusable:
            return None
        cell, pin = reusable[digest]
        if (routed_value(routed.cells[cell][1][pin]) != new_value(net)).any():
            rejected.add(net)
            return None
        return cell, pin

    # CONES
    copied = {}          # new netlist cell -> ECO name
    new_nets = {}        # new netlist net -> ECO net name
    sources = {}         # new netlist net -> source words

    def source_of(net):
        if net in sources:
            return sources[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the changed netlist has no driver")
        cell, pin = driver
        if cell == "port":
            result = f"port {tcl_word(pin)}"
        elif cell in new_registers:
            result = f"new {tcl_word(eco_net(net))}"
        elif new.is_boundary(cell):
            if cell not in routed.cells:
                raise SystemExit(f"{cell} feeds a changed cone but is not in the routed database")
            result = f"pin {tcl_word(cell)} {pin}"
        elif reuse(net) is not None:
            old_cell, old_pin = reuse(net)
            result = f"pin {tcl_word(old_cell)} {old_pin}"
        else:
            copy(cell)
            result = f"new {tcl_word(eco_net(net))}"
        sources[net] = result
        return result

    def eco_net(net):
        if net not in new_nets:
            new_nets[net] = f"{options.prefix}net_{len(new_nets)}"
        return new_nets[net]

    pins = []
    stack_cells = []

    def copy(cell):
        if cell in copied:
            return
        copied[cell] = f"{options.prefix}{len(copied)}"
        stack_cells.append(cell)

    cells = []
    borrowed = []
    rewires = []
    for cell in new_registers:
        copied[cell] = cell
        master = new.cells[cell][0]
        cells.append((cell, SCAN_TWINS.get(master, master)))
    for cell, pin in changed:
        if cell == "port":
            raise SystemExit(f"output port {pin} changed; ports are driven at their own level")
        net = new.cells[cell][1][pin]
        if cell in new_registers:
            if pin in BORROWED_PINS:
                continue
            pins.append((cell, pin, source_of(net)))
        else:
            rewires.append((cell, pin, source_of(net)))
    # Clock and reset of new registers: registers of the same nets in the routed database. The
    # layout joins the pin to the net of the nearest one whose net has room under the fan-out
    # limit. The registers that feed the new register's cone come first.
    def cone_registers(cell):
        found = []
        seen = set()
        stack = [net for pin, net in new.inputs(cell) if pin not in BORROWED_PINS]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if new.is_boundary(driver[0]):
                found.append(driver[0])
            else:
                stack.extend(n for _, n in new.inputs(driver[0]))
        return found

    anchors = []
    for cell in new_registers:
        connections = new.cells[cell][1]
        feeding = cone_registers(cell)
        anchors.append((cell, sorted(set(r for r in feeding if r in routed.cells))))
        for pin in BORROWED_PINS:
            if pin not in connections:
                continue
            # Flip-flops only: a clock gate's clock pin sits on a trunk net, whose clock comes
            # a nanosecond before the registers' leaves.
            sharing = [load for load, load_pin in new.loads.get(connections[pin], [])
                       if load_pin == pin and load in routed.cells and load not in new_registers
                       and FLOP.match(routed.cells[load][0])]
            if not sharing:
                raise SystemExit(f"no register in the database shares {cell}/{pin}")
            preferred = set(feeding) & set(sharing)
            candidates = sorted(preferred) + sorted(set(sharing) - preferred)
            borrowed.append((cell, pin, candidates))
    while stack_cells:
        cell = stack_cells.pop()
        master, connections = new.cells[cell]
        cells.append((copied[cell], master))
        for pin, net in connections.items():
            direction = lef_pins[master][pin]
            if direction == "INPUT":
                pins.append((copied[cell], pin, source_of(net)))
            elif direction == "OUTPUT":
                pins.append((copied[cell], pin, f"new {tcl_word(eco_net(net))}"))
    # Outputs of new registers
    for cell in new_registers:
        master, connections = new.cells[cell]
        for pin, net in connections.items():
            if lef_pins[master][pin] == "OUTPUT" and net in new_nets:
                pins.append((cell, pin, f"new {tcl_word(eco_net(net))}"))

    with open(options.tcl, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {options.old} and {options.new}; do not edit.\n")
        out.write("set eco_cells {\n")
        for name, master in cells:
            out.write(f"  {{{tcl_word(name)} {master}}}\n")
        out.write("}\nset eco_pins {\n")
        for cell, pin, source in pins:
            out.write(f"  {{{tcl_word(cell)} {pin} {{{source}}}}}\n")
        out.write("}\nset eco_rewires {\n")
        for cell, pin, source in rewires:
            out.write(f"  {{{tcl_word(cell)} {pin} {{{source}}}}}\n")
        out.write("}\nset eco_anchors {\n")
        for cell, registers in anchors:
            out.write(f"  {{{tcl_word(cell)} {{{' '.join(tcl_word(r) for r in registers)}}}}}\n")
        out.write("}\nset eco_borrowed {\n")
        for cell, pin, references in borrowed:
            out.write(f"  {{{tcl_word(cell)} {pin} {{{' '.join(tcl_word(r) for r in references)}}}}}\n")
        out.write("}\n")

    masters = {}
    for _, master in cells:
        masters[master] = masters.get(master, 0) + 1
    summary = {
        "changed_endpoints": len(changed),
        "differing_in_simulation": len(differing),
        "given_but_equal_in_simulation": [f"{c}/{p}" for c, p in unchanged_given],
        "changed_by_cell": sorted({cell for cell, _ in changed}),
        "new_registers": new_registers,
        "cells_added": len(cells),
        "cells_by_master": dict(sorted(masters.items())),
        "rewired_pins": len(rewires),
        "reused_nets": sum(1 for s in sources.values() if s.startswith("pin ")),
        "reuse_rejected_by_function": len(rejected),
        "old_cells": len(old.cells),
        "new_cells": len(new.cells),
    }
    with open(options.summary, "w") as out:
        json.dump(summary, out, indent=1)
        out.write("\n")
    print(f"eco cones: {len(changed)} changed endpoints on {len(summary['changed_by_cell'])} cells, "
          f"{len(new_registers)} new registers, {len(cells)} cells to add, {len(rewires)} pins rewired")


if __name__ == "__main__":
    sys.exit(main())
