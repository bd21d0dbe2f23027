#!/usr/bin/env python3
"""Tree scorer reference and vector writer for the scorer testbench."""

import argparse
import os
import random
import sys

TREES = 64
NODES = 31
LEAVES = 32

# fitres_t fields, most significant first
FITRES_FIELDS = [
    ("slot_tag", 2), ("order", 6), ("sector", 2), ("cls", 2), ("flags", 3),
    ("mask", 6), ("rinv", 15), ("phi_ref", 15), ("tanl", 13), ("z0", 12),
    ("chi2_code", 4),
] + [("feature%d" % f, 16) for f in range(7, -1, -1)]

TRACK_FIELDS = [
    ("sector", 2), ("cls", 2), ("mask", 6), ("flags", 3), ("grade", 8),
    ("chi2_code", 4), ("rinv", 15), ("phi_ref", 15), ("tanl", 13), ("z0", 12),
]


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def walk(features, nodes):
    """Leaf index reached by one tree."""
    i = 0
    for d in range(5):
        f, threshold = nodes[(1 << d) - 1 + i]
        go_right = (features[f] >> 1) >= threshold
        i = 2 * i + int(go_right)
    return i


def score(features, forest):
    """Grade sum of one track: features are signed ints, forest a list of (nodes, leaves)."""
    return sum(leaves[walk(features, nodes)] for nodes, leaves in forest)


def graded_word(res, grade_sum):
    track = dict(res)
    track["grade"] = grade_sum >> 6
    word = pack(TRACK_FIELDS, track)
    return (((res["slot_tag"] << 6 | res["order"]) << 14 | (grade_sum & 0x3FFF)) << 80) | word


def table_writes(forest, rng):
    """Bus writes (offset, data) for a forest, with junk in every ignored bit."""
    writes = []
    for t, (nodes, leaves) in enumerate(forest):
        for n, (f, threshold) in enumerate(nodes):
            junk = rng.getrandbits(13) << 19
            data = junk | (f << 16) | rng.getrandbits(1) << 15 | (threshold & 0x7FFF)
            writes.append((64 * t + n, data))
        writes.append((64 * t + 31, rng.getrandbits(32)))
        for j, value in enumerate(leaves):
            writes.append((64 * t + 32 + j, rng.getrandbits(24) << 8 | (value & 0xFF)))
    for _ in range(64):
        writes.append((rng.randrange(0x1000, 0x10000), rng.getrandbits(32)))
    rng.shuffle(writes)
    return writes


def random_forest(rng, threshold_range, leaf_range):
    forest = []
    for _ in range(TREES):
        nodes = [(rng.randrange(8), rng.randint(*threshold_range)) for _ in range(NODES)]
        leaves = [rng.randint(*leaf_range) for _ in range(LEAVES)]
        forest.append((nodes, leaves))
    return forest


def random_track(rng, feature_choice):
    res = {name: rng.getrandbits(width) for name, width in FITRES_FIELDS}
    features = [feature_choice() for _ in range(8)]
    for f in range(8):
        res["feature%d" % f] = features[f] & 0xFFFF
    return res, features


CASES = ["random", "ties", "extreme_max", "extreme_min", "gaps", "reset"]


def make_case(name, seed):
    rng = random.Random(seed)
    gap = lambda: 8
    tracks = 200
    if name == "random":
        forest = random_forest(rng, (-16384, 16383), (-128, 127))
        feature = lambda: rng.randint(-32768, 32767)
    elif name == "ties":
        forest = random_forest(rng, (-2, 2), (-128, 127))
        feature = lambda: rng.randint(-6, 5)
    elif name == "extreme_max":
        forest = random_forest(rng, (-16384, 16383), (127, 127))
        for nodes, _ in forest:
            for n in range(NODES):
                nodes[n] = (nodes[n][0], rng.choice([-16384, 16383]))
        feature = lambda: rng.choice([-32768, 32767, 32766, -32767])
    elif name == "extreme_min":
        forest = random_forest(rng, (-16384, 16383), (-128, -128))
        feature = lambda: rng.choice([-32768, 32767])
    elif name in ("gaps", "reset"):
        forest = random_forest(rng, (-300, 300), (-128, 127))
        feature = lambda: rng.randint(-700, 700)
        gap = lambda: rng.choice([8, 8, 9, 13, 16, 17, 40])
    else:
        raise ValueError(name)

    writes = table_writes(forest, rng)
    stimulus = []
    expected = []
    for _ in range(tracks):
        res, features = random_track(rng, feature)
        grade_sum = score(features, forest)
        stimulus.append((gap(), pack(FITRES_FIELDS, res)))
        expected.append(graded_word(res, grade_sum))
    return writes, stimulus, expected


def write_case(name, seed, out):
    os.makedirs(out, exist_ok=True)
    writes, stimulus, expected = make_case(name, seed)
    with open(os.path.join(out, "reset.txt"), "w") as f:
        # Reset with tracks in flight, then send a track in the first cycle after
        if name == "reset":
            f.write("60 5\n120 1\n170 3\n")
    with open(os.path.join(out, "tables.hex"), "w") as f:
        for offset, data in writes:
            f.write("%04x %08x\n" % (offset, data))
    with open(os.path.join(out, "tracks.hex"), "w") as f:
        for gap, word in stimulus:
            f.write("%02x %052x\n" % (gap, word))
    with open(os.path.join(out, "expect.hex"), "w") as f:
        for word in expected:
            f.write("%026x\n" % word)
    print("case %s: %d table writes, %d tracks" % (name, len(writes), len(stimulus)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    write_case(args.case, args.seed, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
