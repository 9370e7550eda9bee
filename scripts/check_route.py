#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py
# Routed slack and router violations against open items
# ----------------------------------------------------------------------

import re
import sys

# Usage: check_route.py STAGE LOG [PENDING]
# The stage log holds 'STAGE: setup_wns_slow X', 'STAGE: hold_wns_fast X'
# (ps, 0.0 when met) and 'STAGE: N violations after detailed routing'.

if len(sys.argv) not in (3, 4):
    sys.exit("usage: check_route.py STAGE LOG [PENDING]")
stage, log = sys.argv[1], sys.argv[2]
pending = sys.argv[3] if len(sys.argv) == 4 else "signoff/pending"

try:
    text = open(log).read()
except OSError as error:
    sys.exit(f"check_route: cannot read {log}: {error}")


def figure(name):
    found = re.findall(rf"^{stage}: {name}\s+(-?[0-9.]+)\s*$", text, re.M)
    if not found:
        sys.exit(f"check_route: no '{stage}: {name}' line in {log}")
    return float(found[-1])


setup = figure("setup_wns_slow")
hold = min(figure("hold_wns_slow"), figure("hold_wns_fast"))
found = re.findall(rf"^{stage}: (\d+) violations after detailed routing\b.*$", text, re.M)
if not found:
    sys.exit(f"check_route: no router violation count in {log}")
violations = int(found[-1])

listed = set()
try:
    for line in open(pending):
        fields = line.split()
        if fields:
            listed.add(fields[0])
except FileNotFoundError:
    pass

misses = []
for key, bad in (("routed_setup_slack", setup < 0),
                 ("routed_hold_slack", hold < 0),
                 ("router_violations", violations > 0)):
    if bad and key not in listed:
        misses.append(f"{key} fails and is not listed in {pending}")
    if not bad and key in listed:
        misses.append(f"{key} is met but still listed in {pending}; remove the row")

print(f"{stage}: setup WNS {setup:.1f} ps at SS, hold WNS {hold:.1f} ps, {violations} router violations")
if misses:
    sys.exit("check_route: " + "; ".join(misses))
