#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mvr_model.py
# Bit-exact reference model of Insulator-MVR
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import struct
import sys
from dataclasses import dataclass
from fractions import Fraction

# ----------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------

def field_get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def field_put(value, low, width, name="field"):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    return value << low


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack_fields(table, values):
    word = 0
    for name, low, width in table:
        word |= field_put(values[name], low, width, name)
    return word


def unpack_fields(table, word):
    return {name: field_get(word, low, width) for name, low, width in table}


# ----------------------------------------------------------------------
# Hit
# ----------------------------------------------------------------------

HIT_FIELDS = (
    ("tag",       0, 16),
    ("slot",     16,  6),
    ("triangle", 22, 23),
    ("level",    45,  3),
    ("i",        48,  5),
    ("j",        53,  5),
    ("down",     58,  1),
    ("decimate", 59,  3),
    ("u",        62, 16),
    ("v",        78, 16),
    ("reserved", 94,  2),
)

HIT_BITS = 96


@dataclass(frozen=True)
class Hit:
    tag: int
    slot: int
    triangle: int
    level: int
    i: int
    j: int
    down: int
    decimate: int
    u: int
    v: int
    reserved: int = 0

    @property
    def size(self):
        return 1 << self.level

    def pack(self):
        return pack_fields(HIT_FIELDS, self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**unpack_fields(HIT_FIELDS, word))

    def check(self):
        if self.level > 5:
            raise ValueError(f"level {self.level} is not presented")
        limit = self.size - 2 if self.down else self.size - 1
        if self.i + self.j > limit:
            raise ValueError(f"micro-triangle ({self.i}, {self.j}) outside level {self.level}")

    def describe(self):
        kind = "down" if self.down else "up"
        return (f"level {self.level} {kind} i={self.i} j={self.j} "
                f"decimate={self.decimate:03b}")


# ----------------------------------------------------------------------
# Row lines
# ----------------------------------------------------------------------

LINE_COLUMNS = 9
DISPLACEMENT_BITS = 11


