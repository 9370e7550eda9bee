#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fold_gate_copies.py
# Clock gate copies of the trunk folded into their gates
# ----------------------------------------------------------------------

"""Fold the clock trunk's copies of each clock gate back into the gate.

The trunk copies a clock gate once for every tap that its registers
reach, and names the copy after the gate and the tap net. A copy may
stand for its gate only where its enable and test enable carry the
gate's signals and its clock comes from the same port in the same
sense, through buffers and inverters alone. An enable may also come
from a duplicate of the gate's enable driver, a cell of the same
function on the same inputs. Each of these is checked;
then the loads of every copy's gated clock move to the gate's own, and
the copy is taken out. The folded netlist can then be proved against
the RTL as the builder's layouts are.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"(\\\S+\s|[^\s(;]+)\s+(\\\S+\s|[^\s(;]+)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]*)\s*\)")
COPY = re.compile(r"^(.*\.u_cell)_(clk_node_c[01]+_net)$")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}


def fail(message):
    print(f"fold_gate_copies: FAIL, {message}")
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\")


def read(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)", text)
    if not module:
        fail(f"no module in {path}")
    instances = {}
    for match in STATEMENT.finditer(text):
        cell, name, body = match.group(1).strip(), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if clean(net)}
        if not pins:
            continue
        instances[name] = (cell, pins, match.start(), match.end())
    return text, instances


# A net's source through buffers and inverters, and the number of
# inversions on the way
def source(net, drivers, instances):
    inversions = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name = drivers[net]
        cell, pins = instances[name][0], instances[name][1]
        if cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            net = pins["A"]
            inversions += 1
        else:
            break
    return net, inversions % 2


# A logic cell's function without its drive strength and Vt flavour
def function(cell):
    return re.sub(r"x\d*p?\d*[a-z]*$", "", cell.split("_ASAP7")[0])


COMMUTATIVE = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR")


# The layout's repair may duplicate the gate that drives an enable. Two
# sources are the same signal when they are one net, or when both are
# driven by cells of one function whose inputs have the same sources,
# taken as a set where the function's inputs commute.
def same_signal(first, second, drivers, instances):
    if first == second:
        return True
    (net_a, inverted_a), (net_b, inverted_b) = first, second
    if inverted_a != inverted_b or net_a not in drivers or net_b not in drivers:
        return False
    cell_a, pins_a = instances[drivers[net_a]][:2]
    cell_b, pins_b = instances[drivers[net_b]][:2]
    if function(cell_a) != function(cell_b):
        return False
    inputs_a = {pin: source(net, drivers, instances) for pin, net in pins_a.items() if pin not in OUTPUTS}
    inputs_b = {pin: source(net, drivers, instances) for pin, net in pins_b.items() if pin not in OUTPUTS}
    if function(cell_a).startswith(COMMUTATIVE) and set(inputs_a) == set(inputs_b):
        return sorted(inputs_a.values()) == sorted(inputs_b.values())
    return inputs_a == inputs_b


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("folded")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    text, instances = read(args.netlist)
    drivers = {}
    for name, (cell, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name

    copies = {}
    for name, (cell, pins, _, _) in instances.items():
        match = COPY.match(name)
        if match and cell.startswith("ICG"):
            gate = match.group(1)
            if gate not in instances or not instances[gate][0].startswith("ICG"):
                fail(f"copy {name} has no gate {gate}")
            copies[name] = gate
    if not copies:
        fail(f"no clock gate copies in {args.netlist}")

    moves = {}
    for copy, gate in sorted(copies.items()):
        copy_pins, gate_pins = instances[copy][1], instances[gate][1]
        for pin in ("ENA", "SE"):
            if not same_signal(source(copy_pins[pin], drivers, instances),
                               source(gate_pins[pin], drivers, instances), drivers, instances):
                fail(f"{copy} takes {pin} from {copy_pins[pin]}, not from the source of {gate_pins[pin]}")
        for name, pins in ((copy, copy_pins), (gate, gate_pins)):
            root, inverted = source(pins["CLK"], drivers, instances)
            if root != args.clock or inverted:
                fail(f"{name} is clocked from {root}{' inverted' if inverted else ''}, not from {args.clock}")
        moves[copy_pins["GCLK"]] = gate_pins["GCLK"]

    # Loads of each copy's gated clock move to the gate's; the copies go.
    cuts = sorted((instances[copy][2], instances[copy][3]) for copy in copies)
    pieces = []
    position = 0
    for start, end in cuts:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    folded = "".join(pieces)

    pattern = re.compile(r"\(\s*(%s)\s*\)" % "|".join(re.escape(net) for net in moves))
    folded, count = pattern.subn(lambda match: f"({moves[match.group(1)]})", folded)
    if count == 0:
        fail("no load of a copy's gated clock was moved")

    with open(args.folded, "w") as out:
        out.write(folded)
    print(f"fold_gate_copies: {len(copies)} copies of {len(set(copies.values()))} gates folded, "
          f"{count} loads moved, {args.folded}")


if __name__ == "__main__":
    main()
