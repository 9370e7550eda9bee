#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths and inversions traced in a netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

SCAN_CELL = re.compile(r"^SDFH")
LOCKUP_CELL = re.compile(r"^DLL")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            sys.exit(f"scan_chains: {error}")
        header = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
        if not header:
            sys.exit(f"scan_chains: no module {top} in {path}")
        end = text.find("endmodule", header.end())
        body = text[text.find(";", header.end()) + 1:end]

        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases.setdefault(self.plain(assign.group(2)), []).append(self.plain(assign.group(1)))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                sys.exit(f"scan_chains: unparsed statement in {path}: {statement[:80]}")
            master, name, connections = instance.groups()
            name = self.plain(name)
            self.masters[name] = master
            pins = {pin: self.plain(net) for pin, net in CONNECTION.findall(connections) if net}
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def plain(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].strip()
        return name

    def scan_sinks(self, net, inverted=0, seen=None):
        """Scan elements on a net, through buffers, inverters and assigns."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for alias in self.aliases.get(net, []):
            found += self.scan_sinks(alias, inverted, seen)
        for name, pin in self.loads.get(net, []):
            master = self.masters[name]
            if SCAN_CELL.match(master) and pin == "SI":
                found.append(("cell", name, inverted))
            elif LOCKUP_CELL.match(master) and pin == "D":
                found.append(("lockup", name, inverted))
            elif BUFFER_CELL.match(master) and pin == "A" and "Y" in self.pins[name]:
                found += self.scan_sinks(self.pins[name]["Y"], inverted, seen)
            elif INVERTER_CELL.match(master) and pin == "A" and "Y" in self.pins[name]:
                found += self.scan_sinks(self.pins[name]["Y"], inverted ^ 1, seen)
        return found


def trace(netlist, chain):
    """Length, inversion and lockup count of one chain, or a miss."""
    net = f"scan_in[{chain}]"
    length = 0
    inversion = 0
    lockups = 0
    visited = set()
    while True:
        sinks = netlist.scan_sinks(net)
        if len(sinks) != 1:
            raise ValueError(f"chain {chain}: {len(sinks)} scan loads on net {net}")
        kind, name, inverted = sinks[0]
        inversion ^= inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {name}")
            return length, inversion, lockups
        if name in visited:
            raise ValueError(f"chain {chain} loops at {name}")
        visited.add(name)
        pins = netlist.pins[name]
        if kind == "lockup":
            lockups += 1
            net = pins.get("Q")
        else:
            length += 1
            inversion ^= 1
            net = pins.get("QN")
        if not net:
            raise ValueError(f"chain {chain}: {name} drives nothing")


def report_lengths(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^chain\s+(\d+)\s+(\d+) cells", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
            elif line.strip():
                sys.exit(f"scan_chains: unparsed line in {path}: {line.strip()}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mvr")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", help="chain report of the flow, whose lengths must agree")
    parser.add_argument("--output", help="table of chain, length, inversion and lockups")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    rows = []
    misses = []
    for chain in range(args.chains):
        try:
            rows.append((chain, *trace(netlist, chain)))
        except ValueError as error:
            misses.append(str(error))

    if args.report:
        try:
            expected = report_lengths(args.report)
        except OSError as error:
            sys.exit(f"scan_chains: {error}")
        if sorted(expected) != list(range(args.chains)):
            misses.append(f"{args.report} lists chains {sorted(expected)}")
        for chain, length, _, _ in rows:
            if expected.get(chain) != length:
                misses.append(f"chain {chain}: {length} cells in the netlist, {expected.get(chain)} in {args.report}")

    scan_cells = sum(1 for master in netlist.masters.values() if SCAN_CELL.match(master))
    traced = sum(row[1] for row in rows)
    if traced != scan_cells:
        misses.append(f"{traced} of {scan_cells} scan flops lie in a chain")

    if args.output:
        with open(args.output, "w") as table:
            table.write("# chain length inversion lockups\n")
            for row in rows:
                table.write("%d %d %d %d\n" % row)

    for miss in misses:
        print(f"scan_chains: {miss}")
    if misses or not rows:
        sys.exit(f"scan_chains: {len(misses)} misses in {args.netlist}")
    lengths = [row[1] for row in rows]
    print("scan_chains: %d chains, %d scan flops, %d lockup latches, %d to %d cells, %d inverting"
          % (len(rows), traced, sum(row[3] for row in rows), min(lengths), max(lengths),
             sum(row[2] for row in rows)))


if __name__ == "__main__":
    main()
