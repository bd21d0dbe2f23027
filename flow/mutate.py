#!/usr/bin/env python3
"""Planted faults: draw them into a table, and run the checks that must catch them.

Each row of the table names a file, the original text of one line, an operator
from the fixed list below, and the check command that must fail on the mutant.
A row follows its line by text, so a moved line keeps its fault. A row whose
line can no longer be found stops the run, because a fault that cannot be
planted is never counted as caught.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

FIELDS = ["id", "file", "line", "text", "operator", "occurrence", "check", "note"]

# Fixed operator list: name -> (pattern, replacement)
OPERATORS = {
    "plus-minus":    (r"(?<=[\w\)\]] )\+(?= [\w\(])", "-"),
    "minus-plus":    (r"(?<=[\w\)\]] )-(?= [\w\(])", "+"),
    "lt-le":         (r"(?<=[\w\)\]] )<(?= [\w\(])", "<="),
    "le-lt":         (r"(?<=[\w\)\]] )<=(?= [\w\(\$])", "<"),
    "gt-ge":         (r"(?<=[\w\)\]] )>(?= [\w\(])", ">="),
    "ge-gt":         (r"(?<=[\w\)\]] )>=(?= [\w\(\$])", ">"),
    "eq-ne":         (r"==", "!="),
    "ne-eq":         (r"!=", "=="),
    "and-or":        (r"&&", "||"),
    "or-and":        (r"\|\|", "&&"),
    "bit-flip":      (r"1'b1", "1'b0"),
    "bit-set":       (r"1'b0", "1'b1"),
    "drop-not":      (r"!(?=[\w\(])", ""),
    "drop-invert":   (r"~(?=[\w\(])", ""),
    "const-plus-one": (r"(?<![\w'.])(\d+)(?![\w'.])", lambda m: str(int(m.group(1)) + 1)),
    "pin-move":      (r'SITE "([A-Z]+)(\d+)"', lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
    "iotype-swap":   (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "vccio-swap":    (r"LVCMOS33", "LVCMOS25"),
    "freq-halve":    (r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([\d.]+) MHZ",
                      lambda m: f'FREQUENCY {m.group(1)} "{m.group(2)}" {float(m.group(3)) / 2:g} MHZ'),
}


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as f:
        return list(csv.DictReader(f))


def write_table(path, rows):
    with open(path, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def apply(text, operator, occurrence):
    pattern, replacement = OPERATORS[operator]
    matches = list(re.finditer(pattern, text))
    if occurrence >= len(matches):
        return None
    m = matches[occurrence]
    new = replacement(m) if callable(replacement) else replacement
    return text[:m.start()] + new + text[m.end():]


def find_line(lines, row):
    wanted = row["text"].strip()
    hits = [i for i, line in enumerate(lines) if line.strip() == wanted]
    if not hits:
        return None
    target = int(row["line"]) - 1
    return min(hits, key=lambda i: abs(i - target))


def candidate_lines(path):
    with open(path) as f:
        lines = f.read().split("\n")
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if re.match(r"\s*(module|import|package|localparam|parameter|typedef|input|output|logic\s*\[)", line):
            continue
        for operator in OPERATORS:
            count = len(re.findall(OPERATORS[operator][0], line))
            for occurrence in range(count):
                yield number, line, operator, occurrence


def draw(args):
    rows = read_table(args.table)
    taken = {(r["file"], r["text"].strip(), r["operator"], r["occurrence"]) for r in rows}
    rng = random.Random(args.seed)
    pool = [(path, n, line, op, occ) for path in args.files for n, line, op, occ in candidate_lines(path)]
    pool = [p for p in pool if (p[0], p[2].strip(), p[3], str(p[4])) not in taken]
    if len(pool) < args.count:
        sys.exit(f"mutate: only {len(pool)} candidate lines in {args.files}")
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    for path, n, line, operator, occurrence in rng.sample(pool, args.count):
        rows.append({"id": next_id, "file": path, "line": n, "text": line.strip(), "operator": operator,
                     "occurrence": occurrence, "check": args.check, "note": ""})
        print(f"mutate: drew {next_id}: {path}:{n} {operator} #{occurrence}")
        next_id += 1
    write_table(args.table, rows)


def run(args):
    rows = read_table(args.table)
    if len(rows) < 3:
        sys.exit(f"mutate: {args.table} has {len(rows)} rows, at least three are required")
    if not any(r["file"].startswith(("constraints/", "flow/")) for r in rows):
        sys.exit("mutate: no row plants a fault in the constraints or flow settings")
    selected = [r for r in rows if not args.ids or r["id"] in args.ids]
    missed = 0
    equivalent = 0
    for row in selected:
        if row["note"].startswith("equivalent"):
            print(f"mutate: row {row['id']} is listed as equivalent ({row['note']}), not run")
            equivalent += 1
            continue
        work = os.path.join(args.work, f"m{row['id']}")
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(".", work, ignore=shutil.ignore_patterns(".git", "build", "__pycache__", "obj_dir"))
        path = os.path.join(work, row["file"])
        with open(path) as f:
            lines = f.read().split("\n")
        index = find_line(lines, row)
        if index is None:
            sys.exit(f"mutate: row {row['id']}: line not found in {row['file']}: {row['text']}")
        new = apply(lines[index], row["operator"], int(row["occurrence"]))
        if new is None or new == lines[index]:
            sys.exit(f"mutate: row {row['id']}: operator {row['operator']} does not apply to: {row['text']}")
        lines[index] = new
        with open(path, "w") as f:
            f.write("\n".join(lines))
        print(f"mutate: row {row['id']} {row['file']}:{index + 1} {row['operator']}: {new.strip()}")
        env = dict(os.environ, FF_BUILD=os.path.join(work, "build"))
        start = time.time()
        try:
            result = subprocess.run(row["check"], shell=True, cwd=work, env=env, timeout=args.timeout,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            caught = result.returncode != 0
            tail = result.stdout.strip().split("\n")[-3:]
        except subprocess.TimeoutExpired:
            caught = False
            tail = [f"check timed out after {args.timeout} s"]
        verdict = "caught" if caught else "MISSED"
        print(f"mutate: row {row['id']} {verdict} by '{row['check']}' in {time.time() - start:.0f} s")
        for line in tail:
            print(f"    {line}")
        missed += not caught
        if caught:
            shutil.rmtree(work, ignore_errors=True)
    caught_count = len(selected) - missed - equivalent
    if caught_count + missed == 0:
        sys.exit("mutate: no planted fault was run")
    print(f"mutate: {equivalent} listed as equivalent and not run")
    print(f"{caught_count} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    sub = parser.add_subparsers(dest="mode")
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--check", required=True)
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run")
    r.add_argument("--work", required=True)
    r.add_argument("--timeout", type=int, default=1200)
    r.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.mode == "draw":
        return draw(args)
    if args.mode == "run":
        return run(args)
    parser.error("mode draw or run")


if __name__ == "__main__":
    sys.exit(main())
