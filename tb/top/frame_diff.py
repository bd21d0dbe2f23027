#!/usr/bin/env python3
"""Decode expected and received output frames of a top-level case side by side."""

import argparse
import json
import os
import sys

TRACK_FIELDS = [("sector", 2), ("cls", 2), ("mask", 6), ("flags", 3), ("grade", 8), ("chi2", 4),
                ("rinv", 15), ("phi_ref", 15), ("tanl", 13), ("z0", 12)]


def read_words(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip()]


def frame(words, slot):
    return words[slot * 144:(slot + 1) * 144]


def header(words):
    return {
        "link": words[1] >> 9, "nodata": (words[1] >> 8) & 1, "event": words[1] & 0xFF,
        "sector_empty": f"{words[2] >> 6:04b}", "tracks": words[2] & 0x3F,
        "truncated": words[3] >> 9, "not_fitted_any": (words[3] >> 8) & 1,
        "dropped_any": (words[3] >> 7) & 1, "capped_any": (words[3] >> 6) & 1,
        "not_fitted": words[3] & 0x3F,
    }


def tracks(words):
    result = []
    for t in range(17):
        value = 0
        for w in words[4 + 8 * t:12 + 8 * t]:
            value = (value << 10) | w
        if value == 0:
            continue
        fields = {}
        shift = 80
        for name, width in TRACK_FIELDS:
            shift -= width
            fields[name] = (value >> shift) & ((1 << width) - 1)
        result.append((value, fields))
    return result


def show(fields):
    return " ".join(f"{name}={fields[name]}" for name, _ in TRACK_FIELDS)


def compare_parts(folder, slots):
    """Compare the parts that the engines took with the model's trace."""
    model = {}
    with open(os.path.join(folder, "trace.jsonl")) as f:
        for line in f:
            record = json.loads(line)
            model[record["slot"]] = [(p[0], p[1], p[2], p[3], int(p[4], 16), p[5]) for p in record.get("parts", [])]
    design = {}
    with open(os.path.join(folder, "got_parts.txt")) as f:
        for line in f:
            v = line.split()
            design.setdefault(int(v[0]), []).append(
                (int(v[1]), int(v[2]), int(v[3]), int(v[4]), int(v[5], 16), int(v[6])))
    for slot in slots:
        want = sorted(model.get(slot, []))
        got = sorted(design.get(slot, []))
        first = next((i for i, (a, b) in enumerate(zip(want, got)) if a != b), min(len(want), len(got)))
        print(f"slot {slot}: model {len(want)} parts, design {len(got)} parts")
        if want == got:
            continue
        print("  (engine, order, first_seed, num_seeds, seed_mask, last_tests)")
        for i in range(first, min(first + 4, max(len(want), len(got)))):
            a = want[i] if i < len(want) else None
            b = got[i] if i < len(got) else None
            print(f"  model  {a}\n  design {b}")


def compare_graded(folder, slots):
    """Compare the graded tracks at the sorter input with the model's trace."""
    model = {}
    with open(os.path.join(folder, "trace.jsonl")) as f:
        for line in f:
            record = json.loads(line)
            model[record["slot"]] = {(g["order"], g["grade_sum"], int(g["word"], 16))
                                     for g in record.get("graded", [])}
    design = {}
    with open(os.path.join(folder, "got_graded.txt")) as f:
        for line in f:
            v = line.split()
            grade = int(v[3])
            design.setdefault(int(v[0]), set()).add((int(v[2]), grade, int(v[4], 16)))
    for slot in slots:
        want = model.get(slot, set())
        got = design.get(slot, set())
        print(f"slot {slot}: model {len(want)} graded tracks, design {len(got)}")
        for order, grade, word in sorted(want - got):
            print(f"  - order {order} grade_sum {grade} word {word:020X}")
        for order, grade, word in sorted(got - want):
            print(f"  + order {order} grade_sum {grade} word {word:020X}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vectors", help="vector folder with outJ.hex and gotJ.hex")
    parser.add_argument("slots", type=int, nargs="+")
    parser.add_argument("--parts", action="store_true", help="compare the work parts with trace.jsonl")
    parser.add_argument("--graded", action="store_true", help="compare the graded tracks with trace.jsonl")
    args = parser.parse_args()
    if args.parts:
        compare_parts(args.vectors, args.slots)
        return
    if args.graded:
        compare_graded(args.vectors, args.slots)
        return
    for j in range(2):
        for name in (f"out{j}.hex", f"got{j}.hex"):
            if not os.path.exists(os.path.join(args.vectors, name)):
                sys.exit(f"missing {name} in {args.vectors}")
    for slot in args.slots:
        for j in range(2):
            want = frame(read_words(os.path.join(args.vectors, f"out{j}.hex")), slot)
            got = frame(read_words(os.path.join(args.vectors, f"got{j}.hex")), slot)
            print(f"slot {slot} link {j}")
            print(f"  expected {header(want)}")
            print(f"  received {header(got)}")
            want_tracks = tracks(want)
            got_tracks = tracks(got)
            got_values = {value for value, _ in got_tracks}
            want_values = {value for value, _ in want_tracks}
            for value, fields in want_tracks:
                mark = " " if value in got_values else "-"
                print(f"  {mark} {show(fields)}")
            for value, fields in got_tracks:
                if value not in want_values:
                    print(f"  + {show(fields)}")


if __name__ == "__main__":
    main()
