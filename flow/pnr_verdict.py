#!/usr/bin/env python3
# Place-and-route verdict over seeds

import argparse
import json
import os
import re
import sys

CROSSING_SUMMARY = re.compile(r"crossings: (\d+) domain pairs with routed paths, (\d+) problems$")


def stale(folder, name):
    """A file older than the routed report is left from an earlier run of the folder."""
    routed = os.path.getmtime(os.path.join(folder, "report.json"))
    if os.path.getmtime(os.path.join(folder, name)) < routed:
        return [f"{name} is older than report.json"]
    return []


def read_lines(path):
    with open(path) as f:
        return [line.rstrip("\n") for line in f if line.strip()]


def check_status(folder):
    """Exit status of the whole seed flow as the Makefile recorded it."""
    lines = read_lines(os.path.join(folder, "pnr.exit"))
    if len(lines) != 1 or not lines[0].strip().isdigit():
        return "exit ?", [f"pnr.exit holds {lines!r}, not one exit status"]
    status = int(lines[0])
    return f"exit {status}", [] if status == 0 else [f"seed flow exited with status {status}"]


def check_setup(folder):
    with open(os.path.join(folder, "report.json")) as f:
        report = json.load(f)
    clocks = report.get("fmax")
    if not isinstance(clocks, dict) or not clocks:
        return "setup ?", ["report.json has no constrained clock"]
    problems, worst = [], None
    for clock, entry in sorted(clocks.items()):
        achieved, target = float(entry["achieved"]), float(entry["constraint"])
        print(f"    clock {clock:40s} {achieved:8.2f} MHz against {target:8.2f} MHz")
        if achieved < target:
            problems.append(f"clock {clock} reaches {achieved:.2f} MHz against {target:.2f} MHz")
        margin = achieved / target - 1.0
        worst = margin if worst is None else min(worst, margin)
    return f"setup {100.0 * worst:+.1f}%", problems


def check_hold(folder):
    lines = read_lines(os.path.join(folder, "hold.txt"))
    verdicts = [line for line in lines if line.startswith(("hold: PASS", "hold: FAIL"))]
    if verdicts == ["hold: PASS"] and lines[-1] == "hold: PASS":
        old = stale(folder, "hold.txt")
        return "hold " + ("stale" if old else "PASS"), old
    if not verdicts:
        return "hold ?", ["hold.txt ends without a verdict"]
    return "hold FAIL", [line for line in verdicts if line != "hold: PASS"] or ["hold.txt verdict is not last"]


def check_crossings(folder):
    lines = read_lines(os.path.join(folder, "crossings.txt"))
    summaries = [CROSSING_SUMMARY.match(line) for line in lines]
    summaries = [m for m in summaries if m]
    if len(summaries) != 1:
        return "crossings ?", [f"crossings.txt has {len(summaries)} summary lines, not one"]
    pairs, problems = int(summaries[0].group(1)), int(summaries[0].group(2))
    exceeded = [line.strip() for line in lines if "EXCEEDED" in line]
    if problems or exceeded:
        return f"crossings {problems} problems", exceeded + [f"crossing check reports {problems} problems"]
    old = stale(folder, "crossings.txt")
    return "crossings " + ("stale" if old else f"{pairs} pairs met"), old


def check_bitstream(folder):
    bitstream = os.path.join(folder, "ff_top.bit")
    if os.path.getsize(bitstream) == 0:
        return "bitstream empty", ["ff_top.bit is empty"]
    old = stale(folder, "ff_top.bit")
    return "bitstream " + ("stale" if old else "packed"), old


CHECKS = [check_status, check_setup, check_hold, check_crossings, check_bitstream]


def judge(folder):
    """Every check of one seed folder; a missing or unreadable file fails its check."""
    parts, problems = [], []
    for step in CHECKS:
        name = step.__name__.removeprefix("check_")
        try:
            part, found = step(folder)
        except FileNotFoundError as err:
            part, found = f"{name} missing", [f"{os.path.basename(err.filename)} is missing"]
        except (OSError, ValueError, KeyError, TypeError, ArithmeticError) as err:
            part, found = f"{name} ?", [f"cannot read: {err}"]
        parts.append(part)
        problems += found
    return parts, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder holding pnr-SEED for every seed")
    parser.add_argument("--committed", required=True, help="committed seed, which must pass")
    parser.add_argument("seeds", nargs="*", help="every seed of the release run, the committed one included; "
                        "without them only the committed seed is judged")
    parser.add_argument("--out", help="write the verdict table here as well")
    args = parser.parse_args()

    # Require the committed seed and three others in a release run
    seeds = args.seeds or [args.committed]
    failures = []
    if args.seeds:
        others = [seed for seed in seeds if seed != args.committed]
        if args.committed not in seeds:
            failures.append(f"committed seed {args.committed} is not among the seeds {' '.join(seeds)}")
        if len(set(others)) < 3:
            failures.append(f"{len(set(others))} seeds besides the committed one, at least three are needed")

    # Judge every seed and report all of them
    rows, passed = [], {}
    for seed in seeds:
        folder = os.path.join(args.build, f"pnr-{seed}")
        print(f"pnr verdict: seed {seed} in {folder}")
        parts, problems = judge(folder)
        passed[seed] = not problems
        for problem in problems:
            print(f"    {problem}")
        rows.append(f"  seed {seed:>4s}  {'PASS' if passed[seed] else 'FAIL'}  " + ", ".join(parts))

    # Require the committed seed and one other to pass
    if not passed.get(args.committed):
        failures.append(f"committed seed {args.committed} fails")
    if args.seeds:
        good = [seed for seed in seeds if seed != args.committed and passed[seed]]
        if not good:
            failures.append("no seed besides the committed one passes")

    lines = rows + [f"pnr verdict: FAIL: {failure}" for failure in failures]
    lines.append(f"pnr verdict: {'FAIL' if failures else 'PASS'}, "
                 f"{sum(passed.values())} of {len(seeds)} seeds pass")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as f:
            f.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
