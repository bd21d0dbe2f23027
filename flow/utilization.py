#!/usr/bin/env python3
"""Print the packed utilization against the device and fail when it does not fit."""

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: utilization.py pack.json")
try:
    with open(sys.argv[1]) as f:
        usage = json.load(f)["utilization"]
except (OSError, ValueError, KeyError) as err:
    sys.exit(f"utilization: cannot read {sys.argv[1]}: {err}")
if not usage:
    sys.exit("utilization: empty utilization section")

over = []
print(f"{'resource':16s} {'used':>8s} {'device':>8s}  share")
for name, entry in sorted(usage.items()):
    if not entry["used"]:
        continue
    share = 100.0 * entry["used"] / entry["available"]
    print(f"{name:16s} {entry['used']:8d} {entry['available']:8d}  {share:5.1f}%")
    if entry["used"] > entry["available"]:
        over.append(name)
if over:
    # Exit 3 marks a design that packs but exceeds the device, apart from every other failure
    print("utilization: over the device in " + ", ".join(over))
    sys.exit(3)
