#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_cells.py
# Hold cells of a layout, by the kind of end that they pad
# ----------------------------------------------------------------------

"""Counts the hold cells of a routed DEF by the ends that they pad.

A hold cell is an instance named hold* (the names that hold repair
gives). Its output is followed through further hold cells to the first
pins that are not a hold cell's, and each such pin is an end of the
cell. The kinds of end are the SRAM macros' write data, address and
other inputs, flip-flop scan inputs (SI), flip-flop and latch data
inputs (D), other cells' inputs (logic) and output ports. A cell whose
ends are of more than one kind is counted as "several".

The script fails where the DEF lacks its COMPONENTS or NETS section, a
net's connections cannot be read, a hold cell has no output net or no
end, or no hold cell is found at all.
"""

import argparse
import collections
import re
import sys

KINDS = ("SRAM write data", "SRAM address", "SRAM other", "scan input",
         "flip-flop data", "logic", "port", "several")
HOLD_OUTPUT = "Y"


def fail(message):
    print(f"hold_cells: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    masters = {}
    nets = {}
    section = None
    seen = set()
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                    seen.add(section)
                continue
            if stripped.startswith("END "):
                if statement:
                    fail(f"statement not ended before {stripped} in {section}")
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"^-\s+(\S+)\s+(\S+)", text)
                if not match:
                    fail(f"component not read: {text[:80]}")
                masters[match.group(1)] = match.group(2)
            else:
                match = re.match(r"^-\s+(\S+)\s*(.*)$", text)
                if not match:
                    fail(f"net not read: {text[:80]}")
                name, rest = match.groups()
                head = rest.split(" + ", 1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if not pins and "(" in head:
                    fail(f"connections of net {name} not read")
                nets[name] = pins
    for wanted in ("COMPONENTS", "NETS"):
        if wanted not in seen:
            fail(f"no {wanted} section in {path}")
    return masters, nets


def end_kind(inst, pin, masters):
    if inst == "PIN":
        return "port"
    master = masters.get(inst)
    if master is None:
        fail(f"end {inst}/{pin} is no component")
    if master.startswith("fakeram"):
        if pin.startswith("wd_in"):
            return "SRAM write data"
        if pin.startswith("addr_in"):
            return "SRAM address"
        return "SRAM other"
    if pin == "SI":
        return "scan input"
    if pin == "D":
        return "flip-flop data"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    holds = sorted(name for name in masters if name.startswith("hold"))
    if not holds:
        fail(f"no hold cell in {args.def_file}")

    output_net = {}
    loads = collections.defaultdict(list)
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("hold") and inst in masters and pin == HOLD_OUTPUT:
                output_net[inst] = name
        for inst, pin in pins:
            loads[name].append((inst, pin))

    def ends(cell, trail):
        net = output_net.get(cell)
        if net is None:
            fail(f"hold cell {cell} has no output net")
        found = []
        for inst, pin in loads[net]:
            if inst == cell and pin == HOLD_OUTPUT:
                continue
            if inst.startswith("hold") and inst in masters and inst not in trail:
                found.extend(ends(inst, trail | {inst}))
            else:
                found.append(end_kind(inst, pin, masters))
        return found

    counts = collections.Counter()
    for cell in holds:
        kinds = set(ends(cell, {cell}))
        if not kinds:
            fail(f"hold cell {cell} has no end")
        counts[kinds.pop() if len(kinds) == 1 else "several"] += 1

    print(f"hold_cells: {len(holds)} hold cells in {args.def_file}")
    for kind in KINDS:
        print(f"hold_cells: {kind:16s} {counts[kind]:6d}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
