#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slack.py
# Stage slack against the open items list
# ----------------------------------------------------------------------

import re
import sys

# Usage: check_slack.py KEY LOG [PENDING]
# The stage log holds lines 'worst slack max X' and 'tns max Y' in ps.
# Negative slack passes only when KEY stands in the open items list.

if len(sys.argv) not in (3, 4):
    sys.exit("usage: check_slack.py KEY LOG [PENDING]")
key, log = sys.argv[1], sys.argv[2]
pending = sys.argv[3] if len(sys.argv) == 4 else "signoff/pending"

try:
    text = open(log).read()
except OSError as error:
    sys.exit(f"check_slack: cannot read {log}: {error}")

worst = re.findall(r"^worst slack max\s+(-?[0-9.]+)\s*$", text, re.M)
total = re.findall(r"^tns max\s+(-?[0-9.]+)\s*$", text, re.M)
if not worst or not total:
    sys.exit(f"check_slack: no 'worst slack max' or 'tns max' line in {log}")
worst = float(worst[-1])
total = float(total[-1])

listed = False
try:
    for line in open(pending):
        fields = line.split()
        if fields and fields[0] == key:
            listed = True
except FileNotFoundError:
    pass

print(f"{key}: worst setup slack {worst:.1f} ps, total {total:.1f} ps")
if worst < 0 and not listed:
    sys.exit(f"check_slack: {key} is negative and not listed in {pending}")
if worst >= 0 and listed:
    sys.exit(f"check_slack: {key} is met but still listed in {pending}; remove the row")
