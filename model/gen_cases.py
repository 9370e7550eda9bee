#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Testbench input and expected-result files
# ----------------------------------------------------------------------

import argparse
import math
import os
import sys
import tempfile
from fractions import Fraction

from mvr_model import (
    Hit, Record, TEXTURE_DIVISOR, corner_values, geometry, is_binary32_tie, is_nearest_binary32,
    is_texture_near_tie, line_bank, line_payload, line_plan, line_set, lines_needed,
    pack_row_fill, pack_setup_beats, reconstruct, round_half_up, row_lines, vertex_plan,
    verify_case, write_hex,
)

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
CASES_FOLDER = os.path.join(os.path.dirname(MODEL_FOLDER), "tests", "cases")

UNIT       = 1 << 12
VALUE_MIN  = -(1 << 19)
VALUE_MAX  = (1 << 19) - 1
MAX_HITS   = 600

# ----------------------------------------------------------------------
# Random numbers
# ----------------------------------------------------------------------

class SplitMix:
    # random.Random keeps only random() stable across Python releases, so the
    # generator carries its own source to keep the committed files reproducible
    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & self.MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & self.MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & self.MASK
        return z ^ (z >> 31)

    def below(self, count):
        limit = ((1 << 64) // count) * count
        while True:
            value = self.next64()
            if value < limit:
                return value % count

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def bits(self, width):
        return self.next64() >> (64 - width)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator

    def choice(self, items):
        return items[self.below(len(items))]

    def weighted(self, items, weights):
        pick = self.below(sum(weights))
        for item, weight in zip(items, weights):
            if pick < weight:
                return item
            pick -= weight
        raise AssertionError("weights")

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]


# ----------------------------------------------------------------------
# Triangles
# ----------------------------------------------------------------------

SPECIAL_HEIGHTS = (0, 1, 512, 1023, 1024, 1025, 1535, 2046, 2047)


class Triangle:
    def __init__(self, ident, level, slot, record, heights, spare_bits):
        self.ident = ident
        self.level = level
        self.slot = slot
        self.record = record
        self.heights = heights
        self.spare_bits = spare_bits

    def line_keys(self):
        size = 1 << self.level
        return [(s, b) for b in range(size + 1) for s in range(row_lines(self.level, b))]

    def payload(self, s, b):
        values = [self.heights.get((8 * s + k, b), 0) for k in range(9)]
        return line_payload(values) | (self.spare_bits.get((s, b), 0) << 99)


def make_record(rng, reach, direction=4 * UNIT, texture=8 * UNIT, limit=64 * UNIT):
    center = [rng.between(reach - limit, limit - reach) for _ in range(3)]
    position = tuple(tuple(center[c] + rng.between(-reach, reach) for c in range(3))
                     for _ in range(3))
    directions = tuple(tuple(rng.between(-direction, direction) for _ in range(3))
                       for _ in range(3))
    textures = tuple(tuple(rng.between(-texture, texture) for _ in range(2)) for _ in range(3))
    return Record(position, directions, textures)


def extreme_value(rng):
    return rng.choice((VALUE_MIN, VALUE_MAX, VALUE_MIN + 1, rng.between(VALUE_MIN, VALUE_MAX)))


def make_extreme_record(rng):
    def vectors(components):
        return tuple(tuple(extreme_value(rng) for _ in range(components)) for _ in range(3))
    return Record(vectors(3), vectors(3), vectors(2))


def make_heights(rng, level, special_share):
    size = 1 << level
    heights = {}
    for b in range(size + 1):
        for a in range(size - b + 1):
            if rng.chance(*special_share):
                heights[(a, b)] = rng.choice(SPECIAL_HEIGHTS)
            else:
                heights[(a, b)] = rng.below(2048)
    return heights


# ----------------------------------------------------------------------
# Micro-triangles and barycentrics
# ----------------------------------------------------------------------

def micro_triangles(level):
    size = 1 << level
    found = []
    for down in (0, 1):
        limit = size - 2 if down else size - 1
        for j in range(limit + 1):
            for i in range(limit - j + 1):
                found.append((i, j, down))
    return found


def near_edge(level, i, j, down):
    size = 1 << level
    if down:
        corners = ((i + 1, j + 1), (i, j + 1), (i + 1, j))
    else:
        corners = ((i, j), (i + 1, j), (i, j + 1))
    return any(min(a, b, size - a - b) <= 1 for a, b in corners)


