#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py
# Hand-off views against netlist, layout and port timing
# ----------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "mvr"
HELPER = "/opt/signoff/sdc.tcl"
CORNERS = {"slow": "SS", "fast": "FF"}

# One port of each interface in each direction. The scan ports are timed
# in the shift mode, the others in the functional mode.
PORTS = {
    "func": {
        "inputs": ["hit_data[0]", "fill_data[0]", "miss_ready", "res_ready", "s_axi_wdata[0]"],
        "outputs": ["hit_ready", "fill_ready", "miss_data[0]", "res_data[0]", "s_axi_rdata[0]"],
    },
    "shift": {
        "inputs": ["scan_in[0]"],
        "outputs": ["scan_out[0]"],
    },
}
INTERFACES = {"hit": "hit", "fill": "fill", "miss": "miss", "res": "result", "s_axi": "AXI", "scan": "scan"}

# The models' clk arcs read about 8 ps more clock delay than sign-off's,
# because the two timers split the delay of the clk port's long net to
# the root buffer differently between the driving cell and the wire. Each clock's common
# offset is therefore taken out and held to CLOCK_PS, and every arc must
# lie within ARC_PS of it. On single arcs the timers differ by up to
# 8.5 ps, where they take different state-dependent arcs of a cell on a
# hold path. Both limits stay below the faults that the views are prone
# to: a driving cell counted into every arc (25 ps at SS), a missing 5%
# derate (25 ps at SS, 15 ps at FF) and another corner's values (over
# 100 ps). A reference register of the delivered constraints may lie
# REFERENCE_PS from sign-off's, about what the two timers' mean arrivals
# differ by.
CLOCK_PS = 10.0
ARC_PS = 10.0
REFERENCE_PS = 2.0


