#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_sources.py
# Bump feed points on the M9 straps for IR analysis
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Each rail has a bump every 51.2 um along the die in three rows 50 um
# apart, and the two rails' bumps alternate. A bump's 16 um pad lands on
# every strap of its rail that lies wholly under it, at three points.
BUMP_PITCH  = 51.2
FIRST_BUMP  = {"VDD": 25.6, "VSS": 51.2}
BUMP_ROWS   = (31.675, 81.675, 131.675)
PAD_HALF    = 8.0
POINT_STEPS = (-6.0, 0.0, 6.0)


def m9_straps(path):
    straps = {}
    net = None
    units = 1000
    section = False
    try:
        source = open(path)
    except OSError as error:
        sys.exit(f"ir_sources: {error}")
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("SPECIALNETS"):
            section = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not section:
            continue
        name = re.match(r"\s*- (\S+)", line)
        if name:
            net = name.group(1)
        shape = re.search(r"\bM9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\d+) \)", line)
        if shape and net:
            width, x, bottom, x_end, top = shape.groups()
            if x_end not in ("*", x):
                sys.exit(f"ir_sources: an M9 strap of {net} is not vertical: {line.strip()}")
            width, x, bottom, top = (int(value) / units for value in (width, x, bottom, top))
            straps.setdefault(net, set()).add((x, width, bottom, top))
    return straps


def main():
    parser = argparse.ArgumentParser(description="feed points for the sign-off IR check")
    parser.add_argument("def_file")
    args = parser.parse_args()

    straps = m9_straps(args.def_file)
    if set(straps) != set(FIRST_BUMP):
        sys.exit(f"ir_sources: M9 straps found for {sorted(straps)}, expected {sorted(FIRST_BUMP)}")

    print("# Written by scripts/ir_sources.py from the final DEF")
    for net, first in FIRST_BUMP.items():
        right = max(x for x, _, _, _ in straps[net])
        print(f"sources.{net} = [")
        bump = first
        while bump <= right:
            for x, width, bottom, top in sorted(straps[net]):
                if abs(x - bump) + width / 2 > PAD_HALF:
                    continue
                points = [(x, row + step) for row in BUMP_ROWS for step in POINT_STEPS]
                if any(not bottom <= y <= top for _, y in points):
                    sys.exit(f"ir_sources: a feed point leaves the {net} strap at x {x}")
                print("    " + ", ".join(f'["M9", {px:6.2f}, {py:7.3f}]' for px, py in points) + ",")
            bump += BUMP_PITCH
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
