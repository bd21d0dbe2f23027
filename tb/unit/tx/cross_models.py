#!/usr/bin/env python3
"""Compare the allocation and frame reference with the bit-exact model."""

import os
import random
import sys
from types import SimpleNamespace

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.abspath(os.path.join(here, "..", "..", "..")))

import gen_sorter  # noqa: E402
import ref_tx  # noqa: E402
from models.ff import formats  # noqa: E402
from models.ff.bitexact import output  # noqa: E402


def main():
    mismatches = 0
    events = 0
    for case in ("random", "ties", "overflow", "extremes"):
        rng = random.Random(21)
        for ev in gen_sorter.make_events(case, rng, 40):
            tracks = ev["tracks"]
            events += 1
            final, _, dropped = ref_tx.allocate(tracks)
            items = [SimpleNamespace(sector=t["sector"], grade_sum=t["grade_sum"], order=t["order"],
                                     track=formats.Track.unpack(t["word"])) for t in tracks]
            links, model_dropped = output.allocate(items)
            for link in (0, 1):
                ours = [t["order"] for t in final[link]]
                theirs = [t.order for t in links[link]]
                if ours != theirs:
                    mismatches += 1
                    print("%s event %d link %d: reference %s, model %s" % (case, ev["event"], link, ours, theirs))
            if dropped != len(model_dropped):
                mismatches += 1
                print("%s event %d: dropped %d, model %d" % (case, ev["event"], dropped, len(model_dropped)))

            # Frames of both links, word by word
            info = ev["info"]
            summary = {"truncated": info["truncated"], "not_fitted": info["not_fitted"],
                       "dropped": dropped, "capped": info["capped"]}
            model_frames = output.event_frames(ev["event"], info["sector_empty"], links, summary)
            for link in (0, 1):
                ours = ref_tx.frame_from_entries(link, ref_tx.buffer_entries(link, ev["event"], info, tracks))
                diff = [w for w in range(144) if ours[w] != model_frames[link][w]]
                if diff:
                    mismatches += 1
                    if mismatches < 6:
                        w = diff[0]
                        print("%s event %d link %d: frame words %s differ, word %d reference %03x model %03x"
                              % (case, ev["event"], link, diff[:4], w, ours[w], model_frames[link][w]))
            for link in (0, 1):
                if ref_tx.nodata_frame(link, ev["event"]) != formats.nodata_frame(link, ev["event"]):
                    mismatches += 1
                    print("nodata frame of link %d event %d differs" % (link, ev["event"]))
    print("cross check with models.ff.bitexact.output: %d events, %d mismatches" % (events, mismatches))
    return 1 if mismatches or events == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
