#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 reports: utilization, clocks and worst paths."""

import argparse
import json
import os
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "IDDRX2F", "ODDRX1F", "TRELLIS_IO", "DCCA"]


def load(path):
    try:
        with open(path) as f:
            report = json.load(f)
    except (OSError, ValueError) as err:
        sys.exit(f"report: cannot read {path}: {err}")
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            sys.exit(f"report: {path} has no {section} section")
    return report


def clock_rows(report):
    rows = []
    for clock, entry in sorted(report["fmax"].items()):
        achieved, target = entry["achieved"], entry["constraint"]
        rows.append((clock, achieved, target, achieved >= target))
    return rows


def path_summary(path):
    delays = [step["delay"] for step in path["path"]]
    logic = sum(1 for step in path["path"] if step["type"] == "logic")
    first = path["path"][0]["from"]["cell"] if path["path"] else "?"
    last = path["path"][-1]["to"]["cell"] if path["path"] else "?"
    return f"{path['from']} -> {path['to']}: {sum(delays):.2f} ns, {logic} logic steps, {first} -> {last}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--ooc", action="store_true", help="several seeds of one unit")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--out", help="write the summary here as well")
    args = parser.parse_args()

    lines = []
    failed = False
    for path in args.reports:
        report = load(path)
        name = os.path.basename(path)
        rows = clock_rows(report)
        if not rows:
            sys.exit(f"report: {path} has no constrained clock")
        lines.append(f"{name}:")
        for clock, achieved, target, met in rows:
            lines.append(f"  clock {clock:40s} {achieved:8.2f} MHz against {target:8.2f} MHz  {'met' if met else 'MISSED'}")
            failed |= not met
        if not args.ooc or path == args.reports[0]:
            for resource in RESOURCES:
                entry = report["utilization"].get(resource)
                if entry and entry["used"]:
                    share = 100.0 * entry["used"] / entry["available"]
                    lines.append(f"  {resource:14s} {entry['used']:7d} of {entry['available']:7d}  {share:5.1f}%")
        for crit in report["critical_paths"][:args.paths]:
            lines.append("  path " + path_summary(crit))

    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as f:
            f.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
