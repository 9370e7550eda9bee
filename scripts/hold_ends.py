#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_ends.py
# Sign-off hold ends under a bound, by kind
# ----------------------------------------------------------------------

import argparse
import glob
import os
import sys

KINDS = ("SRAM write data", "SRAM address", "SRAM other", "scan link", "port", "functional")


def kind(end, start):
    pin = end.rsplit("/", 1)[-1]
    if "u_macro/" in end:
        if pin.startswith("wd_in"):
            return "SRAM write data"
        if pin.startswith("addr_in"):
            return "SRAM address"
        return "SRAM other"
    if pin == "SI":
        return "scan link"
    if "/" not in end or "/" not in start:
        return "port"
    return "functional"


def main():
    parser = argparse.ArgumentParser(description="hold ends of a sign-off run under a bound, by kind")
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("--under-ps", type=float, default=6.0)
    args = parser.parse_args()

    tables = sorted(glob.glob(os.path.join(args.run, "timing", "*", "*", "sta.tsv")))
    if not tables:
        sys.exit(f"hold_ends: no timing/MODE/CORNER/sta.tsv under {args.run}")

    print(f"{'mode':6} {'corner':6} {'kind':16} {'ends':>5} {'worst (ps)':>10}")
    for table in tables:
        corner = os.path.basename(os.path.dirname(table))
        mode = os.path.basename(os.path.dirname(os.path.dirname(table)))
        found = {}
        rows = 0
        with open(table) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) < 7:
                    sys.exit(f"hold_ends: {table}:{number}: short slack line")
                rows += 1
                slack = float(fields[4]) * 1000.0
                if slack < args.under_ps:
                    found.setdefault(kind(fields[5], fields[6]), []).append(slack)
        if rows == 0:
            sys.exit(f"hold_ends: {table} holds no hold slack")
        if not found:
            print(f"{mode:6} {corner:6} {'none':16} {0:5d} {'':>10}")
        for name in KINDS:
            if name in found:
                print(f"{mode:6} {corner:6} {name:16} {len(found[name]):5d} {min(found[name]):10.2f}")


if __name__ == "__main__":
    main()
