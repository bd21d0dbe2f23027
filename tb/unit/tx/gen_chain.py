#!/usr/bin/env python3
"""Vectors for the sorter and transmitter chain: graded tracks in, frames at the pins out."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_sorter  # noqa: E402
import ref_tx  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    ref_tx.self_check()

    # The sorter vectors give the stimulus, then every slot gets its frames
    gen_sorter.write_case(args.case, args.seed, args.out, args.events)
    rng = random.Random(args.seed)
    events = gen_sorter.make_events(args.case, rng, args.events)
    with open(os.path.join(args.out, "frames.txt"), "w") as f:
        for ev in events:
            for link in (0, 1):
                if ev["has_info"]:
                    entries = ref_tx.buffer_entries(link, ev["event"], ev["info"], ev["tracks"])
                    words = ref_tx.frame_from_entries(link, entries)
                else:
                    words = ref_tx.nodata_frame(link, ev["event"])
                f.write("F %d %d %s\n" % (ev["s"], link, " ".join("%03x" % w for w in words)))
    print("chain vectors: %d events" % len(events))
    return 0


if __name__ == "__main__":
    sys.exit(main())
