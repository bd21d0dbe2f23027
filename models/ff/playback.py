# Playback loop and its expected events

import os

import numpy as np

from . import directed
from . import generator as gen
from .formats import build_link_frame

# Schedule in processing cycles, with E(s) of slot s at 108 s
PROC_SLOT = 108
FETCH_CYCLES = 582 * 90 / 150      # one event fetch of 582 SRAM cycles
READY_LIMIT = 3.95e-6 * 90e6       # a fetched event is ready at most 3.95 us after its request
ANSWER_LIMIT = 24                  # an SRAM register request is executed within 24 cycles
IDLE_LIMIT = 4                     # play_active falls within 4 cycles of an idle write
ITEM_LIMIT = 24                    # a link word reaches the event builder by the close deadline
FRAME_DONE = 157                   # a played frame reaches the event builder complete
MARGIN = 2

MODES = ("idle", "playback")
CUTS = ("candidate", "any")
FIELD_COUNTS = {"play_loop": 1, "sram_mode": 4}
KINDS = ("random",)
UNMODELLED = {"skew", "clock_stop", "reset", "crc_error", "link_off", "wrong_event", "write_reset",
              "align_after"}
MAX_STUBS = 70
MAX_CANDIDATE_STUBS = 24


def random_event(rng, number, spec):
    """Random candidates per link, spec["candidates"] and spec["stubs"] give the ranges."""
    low, high = spec.get("candidates", [1, 6])
    stub_low, stub_high = spec.get("stubs", [8, MAX_STUBS])
    event = gen.Event(number=number, sectors=[])
    ident = 0
    for sector in range(4):
        count = int(rng.integers(low, high + 1))
        limit = min(MAX_STUBS, (141 - count) // 2)
        target = min(limit, int(rng.integers(stub_low, stub_high + 1)))

        # Start from one or two stubs per inner layer and one per outer layer
        layers = [[int(rng.integers(1, 3)) for _ in range(3)] + [1, 1, 1] for _ in range(count)]
        total = sum(map(sum, layers))

        # Fill the outer layers up to the target
        while total < target and any(sum(c) < MAX_CANDIDATE_STUBS for c in layers):
            cand = layers[int(rng.integers(count))]
            if sum(cand) < MAX_CANDIDATE_STUBS:
                cand[3 + int(rng.integers(3))] += 1
                total += 1

        candidates = []
        for counts in layers:
            track, cand = directed.counts_candidate(rng, sector, ident, counts)
            event.tracks.append(track)
            candidates.append(cand)
            ident += 1
        event.sectors.append(candidates)
    return event


def make_event(kind, rng, number, spec=None):
    if kind == "random":
        return random_event(rng, number, spec or {})
    raise ValueError(f"unknown event kind {kind!r}")


def any_event(kind, rng, number, spec):
    if kind in KINDS:
        return make_event(kind, rng, number, spec)
    return directed.make_event(kind, rng, number, spec)


def sram_words(loop):
    """SRAM words of the loop, each link word under an input capture tag."""
    words = []
    for index, frames in enumerate(loop):
        for link, frame in enumerate(frames):
            count = (4 * index + link) % 8
            for position, word in enumerate(frame):
                tag = (int(position == 0) << 11) | (count << 8) | position
                words.append((tag << 24) | word)
    return words


def switch_windows(actions, slots):
    """Earliest and latest cycle at which play_active changes for each sram_mode action."""
    windows = []
    for key, args in actions:
        if key != "sram_mode":
            continue
        slot, cycle, mode, cut = int(args[0]), int(args[1]), args[2], args[3]
        if not 0 <= slot < slots or not 0 <= cycle < PROC_SLOT:
            raise ValueError(f"sram_mode {slot} {cycle}: slot or cycle out of range")
        if mode not in MODES or cut not in CUTS:
            raise ValueError(f"sram_mode: mode {mode!r} or cut {cut!r} unknown")

        # The bench presents the write after the edge of its cycle, so it is taken one edge later
        taken = PROC_SLOT * slot + cycle + 1
        if mode == "playback":
            first = taken + FETCH_CYCLES - MARGIN
            last = taken + ANSWER_LIMIT + READY_LIMIT + 1 + MARGIN
        else:
            first = taken + 1 - MARGIN
            last = taken + ANSWER_LIMIT + IDLE_LIMIT + 1 + MARGIN
        windows.append((int(np.floor(first)), int(np.ceil(last)), mode == "playback"))
    windows.sort()
    for (_, last, on), (first, _, next_on) in zip(windows, windows[1:]):
        if last >= first or on == next_on:
            raise ValueError("sram_mode actions must alternate playback and idle, apart in time")
    if windows and not windows[0][2]:
        raise ValueError("the first sram_mode action must start playback")
    return windows


def sources(switches, numbers, accepted, latency, loop_length):
    """Source of every event for one set of switch times: live, missing or loop index."""
    slots = len(numbers)

    def active(t):
        state = False
        for when, on in switches:
            if when <= t:
                state = on
        return state

    def active_during(first, last):
        if active(first):
            return True
        return any(on and first < when <= last for when, on in switches)

    # Request an event at position 0 of every fourth accepted slot while play_active is high
    played = {}
    taken = 0
    for slot in range(slots):
        start = PROC_SLOT * slot
        if numbers[slot] % 4 != 0 or not accepted[slot] or not active(start):
            continue
        complete = not any(not on and start < when <= start + FRAME_DONE for when, on in switches)
        if complete and slot + 2 < slots:
            played[slot + 2] = taken % loop_length
        taken += 1

    # Take a live frame only when playback is off from its header to its end
    result = []
    for slot in range(slots):
        header = PROC_SLOT * (slot - 1) + latency
        end = PROC_SLOT * slot + latency
        if slot in played:
            result.append(played[slot])
        elif not active_during(header, end):
            result.append("live")
        else:
            result.append("missing")
    return result


def plan(actions, numbers, accepted, loop_length):
    """Every outcome that the documented timing allows, per slot."""
    windows = switch_windows(actions, len(numbers))
    if not windows:
        return [{"live"} for _ in numbers]
    if loop_length <= 0:
        raise ValueError("sram_mode actions need a play_loop")

    # Refuse a request on the first or last accepted boundary, which the documents leave open
    for slot in range(1, len(numbers)):
        if accepted[slot] != accepted[slot - 1] and numbers[slot] % 4 == 0:
            raise ValueError(f"slot {slot}: a playback request meets a run start or stop")

    outcomes = [set() for _ in numbers]
    grids = [list(range(first, last + 1)) for first, last, _ in windows]
    for latency in range(ITEM_LIMIT + 1):
        index = [0] * len(windows)
        while True:
            switches = [(grids[i][index[i]], windows[i][2]) for i in range(len(windows))]
            for slot, source in enumerate(sources(switches, numbers, accepted, latency, loop_length)):
                outcomes[slot].add(source)

            # Step through every combination of switch times
            i = 0
            while i < len(windows):
                index[i] += 1
                if index[i] < len(grids[i]):
                    break
                index[i] = 0
                i += 1
            if i == len(windows):
                break
    return outcomes


class Playback:
    """Loop events and the sectors of every slot that playback touches."""

    def __init__(self, case, actions, plans, numbers, folder):
        loops = [args for key, args in actions if key == "play_loop"]
        modes = [args for key, args in actions if key == "sram_mode"]
        self.active = bool(loops or modes)
        self.outcomes = None
        if not self.active:
            return
        if len(loops) != 1:
            raise ValueError("a playback case needs exactly one play_loop")
        others = {key for key, _ in actions} & UNMODELLED
        if others:
            raise ValueError(f"playback cases do not model {sorted(others)}")

        # Build the loop from its own events
        specs = case.get("loop", [])
        if len(specs) != int(loops[0][0]) or not 1 <= len(specs) <= 3640:
            raise ValueError("play_loop must name the number of entries in the case's loop list")
        self.events = []
        frames = []
        for index, spec in enumerate(specs):
            rng = np.random.default_rng([case["seed"], 10000 + index])
            number = (0xC0 + index) & 0xFF
            event = any_event(spec["kind"], rng, number, spec)
            self.events.append([[c.stubs for c in event.sectors[k]] for k in range(4)])
            frames.append([build_link_frame(number, self.events[-1][k]) for k in range(4)])
        with open(os.path.join(folder, "sram.hex"), "w") as handle:
            handle.writelines(f"{word:09X}\n" for word in sram_words(frames))

        accepted = [p.accepted for p in plans]
        self.outcomes = plan(actions, numbers, accepted, len(specs))
        for slot, found in enumerate(self.outcomes):
            if plans[slot].mode in ("skip", "nodata"):
                continue
            if len(found) > 2:
                raise ValueError(f"slot {slot}: playback leaves {len(found)} outcomes, at most two fit a case")
            if found != {"live"}:
                print(f"playback: slot {slot} {self.describe(slot)}", flush=True)

    def sectors(self, slot, live):
        """Sectors of the slot's event and of its alternative, None where playback leaves it alone."""
        if not self.active or self.outcomes[slot] == {"live"}:
            return None
        choices = []
        for source in sorted(self.outcomes[slot], key=str):
            if source == "live":
                choices.append(live)
            elif source == "missing":
                choices.append([None] * 4)
            else:
                choices.append(self.events[source])
        return choices[0], choices[-1]

    def describe(self, slot):
        found = sorted(self.outcomes[slot], key=str) if self.active else ["live"]
        return " or ".join(f"loop event {s}" if isinstance(s, int) else s for s in found)
