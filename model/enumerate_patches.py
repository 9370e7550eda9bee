#!/usr/bin/env python3
# ----------------------------------------------------------------------
# enumerate_patches.py
# Worst-case evaluations, lines and reads per hit
# ----------------------------------------------------------------------

import sys
from collections import Counter

from mvr_model import Hit, PatchError, geometry, line_plan, vertex_plan

# ----------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------

EVALUATION_LIMIT = 12
BANK_READ_LIMIT  = 2
LEVELS           = range(6)


def micro_triangles(level):
    size = 1 << level
    for down in (0, 1):
        limit = size - 2 if down else size - 1
        for j in range(limit + 1):
            for i in range(limit - j + 1):
                yield i, j, down


def measure(hit):
    plan = vertex_plan(hit)
    shape = geometry(hit)
    reads, _ = line_plan(hit, shape)
    rows = [row for row in range(6) if (shape.row_any >> row) & 1]
    lowest = [(shape.row_lo >> (3 * row)) & 7 for row in rows]
    evaluations = bin(shape.fetch).count("1")
    return {
        "evaluations":             evaluations,
        "evaluations, decimated":  evaluations if plan.decimated else 0,
        "lines":                   len(reads),
        "reads in one bank":       max(Counter(read.bank for read in reads).values()),
        "second reads":            sum(read.second for read in reads),
        "rows spanned":            rows[-1] - rows[0] + 1,
        "fetched outside ring":    len(set(plan.fetched) - set(plan.ring)),
        "decimated vertices":      len(plan.decimated),
        "lowest columns":          lowest,
    }


def main():
    largest = {}
    failures = []
    histogram = Counter()
    lowest = Counter()
    total = 0

    for level in LEVELS:
        for i, j, down in micro_triangles(level):
            for decimate in range(8):
                hit = Hit(tag=0, slot=0, triangle=0, level=level, i=i, j=j, down=down,
                          decimate=decimate, u=0, v=0)
                total += 1
                try:
                    figures = measure(hit)
                except PatchError as error:
                    failures.append(str(error))
                    continue

                histogram[figures["evaluations"]] += 1
                lowest.update(figures.pop("lowest columns"))
                for name, value in figures.items():
                    if name not in largest or value > largest[name][0]:
                        largest[name] = (value, hit)

                if figures["evaluations"] > EVALUATION_LIMIT:
                    failures.append(f"{hit.describe()} needs {figures['evaluations']} evaluations")
                if figures["reads in one bank"] > BANK_READ_LIMIT:
                    failures.append(f"{hit.describe()} needs {figures['reads in one bank']} "
                                    "reads in one bank")

    # report
    print(f"hits enumerated    {total} (levels 0 to 5, both orientations, 8 decimation patterns)")
    for name, (value, hit) in largest.items():
        print(f"largest {name:<24} {value:>3}   for example {hit.describe()}")
    print("evaluations per hit  " + "  ".join(f"{count}: {histogram[count]}"
                                             for count in sorted(histogram)))

    # The geometry unit's lowest-column encoder has an arm for every
    # column. Column 4 as a row's lowest fetched entry is never reached,
    # which the coverage exclusion of that arm relies on.
    print("rows by lowest fetched column  " + "  ".join(f"{column}: {lowest[column]}"
                                                       for column in range(6)))
    if lowest[4]:
        failures.append(f"{lowest[4]} rows have column 4 as their lowest fetched entry")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"{len(failures)} hits break the limits of {EVALUATION_LIMIT} evaluations "
              f"and {BANK_READ_LIMIT} reads in one bank, leave the patch or start a row at column 4")
        return 1
    print(f"every hit needs at most {EVALUATION_LIMIT} evaluations and "
          f"{BANK_READ_LIMIT} reads in one bank, and fetches only inside the patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
