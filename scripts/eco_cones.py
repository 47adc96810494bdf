#!/usr/bin/env python3
# Fan-in cones for a functional ECO

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
TOKEN = re.compile(r"\\\S+|\d+'[bdh][0-9a-fA-FxzXZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},;:.]")


def log(text):
    print(f"eco_cones: {text}", flush=True)


# Read pin directions from the cell LEFs
def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# Parse the structural netlist into modules
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []


def bits_of(width, name):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_netlist(path):
    tokens = TOKEN.findall(Path(path).read_text())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"eco_cones: expected {value!r} at token {position}, found {tokens[position]!r}")
        position += 1

    def read_width():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        position += 5
        return (msb, lsb)

    # One connection expression, as a list of bit names, MSB first
    def read_expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += read_expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            size, value = token.split("'")
            base = value[0]
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "d": 10, "h": 16}[base])
            return [f"1'b{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)]
        name = name_of(token)
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        return bits_of(module.widths.get(name), name)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        position += 2
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(name_of(tokens[position]))
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = read_width()
                while True:
                    signal = name_of(tokens[position])
                    module.widths[signal] = width
                    if keyword != "wire":
                        module.directions[signal] = keyword
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            else:
                master = name_of(keyword)
                instance = name_of(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = name_of(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = read_expression(module) if tokens[position] != ")" else []
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((master, instance, pins))
        position += 1
        modules[module.name] = module
    return modules


# Flatten the hierarchy below the top into cells and nets
class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = {}

    def find(self, key):
        root = key
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[rb] = ra


def flatten(modules, top):
    flat = Flat()

    def bit_key(path, bit):
        if bit.startswith("1'b"):
            return ("const", bit)
        return (path, bit)

    def walk(module, path):
        for master, instance, pins in module.instances:
            inner = f"{path}/{instance}" if path else instance
            if master in modules:
                child = modules[master]
                for port, bits in pins.items():
                    port_bits = bits_of(child.widths.get(port), port)
                    if len(port_bits) != len(bits):
                        raise SystemExit(f"eco_cones: {inner}.{port} has {len(bits)} bits for {len(port_bits)}")
                    for outer_bit, inner_bit in zip(bits, port_bits):
                        flat.join(bit_key(path, outer_bit), bit_key(inner, inner_bit))
                walk(child, inner)
            else:
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) > 1:
                        raise SystemExit(f"eco_cones: cell pin {inner}/{pin} has {len(bits)} bits")
                    if bits:
                        connections[pin] = bit_key(path, bits[0])
                flat.cells[inner] = (master, connections)

    walk(modules[top], "")
    return flat


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Database names carry their brackets escaped
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--registers", type=Path, required=True,
                        help="file of the changed registers: a line 'count N', then name patterns without the synthesis suffix")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", type=Path, required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    patterns = []
    expect = None
    for line in args.registers.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "count":
            expect = int(words[1])
        else:
            patterns.append(words[0])
    if expect is None or not patterns:
        raise SystemExit(f"eco_cones: {args.registers} gives no count or no pattern")

    directions = read_directions(args.lef)
    log(f"pin directions of {len(directions)} cells")
    modules = parse_netlist(args.netlist)
    log(f"{len(modules)} modules in {args.netlist}")
    flat = flatten(modules, args.top)
    log(f"{len(flat.cells)} cells after flattening {args.top}")

    # Index drivers and loads of every net
    driver = {}
    for cell, (master, connections) in flat.cells.items():
        if master not in directions:
            raise SystemExit(f"eco_cones: no LEF for {master} of {cell}")
        for pin, key in connections.items():
            net = flat.find(key)
            if directions[master].get(pin) == "OUTPUT":
                if net in driver:
                    raise SystemExit(f"eco_cones: net of {cell}/{pin} has two drivers")
                driver[net] = (cell, pin)

    # Pick the changed registers
    changed = sorted(cell for cell, (master, _) in flat.cells.items()
                     if is_sequential(master) and not master.startswith("ICG")
                     and any(fnmatch.fnmatchcase(register_base(cell), pattern) for pattern in patterns))
    log(f"{len(changed)} changed registers")
    if len(changed) != expect:
        raise SystemExit(f"eco_cones: {len(changed)} registers match, {expect} expected")

    # Trace each D pin back to registers, constants and ports
    cone = set()
    anchors = {}
    work = []
    for register in changed:
        work.append(flat.find(flat.cells[register][1]["D"]))
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net[0] == "const":
            anchors[net] = ("const", net[1])
            continue
        if net not in driver:
            raise SystemExit(f"eco_cones: net {net} in a cone has no driver; a port or an undriven net")
        cell, pin = driver[net]
        master, connections = flat.cells[cell]
        if is_sequential(master):
            anchors[net] = ("register", register_base(cell), pin)
            continue
        cone.add(cell)
        for in_pin, key in connections.items():
            if directions[master].get(in_pin) == "INPUT":
                work.append(flat.find(key))
    log(f"cones: {len(cone)} cells, {len(anchors)} boundary nets")

    # Name the new nets
    # An output that the cones do not read, such as a full adder's unused
    # carry, still gets a net of its own.
    outputs = set()
    for cell in cone:
        master, connections = flat.cells[cell]
        for pin, key in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                outputs.add(flat.find(key))
    net_names = {}
    count = 0
    for net in sorted((seen | outputs) - set(anchors), key=str):
        count += 1
        net_names[net] = f"{args.prefix}net_{count}"

    # Write the patch
    lines = [f"# Generated by scripts/eco_cones.py from {args.netlist}; do not edit",
             f"# {len(changed)} registers, {len(cone)} cells"]
    for net, anchor in sorted(anchors.items(), key=str):
        if anchor[0] == "register":
            lines.append(f"eco_anchor {{{net[0]}|{net[1]}}} {{{database_name(anchor[1])}}} {anchor[2]}")
        else:
            lines.append(f"eco_constant {{{net[0]}|{net[1]}}} {anchor[1]}")
    for net, name in sorted(net_names.items(), key=lambda item: item[1]):
        lines.append(f"eco_net {{{net[0]}|{net[1]}}} {name}")
    for cell in sorted(cone):
        master, connections = flat.cells[cell]
        pins = " ".join(f"{pin} {{{flat.find(key)[0]}|{flat.find(key)[1]}}}" for pin, key in sorted(connections.items()))
        path, _, local = cell.rpartition("/")
        new_name = f"{path}/{args.prefix}{local.lstrip('_')}" if path else f"{args.prefix}{local.lstrip('_')}"
        lines.append(f"eco_cell {{{database_name(new_name)}}} {master} {{{pins}}}")
    for register in changed:
        net = flat.find(flat.cells[register][1]["D"])
        lines.append(f"eco_load {{{database_name(register_base(register))}}} D {{{net[0]}|{net[1]}}}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