def row_lines(level, b):
    return max(1, -(-((1 << level) - b) // 8))


def line_bank(b):
    return b & 7


def line_set(triangle, s, b):
    return ((((b >> 3) & 7) << 5) | ((s & 3) << 3)) ^ (triangle & 0xFF)


def tag_word(triangle, valid=1):
    return (valid << 20) | (triangle >> 3)


def line_payload(displacements):
    if len(displacements) != LINE_COLUMNS:
        raise ValueError("a row line holds nine displacements")
    payload = 0
    for k, value in enumerate(displacements):
        payload |= field_put(value, DISPLACEMENT_BITS * k, DISPLACEMENT_BITS, "displacement")
    return payload


def line_displacement(payload, position):
    return field_get(payload, DISPLACEMENT_BITS * position, DISPLACEMENT_BITS)


# ----------------------------------------------------------------------
# Fill, setup record, miss request and result
# ----------------------------------------------------------------------

FILL_BITS = 160

ROW_HEADER_FIELDS = (
    ("kind",     31,  1),
    ("triangle",  8, 23),
    ("s",         6,  2),
    ("b",         0,  6),
)

SETUP_HEADER_FIELDS = (
    ("kind",     31,  1),
    ("triangle",  8, 23),
    ("beat",      6,  2),
    ("slot",      0,  6),
)

MISS_FIELDS = (
    ("b",         0,  6),
    ("s",         6,  2),
    ("triangle",  8, 23),
    ("level",    31,  3),
    ("slot",     34,  6),
)

MISS_BITS = 40

RESULT_FIELDS = (
    ("nx",        0, 32),
    ("ny",       32, 32),
    ("nz",       64, 32),
    ("tu",       96, 32),
    ("tv",      128, 32),
    ("tag",     160, 16),
)

RESULT_BITS = 176

RECORD_VECTORS = (
    ("position",  0,   3),
    ("direction", 180, 3),
    ("texture",   360, 2),
)

RECORD_BITS = 512
VALUE_BITS = 20


def pack_row_fill(triangle, s, b, payload):
    header = pack_fields(ROW_HEADER_FIELDS, {"kind": 0, "triangle": triangle, "s": s, "b": b})
    return (header << 128) | field_put(payload, 0, 128, "payload")


def unpack_fill(word):
    header = word >> 128
    payload = word & ((1 << 128) - 1)
    if header >> 31:
        return "setup", unpack_fields(SETUP_HEADER_FIELDS, header), payload
    return "row", unpack_fields(ROW_HEADER_FIELDS, header), payload


def pack_miss(triangle, s, b, level, slot):
    values = {"b": b, "s": s, "triangle": triangle, "level": level, "slot": slot}
    return pack_fields(MISS_FIELDS, values)


def unpack_miss(word):
    return unpack_fields(MISS_FIELDS, word)


@dataclass(frozen=True)
class Record:
    position: tuple
    direction: tuple
    texture: tuple

    def pack(self):
        word = 0
        for name, base, components in RECORD_VECTORS:
            for vertex, vector in enumerate(getattr(self, name)):
                if len(vector) != components:
                    raise ValueError(f"{name} needs {components} components")
                for component, value in enumerate(vector):
                    if not -(1 << 19) <= value < (1 << 19):
                        raise ValueError(f"{name} value {value} outside 20 bits")
                    low = base + VALUE_BITS * (components * vertex + component)
                    word |= (value & 0xFFFFF) << low
        return word

    @classmethod
    def unpack(cls, word):
        fields = {}
        for name, base, components in RECORD_VECTORS:
            vectors = []
            for vertex in range(3):
                vector = []
                for component in range(components):
                    low = base + VALUE_BITS * (components * vertex + component)
                    vector.append(to_signed(field_get(word, low, VALUE_BITS), VALUE_BITS))
                vectors.append(tuple(vector))
            fields[name] = tuple(vectors)
        return cls(**fields)

    @classmethod
    def zero(cls):
        return cls.unpack(0)


def pack_setup_beats(triangle, slot, record):
    word = record.pack()
    beats = []
    for beat in range(4):
        header = pack_fields(SETUP_HEADER_FIELDS,
                             {"kind": 1, "triangle": triangle, "beat": beat, "slot": slot})
        beats.append((header << 128) | field_get(word, 128 * beat, 128))
    return beats


@dataclass(frozen=True)
class Result:
    nx: int
    ny: int
    nz: int
    tu: int
    tv: int
    tag: int

    def pack(self):
        return pack_fields(RESULT_FIELDS, self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**unpack_fields(RESULT_FIELDS, word))


# ----------------------------------------------------------------------
# Binary32 conversion
# ----------------------------------------------------------------------

def to_binary32(value, fraction_bits):
    if value == 0:
        return 0

    sign = 0x80000000 if value < 0 else 0
    magnitude = -value if value < 0 else value
    exponent = magnitude.bit_length() - 1
    shift = exponent - 23

    # round to nearest, ties to even
    if shift > 0:
        mantissa = magnitude >> shift
        remainder = magnitude - (mantissa << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
            if mantissa >> 24:
                mantissa >>= 1
                exponent += 1
    else:
        mantissa = magnitude << -shift

    biased = exponent - fraction_bits + 127
    if not 1 <= biased <= 254:
        raise ValueError(f"{value} * 2^-{fraction_bits} is outside the normal binary32 range")
    return sign | (biased << 23) | (mantissa & 0x7FFFFF)


# numerator / denominator, round to nearest, ties to even; zero is +0.0
def quotient_to_binary32(numerator, denominator):
    if denominator <= 0:
        raise ValueError("the denominator must be positive")
    if numerator == 0:
        return 0

    sign = 0x80000000 if numerator < 0 else 0
    magnitude = -numerator if numerator < 0 else numerator

    # 2^exponent <= magnitude / denominator < 2^(exponent + 1)
    exponent = magnitude.bit_length() - denominator.bit_length()
    if magnitude << max(0, -exponent) < denominator << max(0, exponent):
        exponent -= 1

    shift = 23 - exponent
    scaled = magnitude << shift if shift >= 0 else magnitude
    divisor = denominator if shift >= 0 else denominator << -shift
    mantissa, remainder = divmod(scaled, divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and mantissa & 1):
        mantissa += 1
        if mantissa >> 24:
            mantissa >>= 1
            exponent += 1

    biased = exponent + 127
    if not 1 <= biased <= 254:
        raise ValueError(f"{numerator} / {denominator} is outside the normal binary32 range")
    return sign | (biased << 23) | (mantissa & 0x7FFFFF)


TEXTURE_DIVISOR = 65535 * 4096


def texture_binary32(value):
    return quotient_to_binary32(value, TEXTURE_DIVISOR)


def is_binary32_tie(value):
    magnitude = abs(value)
    shift = magnitude.bit_length() - 24
    if shift <= 0:
        return False
    return magnitude & ((1 << shift) - 1) == 1 << (shift - 1)


# A texture quotient is never a tie. The closest to one are 1/131070 ulp
# away, at ST * 2^k mod 65535 of 32767 or 32768.
def is_texture_near_tie(value):
    magnitude = abs(value)
    if magnitude == 0 or magnitude % 65535 == 0:
        return False
    exponent = magnitude.bit_length() - TEXTURE_DIVISOR.bit_length()
    if magnitude << max(0, -exponent) < TEXTURE_DIVISOR << max(0, exponent):
        exponent -= 1
    return (magnitude << (11 - exponent)) % 65535 in (32767, 32768)


# ----------------------------------------------------------------------
# Micro-vertex neighbourhood
# ----------------------------------------------------------------------

NEIGHBOUR_STEPS = ((1, 0), (0, 1), (-1, 1), (-1, 0), (0, -1), (1, -1))

EDGE_BOTTOM   = 0
EDGE_DIAGONAL = 1
EDGE_LEFT     = 2

PATCH_SIZE = 6


def hit_corners(hit):
    i, j = hit.i, hit.j
    if hit.down:
        return ((i + 1, j + 1), (i, j + 1), (i + 1, j))
    return ((i, j), (i + 1, j), (i, j + 1))


def neighbours(vertex):
    a, b = vertex
    return tuple((a + da, b + db) for da, db in NEIGHBOUR_STEPS)


def is_inside(level, vertex):
    a, b = vertex
    return a >= 0 and b >= 0 and a + b <= (1 << level)


def decimation_edge(level, decimate, vertex):
    if level == 0:
        return None
    size = 1 << level
    a, b = vertex
    if b == 0 and decimate & 1 and a & 1 and 0 < a < size:
        return EDGE_BOTTOM
    if a + b == size and decimate & 2 and b & 1 and 0 < b < size:
        return EDGE_DIAGONAL
    if a == 0 and decimate & 4 and b & 1 and 0 < b < size:
        return EDGE_LEFT
    return None


def edge_neighbours(vertex, edge):
    a, b = vertex
    if edge == EDGE_BOTTOM:
        return ((a - 1, b), (a + 1, b))
    if edge == EDGE_DIAGONAL:
        return ((a + 1, b - 1), (a - 1, b + 1))
    return ((a, b - 1), (a, b + 1))


@dataclass(frozen=True)
class VertexPlan:
    corners: tuple
    ring: tuple
    decimated: dict
    fetched: tuple


def vertex_plan(hit):
    corners = hit_corners(hit)

    ring = []
    for corner in corners:
        for vertex in (corner,) + neighbours(corner):
            if vertex not in ring:
                ring.append(vertex)

    decimated = {}
    fetched = set()
    for vertex in ring:
        if not is_inside(hit.level, vertex):
            continue
        edge = decimation_edge(hit.level, hit.decimate, vertex)
        if edge is None:
            fetched.add(vertex)
        else:
            decimated[vertex] = edge
            fetched.update(edge_neighbours(vertex, edge))

    ordered = tuple(sorted(fetched, key=lambda vertex: (vertex[1], vertex[0])))
    return VertexPlan(corners, tuple(ring), decimated, ordered)


# ----------------------------------------------------------------------
# Patch geometry
# ----------------------------------------------------------------------

class PatchError(Exception):
    pass


def patch_origin(hit):
    return hit.i - 2, hit.j - 2


def patch_entry(hit, vertex):
    a0, b0 = patch_origin(hit)
    column = vertex[0] - a0
    row = vertex[1] - b0
    if not (0 <= row < PATCH_SIZE and 0 <= column < PATCH_SIZE):
        raise PatchError(f"vertex {vertex} of hit {hit.describe()} is outside the patch")
    return row, column


@dataclass(frozen=True)
class Geometry:
    inside: int
    ring: int
    fetch: int
    decimated: int
    edge: int
    row_any: int
    row_lo: int
    row_hi: int

    def bit(self, vector, row, column):
        return (getattr(self, vector) >> (PATCH_SIZE * row + column)) & 1

    def low(self, row):
        return field_get(self.row_lo, 3 * row, 3)

    def high(self, row):
        return field_get(self.row_hi, 3 * row, 3)


def geometry(hit):
    plan = vertex_plan(hit)
    a0, b0 = patch_origin(hit)

    inside = 0
    for row in range(PATCH_SIZE):
        for column in range(PATCH_SIZE):
            if is_inside(hit.level, (a0 + column, b0 + row)):
                inside |= 1 << (PATCH_SIZE * row + column)

    ring = 0
    for vertex in plan.ring:
        row, column = patch_entry(hit, vertex)
        ring |= 1 << (PATCH_SIZE * row + column)

    decimated = 0
    edge = 0
    for vertex, which in plan.decimated.items():
        row, column = patch_entry(hit, vertex)
        index = PATCH_SIZE * row + column
        decimated |= 1 << index
        edge |= which << (2 * index)

    fetch = 0
    columns = {}
    for vertex in plan.fetched:
        row, column = patch_entry(hit, vertex)
        fetch |= 1 << (PATCH_SIZE * row + column)
        columns.setdefault(row, []).append(column)

    # rows without a fetched entry report 0 in row_lo and row_hi
    row_any = 0
    row_lo = 0
    row_hi = 0
    for row, used in columns.items():
        row_any |= 1 << row
        row_lo |= min(used) << (3 * row)
        row_hi |= max(used) << (3 * row)

    return Geometry(inside, ring, fetch, decimated, edge, row_any, row_lo, row_hi)


# ----------------------------------------------------------------------
# Lines and reads of a hit
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Read:
    bank: int
    set_index: int
    s: int
    b: int
    second: bool


@dataclass(frozen=True)
class RowWindow:
    row: int
    b: int
    s: int
    second: bool
    offset: int
    split: int


def line_plan(hit, shape=None):
    shape = shape or geometry(hit)
    size = hit.size
    a0, b0 = patch_origin(hit)

    reads = []
    windows = [None] * PATCH_SIZE
    for row in range(PATCH_SIZE):
        if not (shape.row_any >> row) & 1:
            continue
        b = b0 + row
        a_low = a0 + shape.low(row)
        a_high = a0 + shape.high(row)
        s = min(a_low >> 3, row_lines(hit.level, b) - 1)
        second = a_high > 8 * s + 8

        # the shared column 8s + 8 is taken from the first line
        split = 8 * s + 9 - a0 if second else PATCH_SIZE
        windows[row] = RowWindow(row, b, s, second, a0 - 8 * s, split)

        reads.append(Read(line_bank(b), line_set(hit.triangle, s, b), s, b, False))
        if second:
            reads.append(Read(line_bank(b), line_set(hit.triangle, s + 1, b), s + 1, b, True))
        if b > size:
            raise PatchError(f"row {b} of hit {hit.describe()} is outside the triangle")
    return reads, windows


def lines_needed(hit):
    reads, _ = line_plan(hit)
    return [(hit.triangle, read.s, read.b) for read in reads]


def bank_view(hit):
    reads, windows = line_plan(hit)
    view = {name: 0 for name in ("bank_read", "bank_set", "bank_second", "bank_set2",
                                 "bank_prow", "bank_line", "bank_offset", "bank_split")}
    view["ag_tag"] = tag_word(hit.triangle)
    for window in windows:
        if window is None:
            continue
        bank = line_bank(window.b)
        view["bank_read"]   |= 1 << bank
        view["bank_set"]    |= line_set(hit.triangle, window.s, window.b) << (8 * bank)
        view["bank_prow"]   |= window.row << (3 * bank)
        view["bank_line"]   |= window.s << (2 * bank)
        view["bank_offset"] |= (window.offset & 0x1F) << (5 * bank)
        view["bank_split"]  |= window.split << (3 * bank)
        if window.second:
            view["bank_second"] |= 1 << bank
            view["bank_set2"]   |= line_set(hit.triangle, window.s + 1, window.b) << (8 * bank)
    return view


def gather_patch(hit, lines, shape=None):
    shape = shape or geometry(hit)
    _, windows = line_plan(hit, shape)
    patch = [[0] * PATCH_SIZE for _ in range(PATCH_SIZE)]
    for window in windows:
        if window is None:
            continue
        for column in range(PATCH_SIZE):
            if not shape.bit("fetch", window.row, column):
                continue
            if column < window.split:
                s, position = window.s, window.offset + column
            else:
                s, position = window.s + 1, window.offset + column - 8
            key = (hit.triangle, s, window.b)
            if key not in lines:
                raise KeyError(f"line s={s} b={window.b} of triangle {hit.triangle:#x} "
                               "is not loaded")
            if not 0 <= position < LINE_COLUMNS:
                raise PatchError(f"line position {position} for hit {hit.describe()}")
            patch[window.row][column] = line_displacement(lines[key], position)
    return patch


def patch_bus(patch):
    word = 0
    for row in range(PATCH_SIZE):
        for column in range(PATCH_SIZE):
            word |= patch[row][column] << (66 * row + 11 * column)
    return word


# ----------------------------------------------------------------------
# Vertex evaluation, normals and interpolation
# ----------------------------------------------------------------------

def interpolate_base(vectors, vertex, level):
    a, b = vertex
    v0, v1, v2 = vectors
    return tuple(c0 + (((c1 - c0) * a + (c2 - c0) * b) >> level)
                 for c0, c1, c2 in zip(v0, v1, v2))


def displaced_position(record, vertex, level, displacement):
    position = interpolate_base(record.position, vertex, level)
    direction = interpolate_base(record.direction, vertex, level)
    # unorm11 displacement, D * d / 2047 rounded half up
    return tuple(to_signed(p + (d * displacement + 1023) // 2047, 21)
                 for p, d in zip(position, direction))


def truncate16(vector):
    return tuple(to_signed(value, 16) for value in vector)


def cross(e, f):
    return (e[1] * f[2] - e[2] * f[1],
            e[2] * f[0] - e[0] * f[2],
            e[0] * f[1] - e[1] * f[0])


def corner_normal(ring_positions):
    x0, x1, x2, x3, x4, x5 = ring_positions
    e = truncate16(tuple((p0 - p3) + (p5 - p2) for p0, p3, p5, p2 in zip(x0, x3, x5, x2)))
    f = truncate16(tuple((p1 - p4) + (p2 - p5) for p1, p4, p2, p5 in zip(x1, x4, x2, x5)))
    return cross(e, f), e, f


@dataclass
class Reconstruction:
    hit: Hit
    patch: list
    positions: dict
    edge_vectors: tuple
    normals: tuple
    textures: tuple
    shading_sum: tuple
    texture_sum: tuple
    result: Result


def corner_values(hit, record, lines):
    record = record or Record.zero()
    shape = geometry(hit)
    plan = vertex_plan(hit)
    patch = gather_patch(hit, lines, shape)

    positions = {}
    for vertex in plan.fetched:
        row, column = patch_entry(hit, vertex)
        positions[vertex] = displaced_position(record, vertex, hit.level, patch[row][column])
    for vertex, edge in plan.decimated.items():
        left, right = (positions[neighbour] for neighbour in edge_neighbours(vertex, edge))
        positions[vertex] = tuple((l + r + 1) >> 1 for l, r in zip(left, right))

    normals = []
    edge_vectors = []
    for corner in plan.corners:
        ring = [positions[vertex] if is_inside(hit.level, vertex) else positions[corner]
                for vertex in neighbours(corner)]
        normal, e, f = corner_normal(ring)
        normals.append(normal)
        edge_vectors.append((e, f))

    textures = tuple(interpolate_base(record.texture, corner, hit.level)
                     for corner in plan.corners)
    return patch, positions, tuple(edge_vectors), tuple(normals), textures


def weighted_sums(normals, textures, u, v):
    w = 65535 - u - v
    shading = tuple(w * na + u * nb + v * nc for na, nb, nc in zip(*normals))
    texture = tuple(w * ta + u * tb + v * tc for ta, tb, tc in zip(*textures))
    return shading, texture


def result_of(tag, shading, texture):
    nx, ny, nz = (to_binary32(value, 40) for value in shading)
    tu, tv = (texture_binary32(value) for value in texture)
    return Result(nx, ny, nz, tu, tv, tag)


def reconstruct(hit, record, lines):
    hit.check()
    if hit.reserved:
        hit = Hit(**{**hit.__dict__, "reserved": 0})
    patch, positions, edge_vectors, normals, textures = corner_values(hit, record, lines)
    shading, texture = weighted_sums(normals, textures, hit.u, hit.v)
    result = result_of(hit.tag, shading, texture)
    return Reconstruction(hit, patch, positions, edge_vectors, normals, textures,
                          shading, texture, result)


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def read_hex(path, digits):
    words = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits")
            words.append(int(text, 16))
    return words


def write_hex(path, words, digits):
    with open(path, "w") as stream:
        for word in words:
            if word >> (4 * digits):
                raise ValueError(f"{word:#x} does not fit in {digits} hex digits")
            stream.write(f"{word:0{digits}x}\n")


@dataclass
class CaseFiles:
    lines: dict
    slots: dict
    hits: list
    results: list


def collect_setup(beats):
    # setup collector of the Insulator-MVR interface datasheet, section 4.4
    slots = {}
    collected = []
    for word in beats:
        kind, header, payload = unpack_fill(word)
        if kind != "setup":
            raise ValueError("setup.hex holds a row fill")
        previous = collected[-1][0] if collected else None
        continues = (previous is not None
                     and header["beat"] == previous["beat"] + 1
                     and header["slot"] == previous["slot"]
                     and header["triangle"] == previous["triangle"])
        if header["beat"] == 0:
            collected = [(header, payload)]
        elif continues:
            collected.append((header, payload))
        else:
            collected = []
        if len(collected) == 4:
            word = sum(part << (128 * beat) for beat, (_, part) in enumerate(collected))
            slots[header["slot"]] = (header["triangle"], Record.unpack(word))
            collected = []
    return slots


def read_case(folder):
    counts = read_hex(os.path.join(folder, "counts.hex"), 8)
    rows = read_hex(os.path.join(folder, "rows.hex"), 40)
    beats = read_hex(os.path.join(folder, "setup.hex"), 40)
    hits = read_hex(os.path.join(folder, "hits.hex"), 24)
    results = read_hex(os.path.join(folder, "results.hex"), 44)
    if counts != [len(rows), len(beats), len(hits)] or len(results) != len(hits):
        raise ValueError(f"{folder}: counts.hex does not match the files")

    lines = {}
    for word in rows:
        kind, header, payload = unpack_fill(word)
        if kind != "row":
            raise ValueError("rows.hex holds a setup beat")
        lines[(header["triangle"], header["s"], header["b"])] = payload

    return CaseFiles(lines, collect_setup(beats), [Hit.unpack(word) for word in hits],
                     [Result.unpack(word) for word in results])


def expected_result(case, hit):
    stored = case.slots.get(hit.slot)
    record = stored[1] if stored else None
    return reconstruct(hit, record, case.lines)


def verify_case(folder):
    case = read_case(folder)
    failures = 0
    for hit, expected in zip(case.hits, case.results):
        model = expected_result(case, hit).result
        if model != expected:
            failures += 1
            print(f"{folder}: tag {hit.tag:#06x} differs: model {model} file {expected}")
    return failures, len(case.hits)


# ----------------------------------------------------------------------
# Trace of one hit
# ----------------------------------------------------------------------

def print_trace(folder, tag):
    case = read_case(folder)
    matches = [hit for hit in case.hits if hit.tag == tag]
    if not matches:
        print(f"tag {tag:#06x} is not in {folder}")
        return 1

    hit = matches[0]
    trace = expected_result(case, hit)
    shape = geometry(hit)
    reads, windows = line_plan(hit, shape)
    stored = case.slots.get(hit.slot)

    print(f"hit      {hit.pack():024x}  {hit.describe()} tag={hit.tag:#06x} slot={hit.slot}")
    print(f"record   {'triangle %#x' % stored[0] if stored else 'slot not valid, all zero'}")
    for name in ("inside", "ring", "fetch", "decimated"):
        print(f"{name:<9}{getattr(shape, name):09x}")
    print(f"edge     {shape.edge:018x}")
    print(f"row_any  {shape.row_any:02x}  row_lo {shape.row_lo:05x}  row_hi {shape.row_hi:05x}")
    for read in reads:
        which = "second" if read.second else "first"
        print(f"read     bank {read.bank} set {read.set_index:02x} s {read.s} b {read.b} {which}")
    for window in windows:
        if window:
            print(f"window   row {window.row} offset {window.offset} split {window.split}")
    for row in range(PATCH_SIZE):
        print("patch    " + " ".join(f"{value:03x}" for value in trace.patch[row]))
    for vertex in sorted(trace.positions, key=lambda v: (v[1], v[0])):
        print(f"X{vertex}".ljust(13) + " ".join(f"{value:8d}" for value in trace.positions[vertex]))
    for corner, normal in zip(hit_corners(hit), trace.normals):
        print(f"N{corner}".ljust(13) + " ".join(f"{value:11d}" for value in normal))
    print("SN       " + " ".join(str(value) for value in trace.shading_sum))
    print("ST       " + " ".join(str(value) for value in trace.texture_sum))
    print(f"result   {trace.result.pack():044x}")
    return 0


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

def float_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def binary32_fraction(bits):
    sign = -1 if bits >> 31 else 1
    biased = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if biased == 0:
        return Fraction(sign * mantissa, 1 << 149)
    return sign * Fraction(mantissa | (1 << 23)) * Fraction(2) ** (biased - 150)


# Nearest binary32 by comparison with both neighbours, apart from the
# conversion functions above
def is_nearest_binary32(value, bits):
    if value == 0:
        return bits == 0
    if (bits >> 31) != (value < 0) or not 0 < (bits >> 23) & 0xFF < 255:
        return False
    error = abs(value - binary32_fraction(bits))
    for neighbour in (bits - 1, bits + 1):
        other = abs(value - binary32_fraction(neighbour))
        if other < error or (other == error and not neighbour & 1):
            return False
    return True


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def worked_lines(triangle, row0, row1):
    return {(triangle, 0, 0): line_payload(row0 + [0] * 7),
            (triangle, 0, 1): line_payload(row1 + [0] * 8)}


def selftest():
    outcomes = []

    def check(name, condition, detail=""):
        outcomes.append(bool(condition))
        note = f"  {detail}" if detail and not condition else ""
        print(f"{'PASS' if condition else 'FAIL'}  {name}{note}")

    generator = random.Random(20261221)

    # binary32 against exactly representable values
    worst = None
    for _ in range(4000):
        mantissa = generator.getrandbits(24) | 1
        shift = generator.randrange(0, 60)
        fraction = generator.choice((28, 40))
        value = mantissa << shift if generator.random() < 0.5 else mantissa >> (shift % 8)
        value = -value if generator.random() < 0.5 else value
        if value == 0:
            continue
        expected = float_bits(value * 2.0 ** -fraction)
        if to_binary32(value, fraction) != expected:
            worst = (value, fraction)
            break
    check("binary32 exact values match struct packing", worst is None, f"{worst}")

    # binary32 ties, both directions and the carry into the exponent
    failures = []
    cases = [(0x800001, 5), (0x800002, 5), (0xFFFFFF, 3), (0xABCDEF, 17), (0xABCDEE, 1)]
    for mantissa, shift in cases:
        for sign in (1, -1):
            value = sign * ((mantissa << shift) + (1 << (shift - 1)))
            rounded = mantissa + (mantissa & 1)
            expected = float_bits(sign * rounded * 2.0 ** (shift - 40))
            if to_binary32(value, 40) != expected or not is_binary32_tie(value):
                failures.append(value)
    check("binary32 ties round to even", not failures, f"{failures}")

    # binary32 near ties against the double to float conversion
    failures = []
    for _ in range(4000):
        value = generator.getrandbits(generator.randrange(1, 53))
        if generator.random() < 0.5 and value.bit_length() > 25:
            shift = value.bit_length() - 24
            value = (value >> shift << shift) | (1 << (shift - 1)) ^ generator.choice((0, 0, 1))
        value = -value if generator.random() < 0.5 else value
        if value and to_binary32(value, 28) != float_bits(value * 2.0 ** -28):
            failures.append(value)
    check("binary32 rounding matches struct packing of 53-bit values", not failures,
          f"{failures[:3]}")
    check("binary32 zero is +0.0", to_binary32(0, 40) == 0)

    # texture quotient against powers of two and the exact nearest value
    failures = []
    for _ in range(2000):
        value = generator.getrandbits(generator.randrange(1, 50)) or 1
        value = -value if generator.random() < 0.5 else value
        fraction = generator.choice((12, 28, 40))
        if quotient_to_binary32(value, 1 << fraction) != to_binary32(value, fraction):
            failures.append((value, fraction))
    check("quotient by a power of two matches binary32", not failures, f"{failures[:3]}")

    failures = []
    for _ in range(2000):
        value = generator.randrange(-(1 << 37) + 1, 1 << 37)
        if not is_nearest_binary32(Fraction(value, TEXTURE_DIVISOR), texture_binary32(value)):
            failures.append(value)
    check("texture quotient is the nearest binary32", not failures, f"{failures[:3]}")

    # ST * 2^k mod 65535 of 32767 or 32768 puts the quotient 1/131070 ulp
    # from a tie, on either side
    failures = []
    near = 0
    for _ in range(2000):
        exponent = generator.randrange(-20, 9)
        ulps = 11 - exponent
        residue = generator.choice((32767, 32768))
        target = residue * pow(1 << ulps, -1, 65535) % 65535
        steps = generator.randrange((65535 << 23) >> ulps, (65535 << 24) >> ulps)
        value = steps - (steps - target) % 65535
        if value <= 0 or (value << ulps) % 65535 != residue:
            continue
        value = -value if generator.random() < 0.5 else value
        near += is_texture_near_tie(value)
        if not is_nearest_binary32(Fraction(value, TEXTURE_DIVISOR), texture_binary32(value)):
            failures.append(value)
    check("texture quotients next to a tie round to the nearest", near > 1000 and not failures,
          f"{near} tried, {failures[:3]}")
    check("texture zero is +0.0", texture_binary32(0) == 0)

    # unorm11 displacement against the exact quotient, either sign of D
    failures = []
    for _ in range(4000):
        base = Record(((0, 0, 0),) * 3,
                      (tuple(generator.randrange(-(1 << 19), 1 << 19) for _ in range(3)),) * 3,
                      ((0, 0),) * 3)
        displacement = generator.choice((0, 1, 1023, 1024, 2046, 2047, generator.randrange(2048)))
        moved = displaced_position(base, (0, 0), 0, displacement)
        exact = tuple(to_signed(round_half_up(Fraction(d * displacement, 2047)), 21)
                      for d in base.direction[0])
        if moved != exact:
            failures.append((base.direction[0], displacement))
    check("displacement is D * d / 2047 rounded half up", not failures, f"{failures[:3]}")

    # field packing
    hit = Hit(tag=0xBEEF, slot=45, triangle=0x5A5A5A, level=4, i=9, j=3, down=1,
              decimate=5, u=0x1234, v=0xFEDC, reserved=0)
    check("hit packs and unpacks", Hit.unpack(hit.pack()) == hit)
    check("hit field positions", field_get(hit.pack(), 59, 3) == 5
          and field_get(hit.pack(), 78, 16) == 0xFEDC)
    record = Record(((1, -2, 3), (-(1 << 19), (1 << 19) - 1, 0), (7, 8, -9)),
                    ((10, 11, 12), (-13, 14, 15), (16, -17, 18)),
                    ((19, -20), (21, 22), (-(1 << 19), 23)))
    beats = pack_setup_beats(0x123456, 63, record)
    check("setup record round trip", collect_setup(beats) == {63: (0x123456, record)})
    check("setup record field P1.x", field_get(record.pack(), 60, 20) == 0x80000)
    check("setup sequence error drops beats",
          collect_setup([beats[0], beats[1], beats[3], beats[2], beats[3]]) == {})
    miss = pack_miss(0x7FFFFF, 3, 33, 5, 17)
    check("miss request fields", field_get(miss, 0, 6) == 33 and field_get(miss, 34, 6) == 17
          and unpack_miss(miss)["triangle"] == 0x7FFFFF)
    fill = pack_row_fill(0x40001, 2, 19, line_payload([2047, 0, 1, 2, 3, 4, 5, 6, 1024]))
    kind, header, payload = unpack_fill(fill)
    check("row fill fields", kind == "row" and header == {"kind": 0, "triangle": 0x40001,
                                                          "s": 2, "b": 19}
          and line_displacement(payload, 8) == 1024 and fill >> 159 == 0)
    check("result packs and unpacks", Result.unpack(Result(1, 2, 3, 4, 5, 6).pack())
          == Result(1, 2, 3, 4, 5, 6))

    # line identity
    check("set hash", line_set(0x5A, 1, 17) == 0x12 and line_bank(17) == 1)
    check("tag word", tag_word(0x7FFFF8) == (1 << 20) | 0xFFFFF)
    check("lines per row", [row_lines(5, b) for b in (0, 8, 9, 24, 25, 32)] == [4, 3, 3, 1, 1, 1])

    # hand-worked normal: flat level-1 triangle, no displacement direction
    flat = Record(((0, 0, 0), (8192, 0, 0), (0, 8192, 0)),
                  ((0, 0, 0), (0, 0, 0), (0, 0, 0)),
                  ((0, 0), (4096, 0), (0, 4096)))
    lines = {(9, 0, b): line_payload([0] * 9) for b in range(3)}
    hit = Hit(tag=1, slot=0, triangle=9, level=1, i=0, j=0, down=0, decimate=0, u=0, v=0)
    trace = reconstruct(hit, flat, lines)
    check("hand-worked corner normals",
          trace.normals == ((0, 0, 16777216), (0, 0, 83886080), (0, 0, 83886080)),
          f"{trace.normals}")
    check("hand-worked normal at corner A", trace.result.nz == 0x3F7FFF00
          and trace.result.nx == 0 and trace.result.ny == 0, f"{trace.result}")
    hit = Hit(tag=1, slot=0, triangle=9, level=1, i=0, j=0, down=0, decimate=0, u=65535, v=0)
    trace = reconstruct(hit, flat, lines)
    check("hand-worked normal at corner B", trace.result.nz == float_bits(327675 / 65536)
          and trace.result.tu == float_bits(0.5), f"{trace.result}")

    # hand-worked decimated vertex on edge b = 0 at level 2
    lifted = Record(((0, 0, 0), (16384, 0, 0), (0, 16384, 0)),
                    ((0, 0, 4096), (0, 0, 4096), (0, 0, 4096)),
                    ((0, 0), (0, 0), (0, 0)))
    lines = {(9, 0, b): line_payload([0] * 9) for b in range(5)}
    lines[(9, 0, 0)] = line_payload([2047, 1500, 1, 0, 0, 0, 0, 0, 0])
    hit = Hit(tag=2, slot=0, triangle=9, level=2, i=1, j=0, down=0, decimate=1, u=0, v=0)
    trace = reconstruct(hit, lifted, lines)
    check("decimated vertex is the rounded average", trace.positions[(1, 0)] == (4096, 0, 2049),
          f"{trace.positions.get((1, 0))}")
    check("decimated vertex is not fetched", geometry(hit).bit("fetch", 2, 2) == 0
          and geometry(hit).bit("decimated", 2, 2) == 1)
    undecimated = reconstruct(Hit(**{**hit.__dict__, "decimate": 0}), lifted, lines)
    check("undecimated vertex uses its own displacement",
          undecimated.positions[(1, 0)] == (4096, 0, 3001), f"{undecimated.positions[(1, 0)]}")

    # worked texture case: T at the corners is returned exactly
    textured = Record(((0, 0, 0), (4096, 0, 0), (0, 4096, 0)),
                      ((0, 0, 0), (0, 0, 0), (0, 0, 0)),
                      ((0x01000, -0x02000), (0x03000, 0x64000), (-0x07000, 0x00001)))
    lines = worked_lines(0x0BBD8B, [0, 0], [0])
    corners = {(0, 0): (1.0, -2.0), (65535, 0): (3.0, 100.0), (0, 65535): (-7.0, 2.0 ** -12)}
    failures = []
    for (u, v), (tu, tv) in corners.items():
        hit = Hit(tag=0xAC49, slot=0, triangle=0x0BBD8B, level=0, i=0, j=0, down=0,
                  decimate=0, u=u, v=v)
        result = reconstruct(hit, textured, lines).result
        if (result.tu, result.tv, result.nz) != (float_bits(tu), float_bits(tv), 0x3F7FFF00):
            failures.append((u, v, result))
    check("worked texture corners", not failures, f"{failures}")
    check("worked texture corner A bits",
          reconstruct(Hit(tag=0xAC49, slot=0, triangle=0x0BBD8B, level=0, i=0, j=0, down=0,
                          decimate=0, u=0, v=0), textured, lines).result.pack() >> 96
          == (0xAC49 << 64) | (0xC0000000 << 32) | 0x3F800000)

    # worked displacement case: corner B lifted by d / 2047 of 1.0
    lifted = Record(((0, 0, 0), (4096, 0, 0), (0, 4096, 0)),
                    ((0, 0, 4096), (0, 0, 4096), (0, 0, 4096)),
                    ((0, 0), (0, 0), (0, 0)))
    hit = Hit(tag=3, slot=0, triangle=9, level=0, i=0, j=0, down=0, decimate=0, u=65535, v=0)
    trace = reconstruct(hit, lifted, worked_lines(9, [0, 1023], [0]))
    check("worked displacement 1023", trace.positions[(1, 0)] == (4096, 0, 2047)
          and (trace.result.nx, trace.result.ny, trace.result.nz) == (0xBEFFDF00, 0, 0x3F7FFF00),
          f"{trace.positions[(1, 0)]} {trace.result}")
    failures = []
    for displacement, height in ((1, 2), (1023, 2047), (1024, 2049), (2046, 4094)):
        trace = reconstruct(hit, lifted, worked_lines(9, [0, displacement], [0]))
        exact = round_half_up(Fraction(4096 * displacement, 2047))
        normal_x = Fraction(-65535 * 4096 * height, 1 << 40)
        if (height != exact or trace.positions[(1, 0)] != (4096, 0, height)
                or not is_nearest_binary32(normal_x, trace.result.nx)):
            failures.append((displacement, trace.positions[(1, 0)], trace.result))
    check("worked displacements 1, 1023, 1024 and 2046", not failures, f"{failures}")

    # patch from lines against the per-vertex displacement
    failures = []
    for _ in range(300):
        level = generator.randrange(0, 6)
        size = 1 << level
        down = generator.randrange(2) if level else 0
        limit = size - 2 if down else size - 1
        j = generator.randrange(limit + 1)
        i = generator.randrange(limit - j + 1)
        hit = Hit(tag=0, slot=0, triangle=generator.getrandbits(23), level=level, i=i, j=j,
                  down=down, decimate=generator.randrange(8), u=0, v=0)
        height = {(a, b): generator.getrandbits(11)
                  for b in range(size + 1) for a in range(size - b + 1)}
        lines = {}
        for b in range(size + 1):
            for s in range(row_lines(level, b)):
                values = [height.get((8 * s + k, b), 0) for k in range(9)]
                lines[(hit.triangle, s, b)] = line_payload(values)
        patch = gather_patch(hit, lines)
        for vertex in vertex_plan(hit).fetched:
            row, column = patch_entry(hit, vertex)
            if patch[row][column] != height[vertex]:
                failures.append(hit)
    check("patch windows select the right columns", not failures,
          f"{failures[0].describe() if failures else ''}")

    passed = sum(outcomes)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Insulator-MVR reference model")
    parser.add_argument("--selftest", action="store_true", help="run the arithmetic checks")
    parser.add_argument("--verify", metavar="CASE", nargs="+",
                        help="recompute every result of the case folders")
    parser.add_argument("--trace", metavar=("CASE", "TAG"), nargs=2,
                        help="print the steps of one hit of a case")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest()
    if arguments.verify:
        failures = 0
        for folder in arguments.verify:
            missed, total = verify_case(folder)
            print(f"{folder}: {total - missed} of {total} results match")
            failures += missed
        return 1 if failures else 0
    if arguments.trace:
        return print_trace(arguments.trace[0], int(arguments.trace[1], 0))
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