def barycentrics(rng):
    if rng.chance(1, 16):
        return rng.choice(((0, 0), (65535, 0), (0, 65535), (32768, 32767), (1, 1)))
    first, second = sorted((rng.below(65536), rng.below(65536)))
    return first, second - first


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, content):
        self.name = name
        self.content = content
        self.rng = SplitMix(seed)
        self.triangles = []
        self.records = []
        self.hits = []
        self.tags = set()
        self.occupied = set()
        self.slots = list(range(64))
        self.rng.shuffle(self.slots)
        self.low_bits = list(range(8))
        self.rng.shuffle(self.low_bits)
        self.ties = {"normal": 0, "texture": 0, "even": 0, "odd": 0}

    # triangle IDs are drawn so that no two lines of the case share a bank and set
    def add_triangle(self, level, record, spare_bits=False, special_share=(1, 8)):
        heights = make_heights(self.rng, level, special_share)
        while True:
            ident = self.rng.bits(23)
            if len(self.triangles) < len(self.low_bits):
                ident = (ident & ~7) | self.low_bits[len(self.triangles)]
            size = 1 << level
            places = {(line_bank(b), line_set(ident, s, b))
                      for b in range(size + 1) for s in range(row_lines(level, b))}
            if not places & self.occupied and ident not in {t.ident for t in self.triangles}:
                break

        self.occupied.update(places)
        spare = {}
        if spare_bits:
            for b in range(size + 1):
                for s in range(row_lines(level, b)):
                    spare[(s, b)] = self.rng.bits(29)
        return self.store(Triangle(ident, level, self.slots.pop(), record, heights, spare))

    def add_named_triangle(self, ident, slot, level, record, heights):
        size = 1 << level
        places = {(line_bank(b), line_set(ident, s, b))
                  for b in range(size + 1) for s in range(row_lines(level, b))}
        if places & self.occupied or slot not in self.slots:
            raise ValueError(f"{self.name}: triangle {ident:#x} in slot {slot} overlaps another")
        self.occupied.update(places)
        self.slots.remove(slot)
        return self.store(Triangle(ident, level, slot, record, heights, {}))

    def store(self, triangle):
        self.triangles.append(triangle)
        self.records.append((triangle.slot, triangle.ident, triangle.record))
        return triangle

    def free_slot(self):
        return self.slots.pop()

    def new_tag(self):
        while True:
            tag = self.rng.bits(16)
            if tag not in self.tags:
                self.tags.add(tag)
                return tag

    def make_hit(self, triangle, i, j, down, decimate):
        u, v = barycentrics(self.rng)
        return Hit(tag=0, slot=triangle.slot, triangle=triangle.ident, level=triangle.level,
                   i=i, j=j, down=down, decimate=decimate, u=u, v=v)

    def add(self, hit, tag=None):
        if tag is None:
            tag = self.new_tag()
        elif tag in self.tags:
            raise ValueError(f"{self.name} repeats tag {tag:#06x}")
        self.tags.add(tag)
        hit = Hit(**{**hit.__dict__, "tag": tag})
        hit.check()
        self.hits.append(hit)

    def random_hit(self, triangle, edge_share=(1, 2), decimate_share=(1, 4)):
        decimate = self.rng.between(1, 7) if self.rng.chance(*decimate_share) else 0
        candidates = micro_triangles(triangle.level)
        if self.rng.chance(*((3, 4) if decimate else edge_share)):
            candidates = [c for c in candidates if near_edge(triangle.level, *c)] or candidates
        i, j, down = self.rng.choice(candidates)
        return self.make_hit(triangle, i, j, down, decimate)

    # ------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------

    def triangle_of(self, ident):
        return next(t for t in self.triangles if t.ident == ident)

    def needed_lines(self):
        order = {t.ident: index for index, t in enumerate(self.triangles)}
        needed = set()
        for hit in self.hits:
            needed.update(lines_needed(hit))
        return sorted(needed, key=lambda key: (order[key[0]], key[2], key[1]))

    def write(self, folder):
        if len(self.hits) > MAX_HITS:
            raise ValueError(f"{self.name} has {len(self.hits)} hits")
        if len({hit.tag for hit in self.hits}) != len(self.hits):
            raise ValueError(f"{self.name} repeats a tag")

        lines = {}
        places = set()
        rows = []
        for ident, s, b in self.needed_lines():
            payload = self.triangle_of(ident).payload(s, b)
            place = (line_bank(b), line_set(ident, s, b))
            if place in places:
                raise ValueError(f"{self.name}: two lines in bank {place[0]} set {place[1]}")
            places.add(place)
            lines[(ident, s, b)] = payload
            rows.append(pack_row_fill(ident, s, b, payload))

        beats = []
        stored = {}
        for slot, ident, record in self.records:
            beats.extend(pack_setup_beats(ident, slot, record))
            stored[slot] = record

        results = [reconstruct(hit, stored.get(hit.slot), lines).result.pack()
                   for hit in self.hits]

        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        write_hex(os.path.join(path, "counts.hex"), [len(rows), len(beats), len(self.hits)], 8)
        write_hex(os.path.join(path, "rows.hex"), rows, 40)
        write_hex(os.path.join(path, "setup.hex"), beats, 40)
        write_hex(os.path.join(path, "hits.hex"), [hit.pack() for hit in self.hits], 24)
        write_hex(os.path.join(path, "results.hex"), results, 44)
        return len(rows)

    # ------------------------------------------------------------------
    # Barycentrics that make a binary32 tie
    # ------------------------------------------------------------------

    def solve_tie(self, coefficients):
        rng = self.rng
        first, second, third = coefficients
        slope_u = second - first
        slope_v = third - first
        if slope_u == 0:
            return None
        valuation = (slope_u & -slope_u).bit_length() - 1
        odd = slope_u >> valuation

        for _ in range(48):
            v = rng.below(65536)
            base = 65535 * first + v * slope_v
            guess = rng.below(65536 - v)
            bits = abs(base + guess * slope_u).bit_length()
            for drop in (bits - 24, bits - 25, bits - 23):
                if drop < 1:
                    continue
                remainder = ((1 << (drop - 1)) - base) % (1 << drop)
                if valuation >= drop or remainder % (1 << valuation):
                    continue
                modulus = 1 << (drop - valuation)
                start = ((remainder >> valuation) * pow(odd % modulus, -1, modulus)) % modulus
                step = max(0, (guess - start) // modulus)
                for u in (start + modulus * (step + k) for k in range(-1, 3)):
                    if 0 <= u <= 65535 - v and is_binary32_tie(base + u * slope_u):
                        return u, v
        return None

    # ------------------------------------------------------------------
    # Barycentrics that put a texture quotient next to a tie
    # ------------------------------------------------------------------

    def solve_near_tie(self, coefficients):
        rng = self.rng
        first, second, third = coefficients
        slope_u = second - first
        slope_v = third - first
        if slope_u == 0:
            return None
        common = math.gcd(slope_u, 65535)
        modulus = 65535 // common
        inverse = pow((slope_u // common) % modulus, -1, modulus) if modulus > 1 else 0

        for _ in range(48):
            v = rng.below(65536)
            base = 65535 * first + v * slope_v
            guess = rng.below(65536 - v)
            magnitude = abs(base + guess * slope_u)
            if magnitude == 0:
                continue
            exponent = magnitude.bit_length() - TEXTURE_DIVISOR.bit_length()
            for shift in (11 - exponent, 12 - exponent, 10 - exponent):
                if shift < 0:
                    continue
                residues = (32767, 32768) if rng.chance(1, 2) else (32768, 32767)
                for residue in residues:
                    target = residue * pow(1 << shift, -1, 65535) - base
                    if target % common:
                        continue
                    start = (target // common) * inverse % modulus
                    step = max(0, (guess - start) // modulus)
                    for u in (start + modulus * (step + k) for k in range(-1, 3)):
                        if 0 <= u <= 65535 - v and is_texture_near_tie(base + u * slope_u):
                            return u, v
        return None

    def tie_hit(self, hit, record, lines):
        _, _, _, normals, textures = corner_values(hit, record, lines)
        choices = [("normal", tuple(n[c] for n in normals)) for c in range(3)]
        choices += [("texture", tuple(t[c] for t in textures)) for c in range(2)]
        self.rng.shuffle(choices)
        for kind, coefficients in choices:
            if kind == "normal":
                solved = self.solve_tie(coefficients)
            else:
                solved = self.solve_near_tie(coefficients)
            if solved is None:
                continue
            u, v = solved
            value = coefficients[0] * (65535 - u - v) + coefficients[1] * u + coefficients[2] * v
            self.ties[kind] += 1
            if kind == "normal":
                shift = abs(value).bit_length() - 24
                self.ties["odd" if (abs(value) >> shift) & 1 else "even"] += 1
            return Hit(**{**hit.__dict__, "u": u, "v": v})
        return None


def all_lines(triangle):
    return {(triangle.ident, s, b): triangle.payload(s, b) for s, b in triangle.line_keys()}


def second_reads(hit):
    reads, _ = line_plan(hit)
    return sum(read.second for read in reads)


def rows_spanned(hit):
    shape = geometry(hit)
    rows = [row for row in range(6) if (shape.row_any >> row) & 1]
    return rows[-1] - rows[0] + 1


def dr2_hit(case, triangle, j):
    return case.make_hit(triangle, 1, j, 0, 0b100)


# ----------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------

def case_workload():
    case = Case("workload", 0x5EED0001,
                "random hits on nine triangles of levels 0 to 5")
    rng = case.rng
    levels  = (5, 5, 4, 4, 3, 3, 2, 1, 0)
    weights = (17, 17, 14, 14, 12, 11, 6, 5, 4)
    triangles = []
    for index, level in enumerate(levels):
        reach = 48 * UNIT if index == 5 else (5 * UNIT // 8) << level
        triangles.append(case.add_triangle(level, make_record(rng, reach)))

    for _ in range(480):
        triangle = rng.weighted(triangles, weights)
        case.add(case.random_hit(triangle))
    return case


# ----------------------------------------------------------------------
# seam
# ----------------------------------------------------------------------

def case_seam():
    case = Case("seam", 0x5EED0002,
                "windows across two lines of a row, decimated edges")
    rng = case.rng
    wide = [case.add_triangle(level, make_record(rng, (5 * UNIT // 8) << level))
            for level in (5, 5, 4, 4)]
    narrow = [case.add_triangle(3, make_record(rng, 5 * UNIT)) for _ in range(2)]

    straddling = []
    while len(straddling) < 140:
        triangle = rng.choice(wide)
        candidates = [c for c in micro_triangles(triangle.level) if c[0] % 8 in (0, 1, 6, 7)]
        i, j, down = rng.choice(candidates)
        decimate = rng.between(1, 7) if rng.chance(1, 4) else 0
        hit = case.make_hit(triangle, i, j, down, decimate)
        if second_reads(hit):
            straddling.append(hit)

    decimated = []
    while len(decimated) < 60:
        triangle = rng.choice(wide + narrow)
        candidates = [c for c in micro_triangles(triangle.level) if near_edge(triangle.level, *c)]
        i, j, down = rng.choice(candidates)
        hit = case.make_hit(triangle, i, j, down, rng.between(1, 7))
        if vertex_plan(hit).decimated:
            decimated.append(hit)

    mixed = straddling + decimated
    rng.shuffle(mixed)

    # back-to-back hits beside the decimated edge a = 0
    block = [dr2_hit(case, narrow[0], 3) for _ in range(6)]
    block += [dr2_hit(case, narrow[1], 3), dr2_hit(case, wide[2], 5), dr2_hit(case, wide[0], 11)]

    for hit in mixed[:100] + block + mixed[100:]:
        case.add(hit)
    return case


# ----------------------------------------------------------------------
# gather
# ----------------------------------------------------------------------

def case_gather():
    case = Case("gather", 0x5EED0003,
                "one read per bank mixed with second reads")
    rng = case.rng
    triangles = [case.add_triangle(level, make_record(rng, (5 * UNIT // 8) << level))
                 for level in (5, 5, 4, 4, 3, 3)]

    single = []
    double = []
    while len(single) < 100 or len(double) < 100:
        hit = case.random_hit(rng.choice(triangles), edge_share=(1, 4))
        if second_reads(hit):
            if len(double) < 100:
                double.append(hit)
        elif len(single) < 100:
            single.append(hit)

    # five lines in five banks, no second read
    spread = []
    while len(spread) < 8:
        triangle = rng.choice(triangles)
        candidates = [c for c in micro_triangles(triangle.level) if near_edge(triangle.level, *c)]
        i, j, down = rng.choice(candidates)
        hit = case.make_hit(triangle, i, j, down, rng.between(1, 7))
        if rows_spanned(hit) == 5 and not second_reads(hit):
            spread.append(hit)

    order = []
    while single or double:
        pool = single if (single and (not double or rng.chance(1, 2))) else double
        order.append(pool.pop())
    for hit in order[:100] + spread + order[100:]:
        case.add(hit)
    return case


# ----------------------------------------------------------------------
# miss
# ----------------------------------------------------------------------

def case_miss():
    case = Case("miss", 0x5EED0004,
                "cold cache, hits sharing lines, pairs missing one line")
    rng = case.rng
    triangles = [case.add_triangle(level, make_record(rng, (5 * UNIT // 8) << level))
                 for level in (5, 4, 3, 5)]

    clusters = []
    for _ in range(24):
        triangle = rng.choice(triangles)
        i, j, down = rng.choice(micro_triangles(triangle.level))
        decimate = rng.between(1, 7) if rng.chance(1, 4) else 0
        pair = [case.make_hit(triangle, i, j, down, decimate) for _ in range(2)]
        followers = []
        nearby = [c for c in micro_triangles(triangle.level)
                  if abs(c[0] - i) <= 1 and abs(c[1] - j) <= 1]
        for _ in range(4):
            fi, fj, fdown = rng.choice(nearby)
            followers.append(case.make_hit(triangle, fi, fj, fdown, decimate))
        clusters.append((pair, followers))

    # each pair is followed by the hits of the cluster before it
    previous = []
    for pair, followers in clusters:
        for hit in pair + previous:
            case.add(hit)
        previous = followers
    for hit in previous:
        case.add(hit)
    return case


def missing_pairs(hits):
    seen = set()
    pairs = 0
    for first, second in zip(hits, hits[1:]):
        fresh = set(lines_needed(first)) - seen
        if fresh & set(lines_needed(second)):
            pairs += 1
        seen.update(lines_needed(first))
    return pairs


# ----------------------------------------------------------------------
# errors
# ----------------------------------------------------------------------

def case_errors():
    case = Case("errors", 0x5EED0005,
                "records of other triangles, slots never written")
    rng = case.rng
    first  = case.add_triangle(4, make_record(rng, 10 * UNIT))
    second = case.add_triangle(3, make_record(rng, 5 * UNIT))
    third  = case.add_triangle(5, make_record(rng, 20 * UNIT))
    lonely = case.add_triangle(2, make_record(rng, 3 * UNIT))
    empty = [case.free_slot(), case.free_slot()]

    hits = []
    for _ in range(24):
        hits.append(case.random_hit(rng.choice((first, second, third))))
    for owner, holder in ((first, second), (third, first), (second, third), (first, lonely)):
        for _ in range(4):
            hit = case.random_hit(owner)
            hits.append(Hit(**{**hit.__dict__, "slot": holder.slot}))
    for _ in range(16):
        hit = case.random_hit(rng.choice((first, second, third)))
        hits.append(Hit(**{**hit.__dict__, "slot": rng.choice(empty)}))

    rng.shuffle(hits)
    for hit in hits:
        case.add(hit)
    return case


# ----------------------------------------------------------------------
# corner
# ----------------------------------------------------------------------

CORNER_WEIGHTS = ((0, 0), (65535, 0), (0, 65535))


def case_corner():
    case = Case("corner", 0x5EED0006,
                "levels 0 to 2, normal ties, texture near ties, full-scale values")
    rng = case.rng

    def make_triangle(level, record):
        return case.add_triangle(level, record, spare_bits=True, special_share=(1, 2))

    small0 = make_triangle(0, make_record(rng, 3 * UNIT // 4))
    large0 = make_triangle(0, make_extreme_record(rng))
    small1 = make_triangle(1, make_record(rng, 3 * UNIT // 2))
    large1 = make_triangle(1, make_extreme_record(rng))
    point = rng.between(VALUE_MIN, VALUE_MAX)
    lift = (rng.between(-UNIT, UNIT),) * 3
    flat1  = make_triangle(1, Record(((point,) * 3,) * 3, (lift,) * 3, ((0, 5 * UNIT),) * 3))
    flat1.heights = {vertex: 700 for vertex in flat1.heights}
    small2 = make_triangle(2, make_record(rng, 3 * UNIT))
    large2 = make_triangle(2, make_extreme_record(rng))
    wide2  = make_triangle(2, make_record(rng, 60 * UNIT))

    plain = []
    for triangle in (small0, large0, small1, large1, flat1, small2, large2):
        for i, j, down in micro_triangles(triangle.level):
            for decimate in range(8):
                plain.append(case.make_hit(triangle, i, j, down, decimate))
    for _ in range(48):
        i, j, down = rng.choice(micro_triangles(2))
        plain.append(case.make_hit(wide2, i, j, down, rng.below(8)))

    # every triangle is hit at the three corners, where the texture is exact
    corners = []
    for triangle in case.triangles:
        for u, v in CORNER_WEIGHTS:
            i, j, down = rng.choice(micro_triangles(triangle.level))
            hit = case.make_hit(triangle, i, j, down, rng.below(8))
            corners.append(Hit(**{**hit.__dict__, "u": u, "v": v}))

    hits = []
    for index, hit in enumerate(plain):
        triangle = case.triangle_of(hit.triangle)
        mode = index % 5
        if mode in (0, 1):
            tied = case.tie_hit(hit, triangle.record, all_lines(triangle))
            hit = tied or hit
        elif mode == 2:
            u, v = rng.choice(((0, 0), (65535, 0), (0, 65535), (32768, 32767), (21845, 21845)))
            hit = Hit(**{**hit.__dict__, "u": u, "v": v})
        elif mode == 3:
            u = rng.between(32768, 65535)
            hit = Hit(**{**hit.__dict__, "u": u, "v": rng.between(65536 - u, 65535)})
        hits.append(hit)

    hits += corners
    rng.shuffle(hits)
    for hit in hits:
        case.add(hit)
    return case


# ----------------------------------------------------------------------
# unorm
# ----------------------------------------------------------------------

# Flat level-0 triangle of side 1.0, and the expected (tu, tv) words of
# hits at its three corners and at three inner weights
UNORM_TEXTURE_TRIANGLE = 0x0BBD8B
UNORM_TEXTURE_RECORD = Record(((0, 0, 0), (UNIT, 0, 0), (0, UNIT, 0)),
                              ((0, 0, 0), (0, 0, 0), (0, 0, 0)),
                              ((UNIT, -2 * UNIT), (3 * UNIT, 100 * UNIT), (-7 * UNIT, 1)))

UNORM_TEXTURE_HITS = (
    # tag     u      v      tu          tv
    (0xAC49,  0,     0,     0x3F800000, 0xC0000000),
    (None,    65535, 0,     0x40400000, 0x42C80000),
    (None,    0,     65535, 0xC0E00000, 0x39800000),
    (None,    1,     1,     0x3F7FFA00, 0xBFFFCC00),
    (None,    21845, 21845, 0xBF800000, 0x4202AAC0),
    (None,    65535, 65535, 0xC0A00000, 0x42CC0020),
)

# The same triangle lifted along D = (0, 0, 1.0) at corner B alone, by z
# in units of 2^-12. Corner B's ring then gives E = (8192, -4096, 2z) and
# F = (-4096, 4096, -z), so its normal is (-4096 z, 0, 2^24).
UNORM_LIFT_RECORD = Record(((0, 0, 0), (UNIT, 0, 0), (0, UNIT, 0)),
                           ((0, 0, UNIT), (0, 0, UNIT), (0, 0, UNIT)),
                           ((0, 0), (UNIT // 2, -UNIT // 4), (0, 0)))

UNORM_LIFT_HITS = (
    # d     z     nx
    (1,     2,    0xB9FFFF00),
    (1023,  2047, 0xBEFFDF00),
    (1024,  2049, 0xBF000F80),
    (2046,  4094, 0xBF7FDF00),
)

# Flat level-0 triangle with texture corners (0, 0), (1, -1) and (-1, 2)
# in units of 2^-12, so that ST = u - v and 2v - u. Most hits leave
# |ST| below 65535, a zero quotient with a nonzero remainder.
UNORM_SMALL_TRIANGLE = UNORM_TEXTURE_TRIANGLE + 5
UNORM_SMALL_RECORD = Record(((0, 0, 0), (UNIT, 0, 0), (0, UNIT, 0)),
                            ((0, 0, 0), (0, 0, 0), (0, 0, 0)),
                            ((0, 0), (1, -1), (-1, 2)))

UNORM_SMALL_HITS = (
    # tag     u      v      tu          tv             ST of tu, tv
    (None,    1,     0,     0x31800080, 0xB1800080),  # 1, -1
    (None,    255,   1,     0x357E00FE, 0xB57D00FD),  # 254, -253
    (None,    32768, 1,     0x38FFFF00, 0xB8FFFD00),  # 32767, -32766
    (None,    65534, 1,     0x397FFE00, 0xB97FFD00),  # 65533, -65532
    (None,    1,     32768, 0xB8FFFF00, 0x39800000),  # -32767, 65535
    (None,    1,     65535, 0xB97FFF00, 0x39FFFF80),  # -65534, 131069
)

UNORM_NZ = 0x3F7FFF00
UNORM_NORMAL_Z = Fraction(65535 << 24, 1 << 40)
UNORM_LIFT_TEXTURE = (0x3F000000, 0xBE800000)


def check_unorm_words(expected, exact, result, label):
    words = (result.nx, result.ny, result.nz, result.tu, result.tv)
    for name, word, value, got in zip(("nx", "ny", "nz", "tu", "tv"), expected, exact, words):
        if not is_nearest_binary32(value, word):
            raise ValueError(f"unorm {label}: {name} {word:#010x} is not the nearest to {value}")
        if got != word:
            raise ValueError(f"unorm {label}: model gives {name} {got:#010x}, expected {word:#010x}")


def add_texture_hits(case, triangle, hits):
    for tag, u, v, tu, tv in hits:
        hit = Hit(tag=0, slot=triangle.slot, triangle=triangle.ident, level=0, i=0, j=0,
                  down=0, decimate=0, u=u, v=v)
        w = 65535 - u - v
        exact = [Fraction(w * ta + u * tb + v * tc, TEXTURE_DIVISOR)
                 for ta, tb, tc in zip(*triangle.record.texture)]
        result = reconstruct(hit, triangle.record, all_lines(triangle)).result
        check_unorm_words((0, 0, UNORM_NZ, tu, tv), (0, 0, UNORM_NORMAL_Z, *exact), result,
                          f"{triangle.ident:#x} u={u} v={v}")
        case.add(hit, tag)


def case_unorm():
    case = Case("unorm", 0x5EED0007,
                "texture at corners, inside and below 2^-12, displacements 1 to 2046")
    flat = {(0, 0): 0, (1, 0): 0, (0, 1): 0}
    texture = case.add_named_triangle(UNORM_TEXTURE_TRIANGLE, 0, 0, UNORM_TEXTURE_RECORD, flat)
    lifted = [case.add_named_triangle(UNORM_TEXTURE_TRIANGLE + 1 + index, 1 + index, 0,
                                      UNORM_LIFT_RECORD, {**flat, (1, 0): displacement})
              for index, (displacement, _, _) in enumerate(UNORM_LIFT_HITS)]
    small = case.add_named_triangle(UNORM_SMALL_TRIANGLE, 1 + len(lifted), 0,
                                    UNORM_SMALL_RECORD, flat)

    # every expected word against the exact value and the model
    add_texture_hits(case, texture, UNORM_TEXTURE_HITS)

    for triangle, (displacement, height, normal_x) in zip(lifted, UNORM_LIFT_HITS):
        if round_half_up(Fraction(4096 * displacement, 2047)) != height:
            raise ValueError(f"unorm d={displacement}: z {height} is not 4096 d / 2047 rounded")
        hit = Hit(tag=0, slot=triangle.slot, triangle=triangle.ident, level=0, i=0, j=0,
                  down=0, decimate=0, u=65535, v=0)
        exact = (Fraction(-65535 * 4096 * height, 1 << 40), 0, UNORM_NORMAL_Z,
                 *(Fraction(value, UNIT) for value in UNORM_LIFT_RECORD.texture[1]))
        result = reconstruct(hit, triangle.record, all_lines(triangle)).result
        check_unorm_words((normal_x, 0, UNORM_NZ, *UNORM_LIFT_TEXTURE), exact, result,
                          f"d={displacement}")
        case.add(hit)

    add_texture_hits(case, small, UNORM_SMALL_HITS)
    return case


# ----------------------------------------------------------------------
# Generation and check
# ----------------------------------------------------------------------

CASES = (case_workload, case_seam, case_gather, case_miss, case_errors, case_corner,
         case_unorm)

README_HEAD = """\
.. ----------------------------------------------------------------------
.. README.rst
.. Testbench cases from the reference model
.. ----------------------------------------------------------------------

==========
Test cases
==========

Every folder holds one case of the testbench. The files are generated by
model/gen_cases.py from fixed seeds and must not be edited by hand.
Running ``python3 model/gen_cases.py`` writes them again, and
``python3 model/gen_cases.py --check`` fails when a committed file
differs from what the generator writes.

1. Files
========

The testbench reads every file with ``$readmemh``. Each line holds one
word in hexadecimal, most significant digit first.

============  ======  ================================================
File          Digits  Content
============  ======  ================================================
counts.hex    8       row words, setup beats and hits, one a line
rows.hex      40      row fill of every line the hits need
setup.hex     40      setup beats, four a record, beats 0 to 3
hits.hex      24      hits in presentation order
results.hex   44      expected result of each hit, in hit order
============  ======  ================================================

Row lines of one case never share a bank and set, and tags are unique
within a case. Payload bits 127:99 of a row fill are 0, except in the
corner case, where they hold random values that the block must ignore.
Expected results follow the Insulator-MVR interface datasheet,
section 3. A hit whose slot holds another triangle's record uses that
record, and a hit to a slot that setup.hex never writes uses the
all-zero record (section 4.4).

2. Cases
========

The cases are listed below.

"""


def readme(summaries):
    width = max(len(content) for _, _, _, _, content in summaries)
    rule = f"{'=' * 10}  {'=' * 4}  {'=' * 5}  {'=' * 7}  {'=' * width}"
    lines = [rule, f"{'Case':<10}  {'Hits':<4}  {'Lines':<5}  {'Records':<7}  Content", rule]
    for name, hits, rows, records, content in summaries:
        lines.append(f"{name:<10}  {hits:<4}  {rows:<5}  {records:<7}  {content}")
    lines.append(rule)
    return README_HEAD + "\n".join(lines) + "\n"


def generate(folder, quiet=False):
    summaries = []
    for build in CASES:
        case = build()
        rows = case.write(folder)
        failures, total = verify_case(os.path.join(folder, case.name))
        if failures:
            raise SystemExit(f"{case.name}: {failures} of {total} results differ on reading back")
        summaries.append((case.name, len(case.hits), rows, len(case.records), case.content))
        if not quiet:
            decimated = sum(bool(vertex_plan(hit).decimated) for hit in case.hits)
            seconds = sum(bool(second_reads(hit)) for hit in case.hits)
            flagged = sum(bool(hit.decimate) for hit in case.hits)
            uses = sum(len(lines_needed(hit)) for hit in case.hits)
            print(f"{case.name:<10} {len(case.hits):4d} hits  {rows:4d} lines  "
                  f"{uses / rows:4.1f} hits a line  {len(case.records):2d} records  "
                  f"{flagged:4d} flagged  {decimated:4d} decimated  "
                  f"{seconds:4d} with second reads  "
                  f"{missing_pairs(case.hits):3d} pairs missing one line")
            if case.ties["normal"] or case.ties["texture"]:
                print(f"{'':<10} normal ties {case.ties['normal']} ({case.ties['even']} even, "
                      f"{case.ties['odd']} odd), texture near ties {case.ties['texture']}")
    with open(os.path.join(folder, "README.rst"), "w") as stream:
        stream.write(readme(summaries))


def listing(folder):
    found = set()
    for root, _, files in os.walk(folder):
        for name in files:
            found.add(os.path.relpath(os.path.join(root, name), folder))
    return found


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, quiet=True)
        expected = listing(scratch)
        present = listing(folder) if os.path.isdir(folder) else set()
        problems = [f"missing   {name}" for name in sorted(expected - present)]
        problems += [f"extra     {name}" for name in sorted(present - expected)]
        for name in sorted(expected & present):
            with open(os.path.join(scratch, name), "rb") as fresh, \
                 open(os.path.join(folder, name), "rb") as committed:
                if fresh.read() != committed.read():
                    problems.append(f"differs   {name}")
    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL  {len(problems)} files in {folder} do not match the generator")
        return 1
    print(f"PASS  {len(expected)} files in {folder} match the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=CASES_FOLDER, help="folder of the cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a scratch folder and compare with --out")
    arguments = parser.parse_args()

    if arguments.check:
        return check(arguments.out)
    generate(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