class Miss(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Miss(f"cannot read {path}: {error.strerror}")


def interface(port):
    for prefix, name in INTERFACES.items():
        if port.startswith(prefix):
            return name
    raise Miss(f"port {port} belongs to no interface")


# ----------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------

def netlist_ports(path):
    """Ports of the top module as {name: (direction, msb, lsb)}, scalars with None."""
    text = read(path)
    header = re.search(r"^module\s+" + DESIGN + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Miss(f"{path}: no module {DESIGN}")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for line in text[header.end():].splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", line)
        if match:
            direction, msb, lsb, name = match.groups()
            if name in ports:
                raise Miss(f"{path}: port {name} declared twice")
            ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
            continue
        if re.match(r"(wire|[A-Za-z_]\w*\s+\S+\s*\()", line) or line == "endmodule":
            break
        raise Miss(f"{path}: unparsed line in the port declarations: {line}")
    if sorted(listed) != sorted(ports):
        raise Miss(f"{path}: module header and port declarations differ")
    return ports


def netlist_cells(path):
    """Instances by master name, from the lines that open an instance."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\S+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def bits(ports):
    """Bit-level names and directions of netlist ports."""
    found = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            found[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                found[f"{name}[{index}]"] = direction
    return found


# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------

def lef_pins(path):
    """Pins of the macro as {name: (direction, use, {(layer, rect)})}, rects in nm."""
    pins = {}
    macro = None
    pin = None
    layer = None
    state = "top"
    units = None
    for number, raw in enumerate(read(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"
        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO":
                macro = words[1]
                state = "macro"
            elif line == "END LIBRARY":
                continue
            else:
                raise Miss(f"{where}: unparsed line: {line}")
        elif state == "units":
            if keyword == "DATABASE":
                units = int(words[2])
            elif line == "END UNITS":
                state = "top"
            else:
                raise Miss(f"{where}: unparsed line: {line}")
        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                if keyword == "ORIGIN" and words[1:3] != ["0", "0"]:
                    raise Miss(f"{where}: macro origin {words[1]} {words[2]}, 0 0 expected")
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise Miss(f"{where}: pin {pin} twice")
                pins[pin] = [None, None, set()]
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
            elif keyword == "END" and words[1:] == [macro]:
                state = "top"
            else:
                raise Miss(f"{where}: unparsed line: {line}")
        elif state == "pin":
            if keyword == "DIRECTION":
                pins[pin][0] = words[1]
            elif keyword == "USE":
                pins[pin][1] = words[1]
            elif keyword in ("SHAPE",) or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT":
                state = "port"
            elif keyword == "END" and words[1:] == [pin]:
                state = "macro"
            else:
                raise Miss(f"{where}: unparsed line: {line}")
        elif state == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                rect = tuple(round(float(value) * 1000) for value in words[1:])
                pins[pin][2].add((layer, rect))
            elif line == "END":
                state = "pin"
            else:
                raise Miss(f"{where}: unparsed line: {line}")
        elif state == "obs":
            if keyword in ("LAYER", "RECT"):
                continue
            elif line == "END":
                state = "macro"
            else:
                raise Miss(f"{where}: unparsed line: {line}")
    if macro != DESIGN or state != "top":
        raise Miss(f"{path}: no complete macro {DESIGN}")
    if units is None:
        raise Miss(f"{path}: no database units")
    return {name: tuple(value) for name, value in pins.items()}


# ----------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    """Pins of the layout as {name: (direction, use, {(layer, rect)})}, rects in nm from the die corner."""
    units = None
    die = None
    count = None
    block = []
    with open(path) as handle:
        for line in handle:
            if count is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    count = int(line.split()[1])
                elif line.startswith(("NETS ", "SPECIALNETS ")):
                    break
            elif line.startswith("END PINS"):
                break
            else:
                block.append(line)
    if units is None or die is None or count is None:
        raise Miss(f"{path}: no units, die area or pins section")
    if len(die) != 4:
        raise Miss(f"{path}: die area is not a rectangle")
    scale = 1000 / units

    pins = {}
    for entry in " ".join(block).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Miss(f"{path}: unparsed pin entry: {entry.strip()[:80]}")
        name = words[1]
        direction = use = place = None
        shapes = []
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise Miss(f"{path}: unparsed pin entry of {name} at {' '.join(words[at:at + 4])}")
            key = words[at + 1]
            if key in ("NET", "DIRECTION", "USE"):
                value = words[at + 2]
                if key == "DIRECTION":
                    direction = value
                elif key == "USE":
                    use = value
                at += 3
            elif key in ("SPECIAL", "PORT"):
                at += 2
            elif key == "LAYER":
                numbers = [int(value) for value in words[at + 3:at + 11] if value not in "()"]
                if len(numbers) != 4 or words[at + 3] != "(" or words[at + 10] != ")":
                    raise Miss(f"{path}: unparsed shape of pin {name}")
                shapes.append((words[at + 2], numbers))
                at += 11
            elif key in ("PLACED", "FIXED"):
                if words[at + 2] != "(" or words[at + 5] != ")":
                    raise Miss(f"{path}: unparsed place of pin {name}")
                place = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
                at += 7
            else:
                raise Miss(f"{path}: pin {name} has {key}, which the check does not read")
        if place is None or place[2] not in ORIENT:
            raise Miss(f"{path}: pin {name} is not placed")
        rects = set()
        for layer, (x1, y1, x2, y2) in shapes:
            corners = [ORIENT[place[2]](x, y) for x, y in ((x1, y1), (x2, y2))]
            xs = sorted(place[0] + x - die[0] for x, _ in corners)
            ys = sorted(place[1] + y - die[1] for _, y in corners)
            rects.add((layer, tuple(round(value * scale) for value in (xs[0], ys[0], xs[1], ys[1]))))
        pins[name] = (direction, use, rects)
    if len(pins) != count:
        raise Miss(f"{path}: {len(pins)} pins read, the section counts {count}")
    return pins


def def_cells(path):
    """Component count and instances by master."""
    counts = {}
    total = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    total = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if total is None or sum(counts.values()) != total:
        raise Miss(f"{path}: components section unreadable")
    return counts


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def liberty(path):
    text = read(path)
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)
    if sum(len(token) for token in TOKEN.findall(text)) != len(text):
        raise Miss(f"{path}: characters outside every token")

    def arguments(at):
        if tokens[at] != "(":
            raise Miss(f"{path}: '(' expected at token {at}, {tokens[at]}")
        values = []
        at += 1
        while tokens[at] != ")":
            if tokens[at] != ",":
                values.append(tokens[at])
            at += 1
        return values, at + 1

    def body(group, at):
        while tokens[at] != "}":
            name = tokens[at]
            if tokens[at + 1] == ":":
                end = tokens.index(";", at + 2)
                group.attributes[name] = " ".join(tokens[at + 2:end])
                at = end + 1
            elif tokens[at + 1] == "(":
                values, at = arguments(at + 1)
                if tokens[at] == "{":
                    child = Group(name, values)
                    at = body(child, at + 1)
                    group.groups.append(child)
                elif tokens[at] == ";":
                    group.complex.setdefault(name, []).append(values)
                    at += 1
                else:
                    raise Miss(f"{path}: unparsed statement {name} before {tokens[at]}")
            else:
                raise Miss(f"{path}: unparsed statement at {name} {tokens[at + 1]}")
        return at + 1

    if tokens[0] != "library":
        raise Miss(f"{path}: no library group")
    values, at = arguments(1)
    if tokens[at] != "{":
        raise Miss(f"{path}: library group not opened")
    top = Group("library", values)
    at = body(top, at + 1)
    if at != len(tokens):
        raise Miss(f"{path}: text after the library group")
    if top.attributes.get("time_unit") != "1ps" or top.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Miss(f"{path}: units are not ps and fF")
    cells = top.find("cell", DESIGN)
    if len(cells) != 1:
        raise Miss(f"{path}: {len(cells)} cells named {DESIGN}")
    return top, cells[0]


def liberty_ports(top, cell, path):
    """Ports as {name: (direction, msb, lsb)} and the pin groups by bit name."""
    types = {}
    for group in top.find("type"):
        attributes = group.attributes
        types[group.args[0]] = (int(attributes["bit_width"]), int(attributes["bit_from"]), int(attributes["bit_to"]))
    ports = {}
    pins = {}
    for group in cell.find("pin"):
        ports[group.args[0]] = (group.attributes.get("direction"), None, None)
        pins[group.args[0]] = group
    for bus in cell.find("bus"):
        name = bus.args[0]
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            raise Miss(f"{path}: bus {name} has no known type")
        width, msb, lsb = types[kind]
        if width != abs(msb - lsb) + 1:
            raise Miss(f"{path}: type {kind} is {width} bits wide from {msb} to {lsb}")
        ports[name] = (bus.attributes.get("direction"), msb, lsb)
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
            if pin.attributes.get("direction", bus.attributes.get("direction")) != bus.attributes.get("direction"):
                raise Miss(f"{path}: {pin.args[0]} has a direction of its own")
        expected = {f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)}
        if {pin.args[0] for pin in bus.find("pin")} != expected:
            raise Miss(f"{path}: bus {name} does not hold exactly its {width} bits")
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
    return ports, pins, supplies


def table(group, path, axes):
    """Value of a one or two dimensional table at the given axis values, interpolated linearly."""
    template = group.args[0] if group.args else "scalar"
    values = [[float(value) for value in row.split(",")] for row in group.complex["values"][0]]
    if template == "scalar":
        return values[0][0]
    found = TEMPLATES[path].get(template)
    if found is None:
        raise Miss(f"{path}: no template {template}")
    variables, indices = found
    indices = [[float(value) for value in index.split(",")] for index in indices]
    for number, key in enumerate(("index_1", "index_2")):
        if key in group.complex:
            indices[number] = [float(value) for value in group.complex[key][0][0].split(",")]
    points = [axes[variable] for variable in variables]

    def position(index, value):
        if len(index) == 1:
            return 0, 0.0
        at = 0
        while at < len(index) - 2 and value > index[at + 1]:
            at += 1
        return at, (value - index[at]) / (index[at + 1] - index[at])

    if len(variables) == 1:
        row = values[0]
        at, share = position(indices[0], points[0])
        return row[at] + share * (row[at + 1] - row[at]) if len(row) > 1 else row[0]
    first, share_1 = position(indices[0], points[0])
    second, share_2 = position(indices[1], points[1])

    def cell(i, j):
        return values[min(i, len(values) - 1)][min(j, len(values[0]) - 1)]

    low = cell(first, second) + share_2 * (cell(first, second + 1) - cell(first, second))
    high = cell(first + 1, second) + share_2 * (cell(first + 1, second + 1) - cell(first + 1, second))
    return low + share_1 * (high - low)


TEMPLATES = {}


def templates(top, path):
    found = {}
    for group in top.find("lu_table_template"):
        variables = [group.attributes[key] for key in ("variable_1", "variable_2") if key in group.attributes]
        indices = [group.complex[key][0][0] for key in ("index_1", "index_2") if key in group.complex]
        found[group.args[0]] = (variables, indices)
    TEMPLATES[path] = found


# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

def references(path):
    """Reference register of each clock's port delays, and each output's pin load."""
    text = read(path)
    pins = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{(\S+)\}\]", text):
        pins.setdefault(clock, set()).add(pin)
    for clock, found in pins.items():
        if len(found) != 1:
            raise Miss(f"{path}: the delays of {clock} count from {len(found)} reference registers")
    loads = {port: float(value) for value, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text, re.M)}
    if re.search(r"at_mean_arrival|/opt/signoff", text):
        raise Miss(f"{path}: still calls the sign-off helper")
    return {clock: found.pop() for clock, found in pins.items()}, loads


def constraint_lines(text):
    """Commands of a written SDC, with the reference registers of port delays made alike."""
    found = collections.Counter()
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        found[re.sub(r" -reference_pin \[get_pins \{\S+\}\]", " -reference_pin REFERENCE", line)] += 1
    if not found:
        raise Miss("a written SDC holds no command")
    return found


def derates(text):
    """The design's late and early cell delay derates."""
    late = re.findall(r"^set_timing_derate -late (\S+)$", text, re.M)
    early = re.findall(r"^set_timing_derate -early (\S+)$", text, re.M)
    if len(late) != 1 or len(early) != 1:
        raise Miss("the delivered constraints hold no single design derate for early and late")
    return float(late[0]), float(early[0])


# ----------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------

def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(os.path.basename(path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def sessions(args, delivered):
    """Runs one timer session a mode and corner, unless the folder holds one made from the same inputs."""
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.views, f"{DESIGN}.v")
    spef = os.path.join(args.views, f"{DESIGN}.spef")
    script = os.path.join(ROOT, "scripts", "check_views.tcl")
    sources = {mode: os.path.join(ROOT, "constraints", f"{DESIGN}_{mode}.sdc") for mode in PORTS}
    inputs = [netlist, spef, script, os.path.join(ROOT, "flow", "config.tcl"), HELPER] + list(sources.values())
    stamp = json.dumps({"inputs": digest(inputs), "ports": PORTS, "references": delivered}, sort_keys=True)
    manifest = os.path.join(args.work, "manifest.json")
    jobs = [(mode, corner) for mode in PORTS for corner in CORNERS]
    logs = [os.path.join(args.work, f"{mode}_{CORNERS[corner]}", "sta.log") for mode, corner in jobs]
    if os.path.exists(manifest) and read(manifest) == stamp and all("check_views: done" in read(log) for log in logs):
        print("check_views: timing sessions reused, made from the same netlist, parasitics and constraints")
        return
    if os.path.exists(manifest):
        os.remove(manifest)

    def run(job):
        mode, corner = job
        out = os.path.join(args.work, f"{mode}_{CORNERS[corner]}")
        os.makedirs(out, exist_ok=True)
        tcl = lambda words: "{" + "} {".join(words) + "}"
        lines = [
            "source flow/config.tcl",
            f"set libraries [dict get $corner_libs {corner}]",
            f"set netlist {{{os.path.abspath(netlist)}}}",
            f"set spef {{{os.path.abspath(spef)}}}",
            f"set constraints {{{sources[mode]}}}",
            f"set inputs [list {tcl(PORTS[mode]['inputs'])}]",
            f"set outputs [list {tcl(PORTS[mode]['outputs'])}]",
            f"set references [list {tcl(x for pair in delivered[mode].items() for x in pair)}]",
            f"set out {{{os.path.abspath(out)}}}",
            f"set threads {threads}",
            f"source {{{script}}}",
        ]
        job_file = os.path.join(out, "job.tcl")
        with open(job_file, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(out, "sta.log"), "w") as log:
            status = subprocess.run(["sta", "-no_init", "-exit", job_file], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=3600).returncode
        if status != 0 or "check_views: done" not in read(os.path.join(out, "sta.log")):
            raise Miss(f"timing session {mode} {CORNERS[corner]} failed, see {out}/sta.log")
        return job

    # The sessions share the thread budget.
    parallel = max(1, min(len(jobs), args.threads))
    threads = max(1, args.threads // parallel)
    print(f"check_views: {len(jobs)} timing sessions, {parallel} at a time")
    with concurrent.futures.ThreadPoolExecutor(parallel) as pool:
        for mode, corner in pool.map(run, jobs):
            print(f"check_views: timing session {mode} {CORNERS[corner]} done")
    with open(manifest, "w") as handle:
        handle.write(stamp)


NUMBER = re.compile(r"-?\d+\.\d+")


def path_report(path):
    """Start, end and the launch and capture rows of a full_clock_expanded report."""
    text = read(path)
    head = re.search(r"^Startpoint: (\S+).*?^Endpoint: (\S+)", text, re.M | re.S)
    if not head:
        raise Miss(f"{path}: no path")
    rules = [number for number, line in enumerate(text.splitlines()) if re.fullmatch(r"-{40,}", line)]
    if len(rules) < 2:
        raise Miss(f"{path}: no path table")
    halves = [[], []]
    half = 0
    for line in text.splitlines()[rules[0] + 1:rules[1]]:
        if not line.strip():
            half = 1 if halves[0] else 0
            continue
        words = line.split()
        numbers = []
        while words and NUMBER.fullmatch(words[0]):
            numbers.append(float(words.pop(0)))
        edge = words.pop(0) if words and words[0] in ("^", "v") else None
        if not numbers or not words or len(numbers) > 4:
            raise Miss(f"{path}: unparsed line: {line}")
        cap = numbers[0] if len(numbers) == 4 else None
        slew = numbers[-3] if len(numbers) >= 3 else None
        delay = numbers[-2] if len(numbers) >= 2 else None
        halves[half].append(Row(cap, slew, delay, numbers[-1], edge, " ".join(words)))
    if not halves[0] or not halves[1]:
        raise Miss(f"{path}: no launch or capture rows")
    return head.group(1), head.group(2), halves


Row = collections.namedtuple("Row", "cap slew delay time edge text")


def row(rows, path, pattern):
    found = [entry for entry in rows if re.fullmatch(pattern, entry.text)]
    if len(found) != 1:
        raise Miss(f"{path}: {len(found)} rows match {pattern}")
    return found[0]


def signoff_values(folder, mode, corner, port, side, edge, output):
    """The port arc as the sign-off session's worst path gives it, counted from the ports."""
    name = port.replace("[", "_").replace("]", "")
    path = os.path.join(folder, f"{mode}_{CORNERS[corner]}", f"{name}.{side}.{edge}.rpt")
    start, end, (launch, capture) = path_report(path)
    mark = "^" if edge == "rise" else "v"
    clock_rows = capture if not output else launch
    clock_port = [entry for entry in clock_rows if entry.text.endswith(" (in)")]
    if len(clock_port) != 1:
        raise Miss(f"{path}: {len(clock_port)} clock ports on the clock path")
    clock_port = clock_port[0]
    clock = clock_port.text.split()[0]

    # Inputs: the check at the register moved to the ports, setup as data
    # delay less clock delay plus the library's setup time, hold the other
    # way round.
    if not output:
        if start != port:
            raise Miss(f"{path}: path starts at {start}")
        data = row(launch, path, re.escape(port) + r" \(in\)")
        arrival = row(launch, path, "data arrival time")
        sink = [entry for entry in capture if entry.text.startswith(end + "/")]
        if len(sink) != 1:
            raise Miss(f"{path}: no clock pin of {end} on the capture path")
        check = "setup" if side == "max" else "hold"
        margin = row(capture, path, f"library {check} time")
        if data.edge != mark:
            raise Miss(f"{path}: port edge {data.edge}, {mark} asked for")
        data_delay = arrival.time - data.time
        clock_delay = sink[0].time - clock_port.time
        value = data_delay - clock_delay - margin.delay if side == "max" else clock_delay - data_delay + margin.delay
        return {"check": check, "clock": clock, "value": value,
                "related_slew": clock_port.slew, "port_slew": data.slew}

    # Outputs: clock port to output port
    if end != port:
        raise Miss(f"{path}: path ends at {end}")
    data = row(launch, path, re.escape(port) + r" \(out\)")
    if data.edge != mark:
        raise Miss(f"{path}: port edge {data.edge}, {mark} asked for")
    return {"check": "delay " + ("late" if side == "max" else "early"), "clock": clock,
            "value": data.time - clock_port.time, "related_slew": clock_port.slew}


def model_value(cell_pins, path, port, found, edge, output, load):
    pin = cell_pins.get(port)
    if pin is None:
        raise Miss(f"{path}: no pin {port}")
    groups = [group for group in pin.find("timing") if group.attributes.get("related_pin") == found["clock"]]
    if not output:
        kind = "setup_rising" if found["check"] == "setup" else "hold_rising"
        groups = [group for group in groups if group.attributes.get("timing_type") == kind]
        if len(groups) != 1:
            raise Miss(f"{path}: {len(groups)} {kind} arcs from {found['clock']} to {port}")
        tables = groups[0].find(f"{edge}_constraint")
        axes = {"related_pin_transition": found["related_slew"], "constrained_pin_transition": found["port_slew"]}
    else:
        early = found["check"].endswith("early")
        groups = [group for group in groups if group.attributes.get("timing_type") == "rising_edge"
                  and ("sdf_cond" in group.attributes) == early]
        if len(groups) != 1:
            raise Miss(f"{path}: {len(groups)} {'early' if early else 'late'} rising_edge arcs from {found['clock']} to {port}")
        tables = groups[0].find(f"cell_{edge}")
        axes = {"input_net_transition": found["related_slew"], "total_output_net_capacitance": load}
    if len(tables) != 1:
        raise Miss(f"{path}: no {edge} table on the arc to {port}")
    return table(tables[0], path, axes)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lines = []
    misses = []

    def say(text, passed=True):
        lines.append(text)
        print(text)
        if not passed:
            misses.append(text)

    def compare(what, left, right):
        if left == right:
            say(f"PASS  {what}")
            return
        extra = sorted(set(left) - set(right))[:6]
        lacking = sorted(set(right) - set(left))[:6]
        differing = sorted(key for key in set(left) & set(right) if left[key] != right[key])[:6] \
            if isinstance(left, dict) else []
        details = [f"{label}: {names}" for label, names in
                   (("only in the view", extra), ("missing", lacking), ("differing", differing)) if names]
        say(f"FAIL  {what} ({', '.join(details)})", False)

    views = args.views
    netlist = netlist_ports(os.path.join(views, f"{DESIGN}.v"))
    lvs = netlist_ports(os.path.join(views, f"{DESIGN}_lvs.v"))
    signal_bits = bits(netlist)
    supplies = {name: value[0] for name, value in lvs.items() if name not in netlist}

    # Netlists
    compare(f"LVS netlist signal ports equal the netlist's ({len(netlist)} ports)",
            {name: value for name, value in lvs.items() if name in netlist}, netlist)
    compare("LVS netlist adds exactly the supply ports VDD and VSS", supplies, {"VDD": "inout", "VSS": "inout"})
    layout_cells = def_cells(args.layout)
    physical = {master for master in layout_cells if master.startswith(("TAPCELL", "FILLER"))}
    cells = netlist_cells(os.path.join(views, f"{DESIGN}.v"))
    lvs_cells = netlist_cells(os.path.join(views, f"{DESIGN}_lvs.v"))
    compare(f"LVS netlist holds every component of the DEF ({sum(layout_cells.values())})", lvs_cells, layout_cells)
    compare(f"netlist holds every component but taps and fillers ({sum(cells.values())})",
            cells, {master: count for master, count in layout_cells.items() if master not in physical})

    # LEF against netlist and DEF
    lef = lef_pins(os.path.join(views, f"{DESIGN}.lef"))
    lef_signals = {name: value[0].lower() for name, value in lef.items() if value[1] == "SIGNAL"}
    compare(f"LEF signal pins and directions equal the netlist's ports ({len(signal_bits)} bits)", lef_signals, signal_bits)
    lef_supplies = {name: value[0].lower() for name, value in lef.items() if value[1] in ("POWER", "GROUND")}
    compare("LEF supply pins equal the LVS netlist's", lef_supplies, supplies)
    for name, (direction, msb, lsb) in netlist.items():
        if msb is None:
            continue
        indices = sorted(int(pin[len(name) + 1:-1]) for pin in lef if re.fullmatch(re.escape(name) + r"\[\d+\]", pin))
        if indices != list(range(min(msb, lsb), max(msb, lsb) + 1)):
            say(f"FAIL  LEF bus {name} has bits {indices[:1]} to {indices[-1:]}, the netlist [{msb}:{lsb}]", False)
    layout = def_pins(args.layout)
    compare(f"LEF pins equal the DEF's ({len(layout)})", set(lef), set(layout))
    moved = [name for name in sorted(set(lef) & set(layout)) if lef[name][2] != layout[name][2]]
    turned = [name for name in sorted(set(lef) & set(layout)) if lef[name][0] != layout[name][0] or lef[name][1] != layout[name][1]]
    shapes = sum(len(value[2]) for value in layout.values())
    say(f"{'FAIL' if moved else 'PASS'}  LEF pin shapes equal the DEF's ({shapes} rectangles)"
        + (f", {len(moved)} pins differ: {moved[:6]}" if moved else ""), not moved)
    say(f"{'FAIL' if turned else 'PASS'}  LEF pin directions and uses equal the DEF's"
        + (f", {len(turned)} differ: {turned[:6]}" if turned else ""), not turned)
    if any(not value[2] for value in lef.values()):
        say("FAIL  LEF pins without shapes", False)

    # Liberty against netlist
    libraries = {}
    for corner in ("SS", "TT", "FF"):
        path = os.path.join(views, f"{DESIGN}_{corner}.lib")
        top, cell = liberty(path)
        templates(top, path)
        ports, pins, pg = liberty_ports(top, cell, path)
        libraries[corner] = (path, pins)
        compare(f"{corner} Liberty ports, directions and bus ranges equal the netlist's ({len(netlist)} ports)", ports, netlist)
        compare(f"{corner} Liberty supply pins equal the LVS netlist's",
                set(pg), set(supplies))

    # A view written with several corners loaded takes the slow corner's
    # figures, which shows first in the minimum period.
    periods = {}
    for corner, (path, pins) in libraries.items():
        for name, pin in pins.items():
            for group in pin.find("timing"):
                if group.attributes.get("timing_type") == "minimum_period":
                    periods.setdefault(name, {})[corner] = table(group.find("rise_constraint")[0], path, {})
    if not periods:
        say("FAIL  no minimum period in the Liberty views", False)
    for name, values in sorted(periods.items()):
        ordered = len(values) == 3 and values["FF"] < values["TT"] < values["SS"]
        say(f"{'PASS' if ordered else 'FAIL'}  {name} minimum period rises from FF to SS: "
            + ", ".join(f"{corner} {value:.1f}" for corner, value in sorted(values.items())), ordered)

    # Delivered constraints
    delivered = {}
    loads = {}
    for mode in PORTS:
        pins, mode_loads = references(os.path.join(views, f"{DESIGN}_{mode}.sdc"))
        delivered[mode] = pins
        loads[mode] = mode_loads
        say(f"PASS  {mode} constraints stand alone, port delays count from "
            + ", ".join(f"{pin} ({clock})" for clock, pin in sorted(pins.items())))

    sessions(args, delivered)

    # Delivered constraints against the source as sign-off's timer holds it
    for mode in PORTS:
        for tag in CORNERS.values():
            source = constraint_lines(read(os.path.join(args.work, f"{mode}_{tag}", "source.sdc")))
            written = constraint_lines(read(os.path.join(views, f"{DESIGN}_{mode}.sdc")))
            extra = sorted((written - source).elements())
            lacking = sorted((source - written).elements())
            if extra or lacking:
                say(f"FAIL  {mode} constraints differ from the source read at {tag}: "
                    f"{len(extra)} lines more, {len(lacking)} fewer, such as {(extra + lacking)[:2]}", False)
            else:
                say(f"PASS  {mode} constraints equal the source read at {tag}, "
                    f"{sum(written.values())} commands, reference registers aside")

    # Port paths
    arcs = []
    for mode, ports in PORTS.items():
        late, early = derates(read(os.path.join(views, f"{DESIGN}_{mode}.sdc")))
        for corner, tag in CORNERS.items():
            path, cell_pins = libraries[tag]
            for output, names in ((False, ports["inputs"]), (True, ports["outputs"])):
                for port in names:
                    for side in ("max", "min"):
                        for edge in ("rise", "fall"):
                            found = signoff_values(args.work, mode, corner, port, side, edge, output)
                            load = None
                            if output:
                                if port not in loads[mode]:
                                    raise Miss(f"no load on {port} in the {mode} constraints")
                                load = loads[mode][port]
                            model = model_value(cell_pins, path, port, found, edge, output, load)

                            # The models' clock-to-output arcs are nominal
                            # and take the block's derates at the top, as
                            # any cell's delay.
                            if output:
                                model *= late if side == "max" else early
                            sign = -1 if found["check"] == "setup" else 1
                            arcs.append((tag, mode, port, found["check"], edge, found["clock"], model,
                                         found["value"], sign * (model - found["value"])))

    offsets = {}
    for tag, clock in sorted({(arc[0], arc[5]) for arc in arcs}):
        values = sorted(arc[8] for arc in arcs if arc[0] == tag and arc[5] == clock)
        middle = len(values) // 2
        offsets[tag, clock] = values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2
        passed = abs(offsets[tag, clock]) <= CLOCK_PS
        say(f"{'PASS' if passed else 'FAIL'}  {tag} {clock} offset {offsets[tag, clock]:+.1f} ps over {len(values)} arcs"
            f" ({values[0]:+.1f} to {values[-1]:+.1f}), within {CLOCK_PS:g} ps", passed)

    say("")
    say("Corner  Mode   Interface  Port            Check        Edge   Clock      Model  Sign-off  Offset   Arc  Result")
    for tag, mode, port, check, edge, clock, model, value, offset in arcs:
        apart = offset - offsets[tag, clock]
        passed = abs(apart) <= ARC_PS
        say(f"{tag:<7} {mode:<6} {interface(port):<10} {port:<15} {check:<12} {edge:<6} {clock:<8}"
            f"{model:8.1f}  {value:8.1f}  {offset:+6.1f} {apart:+5.1f}  {'PASS' if passed else 'FAIL'}", passed)

    # Reference registers
    say("")
    say("Corner  Mode   Clock     Mean    Sign-off pick   Delivered   Offset  Result")
    for mode in PORTS:
        for corner, tag in CORNERS.items():
            path = os.path.join(args.work, f"{mode}_{tag}", "references.tsv")
            for line in read(path).splitlines():
                clock, mean, picked, picked_at, named, named_at = line.split("\t")
                offset = float(named_at) - float(picked_at)
                passed = abs(offset) <= REFERENCE_PS
                say(f"{tag:<7} {mode:<6} {clock:<8} {float(mean):6.1f}  {float(picked_at):8.1f}      "
                    f"{float(named_at):8.1f}  {offset:+6.1f}  {'PASS' if passed else 'FAIL'}", passed)
                if picked != named:
                    say(f"        sign-off picks {picked}, the constraints name {named}")

    say("")
    say(f"views check: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    with open(os.path.join(views, "check_views.rpt"), "w") as handle:
        handle.write(f"# Views check of {os.path.abspath(views)}, written by scripts/check_views.py\n")
        handle.write(f"# Times in ps. Clock offset within {CLOCK_PS:g} ps, each arc within {ARC_PS:g} ps of it,"
                     f" reference registers within {REFERENCE_PS:g} ps of sign-off's\n")
        handle.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Miss as miss:
        sys.exit(f"check_views: FAIL, {miss}")
    except (KeyError, ValueError, IndexError, OSError, subprocess.SubprocessError) as error:
        sys.exit(f"check_views: FAIL, unreadable input ({type(error).__name__}: {error})")
