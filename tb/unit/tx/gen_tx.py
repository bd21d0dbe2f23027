#!/usr/bin/env python3
"""Vectors for the output link transmitter testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ref_tx  # noqa: E402

FIRST_EVENT = 253     # event of the first frame checked, so that the numbers wrap
SCENARIOS = ["normal", "normal", "nomark", "old", "normal", "changed", "normal", "reset",
             "normal", "normal", "empty", "full", "normal", "old", "normal", "normal"]
CODES = {"normal": 0, "nomark": 1, "old": 2, "changed": 3, "reset": 4, "empty": 0, "full": 0}


def entries_for(rng, link, event, scenario):
    info = {"sector_empty": rng.getrandbits(4), "truncated": rng.getrandbits(1),
            "capped": rng.getrandbits(1), "not_fitted": rng.getrandbits(6)}
    if scenario == "empty":
        count = 0
    elif scenario == "full":
        count = 17
    else:
        count = rng.randint(1, 17)
    head = ref_tx.header(link, event, info, rng.randint(0, 27), rng.getrandbits(1))
    return [head] + [rng.getrandbits(80) for _ in range(count)] + [0] * (17 - count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    ref_tx.self_check()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "tx.txt"), "w") as f:
        for index, scenario in enumerate(SCENARIOS):
            event = (FIRST_EVENT + index) & 0xFF
            f.write("S %d %d %d\n" % (index, event, CODES[scenario]))
            for link in (0, 1):
                entries = entries_for(rng, link, event, scenario)
                for k, entry in enumerate(entries):
                    f.write("X %d %d %020x\n" % (link, k, entry))
                if scenario in ("nomark", "old"):
                    words = ref_tx.nodata_frame(link, event)
                else:
                    words = ref_tx.frame_from_entries(link, entries)
                f.write("F %d %s\n" % (link, " ".join("%03x" % w for w in words)))
    print("tx vectors: %d events" % len(SCENARIOS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
