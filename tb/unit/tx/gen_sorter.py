#!/usr/bin/env python3
"""Vectors for the track sorter testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ref_tx  # noqa: E402

PROC_SLOT = 108
BASE = 300            # processing cycle of E(0)
FIRST_ARRIVAL = 120   # earliest graded track after E
LAST_ARRIVAL = 279    # latest graded track after E
INFO_AT = 208
WRITE_DONE = 320
EVENT_OFFSET = 250    # event numbers wrap during every case


def track_word(rng, sector, grade_sum):
    word = rng.getrandbits(80)
    word &= ~(0x3 << 78) & ~(0xFF << 59)
    return word | sector << 78 | ((grade_sum >> 6) & 0xFF) << 59


def make_events(name, rng, count):
    events = []
    for s in range(count):
        if name == "random":
            n = rng.choice([0, 1, 5, 12, 17, 18, 22, 27, rng.randint(0, 27)])
            grades = lambda: rng.randint(-8192, 8128)
            sectors = lambda: rng.randrange(4)
        elif name == "ties":
            n = rng.randint(10, 27)
            grades = lambda: rng.choice([-3, 0, 0, 5, 5, 5])
            sectors = lambda: rng.randrange(4)
        elif name == "overflow":
            n = rng.choice([20, 25, 27, 12])
            heavy = s % 2
            grades = lambda: rng.randint(-200, 200)
            sectors = lambda heavy=heavy: (2 * heavy + rng.randrange(2)) if rng.random() < 0.8 else \
                (2 * (1 - heavy) + rng.randrange(2))
        elif name == "extremes":
            n = [0, 27, 0, 27, 1, 27, 17, 0][s % 8]
            grades = lambda: rng.choice([-8192, 8128, 0, -1])
            sectors = lambda: rng.choice([0, 0, 0, 1, 3])
        elif name == "reset":
            n = rng.randint(8, 27)
            grades = lambda: rng.randint(-900, 900)
            sectors = lambda: rng.randrange(4)
        elif name == "stale":
            n = rng.randint(3, 20)
            grades = lambda: rng.randint(-500, 500)
            sectors = lambda: rng.randrange(4)
        else:
            raise ValueError(name)
        orders = rng.sample(range(60), n)
        tracks = []
        for order in orders:
            sector, grade_sum = sectors(), grades()
            tracks.append({"order": order, "sector": sector, "grade_sum": grade_sum,
                           "word": track_word(rng, sector, grade_sum)})
        info = {"sector_empty": rng.getrandbits(4), "truncated": rng.getrandbits(1),
                "capped": rng.getrandbits(1), "not_fitted": rng.choice([0, 0, 1, 7, 63])}
        has_info = not (name == "stale" and s % 3 == 1)
        events.append({"s": s, "event": (s + EVENT_OFFSET) & 0xFF, "tracks": tracks,
                       "info": info, "has_info": has_info})
    return events


def schedule(events, same_phase, rng, late=False):
    """Give every track an input and a cycle, at most one per input every 8 cycles.

    With late set, tracks are placed as late as possible on an input grid that
    puts both inputs exactly at E + 279 in every other slot."""
    pending = []
    for ev in events:
        E = BASE + PROC_SLOT * ev["s"]
        rng.shuffle(ev["tracks"])
        for t in ev["tracks"]:
            pending.append([E + LAST_ARRIVAL, E + FIRST_ARRIVAL, ev, t])
    arrivals = []
    end = BASE + PROC_SLOT * len(events) + LAST_ARRIVAL
    phases = [0, 0] if same_phase else [0, 4]
    cycles = range(BASE, end + 1)
    if late:
        phases = [(BASE + LAST_ARRIVAL) % 8] * 2
        cycles = range(end, BASE - 1, -1)
    for cycle in cycles:
        for port in (0, 1):
            if (cycle - phases[port]) % 8:
                continue
            ready = [p for p in pending if p[1] <= cycle <= p[0]]
            if not ready:
                continue
            if late:
                pick = max(ready, key=lambda p: p[1])
            else:
                pick = min(ready, key=lambda p: p[0])
            pending.remove(pick)
            arrivals.append((cycle, port, pick[2], pick[3]))
        missed = [p for p in pending if (p[1] > cycle if late else p[0] < cycle)]
        if missed:
            raise RuntimeError("track schedule failed at cycle %d" % cycle)
    arrivals.sort(key=lambda a: (a[0], a[1]))
    return arrivals


def graded_hex(ev, t):
    value = ((ev["s"] & 3) << 6 | t["order"]) << 14 | (t["grade_sum"] & 0x3FFF)
    return "%026x" % (value << 80 | t["word"])


def info_hex(ev):
    i = ev["info"]
    value = ((ev["s"] & 3) << 8 | ev["event"]) << 4 | i["sector_empty"]
    value = ((value << 1 | i["truncated"]) << 1 | i["capped"]) << 6 | i["not_fitted"]
    return "%06x" % value


def write_case(name, seed, out, count):
    rng = random.Random(seed)
    events = make_events(name, rng, count)
    arrivals = schedule(events, name in ("random", "extremes"), rng, late=name == "extremes")
    os.makedirs(out, exist_ok=True)
    lines = []

    # Reset the sorter in slot 12, ending in the cycle of a track, so that the
    # first cycle after the reset carries a transfer. Everything that arrived
    # before the end is lost, and the summary of event 10 is lost with it.
    if name == "reset":
        E = BASE + PROC_SLOT * 12
        reset_end = min(c for c, p, _, _ in arrivals if p == 0 and c >= E + 40)
        reset_start = reset_end - 8
        lines.append((reset_start, "R %d 1 0" % reset_start))
        lines.append((reset_end, "R %d 0 0" % reset_end))
        for ev in events:
            info_at = BASE + PROC_SLOT * ev["s"] + INFO_AT
            sorted_at = BASE + PROC_SLOT * ev["s"] + 282
            if info_at < reset_end and sorted_at >= reset_start:
                ev["has_info"] = False
                ev["lost"] = True
        kept = []
        for arrival in arrivals:
            cycle, _, ev, t = arrival
            sorted_at = BASE + PROC_SLOT * ev["s"] + 282
            if cycle < reset_end and sorted_at >= reset_start:
                ev["tracks"].remove(t)
                lines.append((cycle, "T %d %d %s" % (cycle, arrival[1], graded_hex(ev, t))))
            else:
                kept.append(arrival)
        arrivals = kept
        print("reset from %d to %d" % (reset_start, reset_end))

    for cycle, port, ev, t in arrivals:
        lines.append((cycle, "T %d %d %s" % (cycle, port, graded_hex(ev, t))))
    for ev in events:
        if ev["has_info"] or ev.get("lost"):
            cycle = BASE + PROC_SLOT * ev["s"] + INFO_AT
            lines.append((cycle, "I %d 0 %s" % (cycle, info_hex(ev))))
    lines.sort(key=lambda x: x[0])
    with open(os.path.join(out, "stimulus.txt"), "w") as f:
        for _, line in lines:
            f.write(line + "\n")

    totals = {"event": 0, "drop": 0, "move01": 0, "move10": 0, "lost": 0, "stale": 0,
              "sent0": 0, "sent1": 0}
    with open(os.path.join(out, "expect.txt"), "w") as f:
        for ev in events:
            if not ev["has_info"]:
                # The tracks are found and discarded when the bank is next used.
                if ev["tracks"] and ev["s"] + 2 < len(events) and not ev.get("lost"):
                    totals["stale"] += 1
                continue
            E = BASE + PROC_SLOT * ev["s"]
            f.write("E %d %d %d\n" % (ev["event"], E + WRITE_DONE, len(ev["tracks"])))
            for link in (0, 1):
                entries = ref_tx.buffer_entries(link, ev["event"], ev["info"], ev["tracks"])
                for k, entry in enumerate(entries):
                    f.write("X %d %d %020x\n" % (link, k, entry))
            final, moved, dropped = ref_tx.allocate(ev["tracks"])
            totals["event"] += 1
            totals["drop"] += dropped
            totals["move01"] += moved[0]
            totals["move10"] += moved[1]
            totals["sent0"] += len(final[0])
            totals["sent1"] += len(final[1])
        f.write("C %d %d %d %d %d %d %d %d\n" % tuple(totals[k] for k in
                ("event", "drop", "move01", "move10", "lost", "stale", "sent0", "sent1")))
    print("case %s: %d events, %d tracks, moved %d/%d, stale %d" % (
        name, len(events), len(arrivals), totals["move01"], totals["move10"], totals["stale"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=24)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    ref_tx.self_check()
    write_case(args.case, args.seed, args.out, args.events)
    return 0


if __name__ == "__main__":
    sys.exit(main())
