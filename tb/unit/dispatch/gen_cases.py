#!/usr/bin/env python3
"""Stimulus and expected outputs for the dispatcher testbench.

The scan engines are stand-ins: every part returns a class and a kept stub per
layer drawn here, given by its index in the bank buffer of the model's layout,
so the merge, the stub store and the issue schedule can be checked exactly
without the scan arithmetic. Caps, candidate order, seeds with the beam-spot filter, the
work assignment, ready times and the fit issue grid come from the bit-exact
model. The frame stage mirror below adds what the model does not cover: stub
write cycles, frame status per slot tag and the counter pulses.
"""

import argparse
import os
import random
import sys

from dataclasses import dataclass, field

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "models"))
from ff.bitexact import assign as model_assign          # noqa: E402
from ff.bitexact import event as model_event            # noqa: E402
from ff.bitexact import scan as model_scan              # noqa: E402
from ff.formats import Z0_MAX_OFF                       # noqa: E402

SLOT = 108
BUDGET = 104
NUM_ENGINES = 8
T_FIT_WINDOW, FIT_SPACING, T_FIT_LAST, NUM_FIT, D_SCAN = 100, 4, 204, 4, 12
T_CLOSE = 24
T_SCAN_START = 56
D_ENGINE = 10
INFO_AT = 208
ITEM_HEADER, ITEM_CAND, ITEM_STUB, ITEM_END = 0, 1, 2, 3

# count_inc bits
C_DROPPED, C_CAPPED, C_TRUNCATED, C_CUT, C_NOT_FITTED, C_WRONG = 0, 1, 2, 3, 4, 5
C_UNLOCKED, C_MISSING, C_BAD, C_ACCEPTED, C_IDLE, C_SURVIVORS = 6, 7, 8, 9, 10, 11
C_FITTED, C_PARTS, C_NO_WORK, C_FAULT = 12, 13, 14, 15


@dataclass
class GStub:
    layer: int
    mtype: int
    bend: int
    r: int
    phi: int
    z: int

    def pack(self):
        word = 0
        for value, width in ((self.layer, 3), (self.mtype, 1), (self.bend, 5), (self.r, 14),
                             (self.phi, 16), (self.z, 15)):
            word = (word << width) | (value & ((1 << width) - 1))
        return word


def rand_stub(rng, layer):
    return GStub(layer=layer, mtype=rng.randrange(2), bend=rng.randrange(-15, 16),
                 r=rng.randrange(1, 1 << 14), phi=rng.randrange(-(1 << 15), 1 << 15),
                 z=rng.randrange(-(1 << 14), 1 << 14))


def cand_from_counts(rng, inner, outer_layers, shuffle=True):
    """inner: stubs on layers 0..2, outer_layers: list of outer layer numbers (one stub each)."""
    layers = []
    for layer, count in enumerate(inner):
        layers += [layer] * count
    layers += list(outer_layers)
    if shuffle:
        rng.shuffle(layers)
    return [rand_stub(rng, layer) for layer in layers]


def random_cand(rng, nstubs):
    layers = []
    for _ in range(nstubs):
        layers.append(rng.choice([0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 0, 1, 2, 3, 4, 5, 6 % 6]))
    return [rand_stub(rng, layer) for layer in layers]


class Frame:
    def __init__(self, cands, event=None, frame_ok=True, end_pos=None, start_pos=None, gap=0,
                 cut=None):
        self.cands = cands          # list of lists of GStub
        self.cut = cut              # items sent before the frame is cut, None for a whole frame
        self.event = event          # header event number, None for the slot's own
        self.frame_ok = frame_ok
        self.end_pos = end_pos      # position of the END item relative to the close slot start
        self.start_pos = start_pos  # position of the header relative to the previous slot start
        self.gap = gap              # idle cycles between items


class Event:
    def __init__(self, frames, run=True, locked=0xF):
        self.frames = frames        # per link: Frame or None
        self.run = run
        self.locked = locked


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.ev0 = 0x40
        self.slots = [None, None]   # Event or None per slot index (slot k closes event ev0 + k)
        self.reset = None           # (first cycle, length)
        self.classes = {}           # optional fixed class per order
        self.z0_max = Z0_MAX_OFF    # beam-spot filter setting


def items_of(frame, number):
    items = [(ITEM_HEADER, (number & 0xFF) << 4 | (len(frame.cands) & 0xF))]
    total = 0
    for cand in frame.cands:
        items.append((ITEM_CAND, len(cand)))
        for stub in cand:
            items.append((ITEM_STUB, stub.pack()))
            total += 1
    ok = 1 if frame.frame_ok else 0
    items.append((ITEM_END, (total & 0xFF) << 8 | ok << 2 | ok << 1 | 1))
    return items


def layer_count(stubs):
    mask = 0
    for stub in stubs:
        mask |= 1 << stub.layer
    return bin(mask).count("1")


def simulate_frames(case, schedule, run_at, busy):
    """Mirror of the frame stage: stub writes, cap counts and frame status per slot tag."""
    rst_first, rst_len = case.reset if case.reset else (None, 0)
    status = {link: {} for link in range(4)}      # link -> tag -> list of (cycle, record)
    mems = {link: [] for link in range(4)}
    counts = []                                   # (cycle, bit)
    for link in range(4):
        active = False
        in_cand = False
        tag = fnum = 0
        per_layer = []
        kept = total = inner_total = outer_total = ncand = nwork = 0
        capped = any_capped = overflow = False
        mask = 0
        items = sorted(schedule[link])

        def finish(cycle):
            nonlocal ncand, nwork, any_capped, overflow
            if ncand == 15:
                overflow = True
            else:
                ncand += 1
            if bin(mask).count("1") >= 5:
                nwork += 1
            if capped:
                any_capped = True

        def held_at(cycle):
            """Tag of a done frame that waits for the close, which releases it at its own cycle."""
            if held is None:
                return None
            tag_held, done_at = held
            release = (done_at - T_CLOSE) // SLOT * SLOT + T_CLOSE
            if release <= done_at:
                release += SLOT
            return tag_held if done_at < cycle <= release else None

        reset_done = False
        discard = False
        held = None
        for cycle, kind, payload in items:
            if rst_first is not None and not reset_done and cycle >= rst_first:
                reset_done = True
                active = in_cand = False
                held = None
                for t in status[link]:
                    status[link][t].append((rst_first, None))
            if rst_first is not None and rst_first <= cycle < rst_first + rst_len:
                continue
            if kind == ITEM_HEADER:
                fnum = payload >> 4 & 0xFF
                tag = fnum & 3
                active, in_cand = True, False
                total = inner_total = outer_total = ncand = nwork = 0
                any_capped = overflow = False
                discard = any(t == tag and lo <= cycle <= hi for t, lo, hi in busy) \
                    or held_at(cycle) == tag
                if not discard:
                    status[link].setdefault(tag, []).append((cycle, None))
            elif not active:
                continue
            elif kind == ITEM_CAND:
                if in_cand:
                    finish(cycle)
                in_cand = True
                per_layer = [0] * 8
                kept = 0
                mask = 0
                capped = False
            elif kind == ITEM_STUB:
                if not in_cand:
                    continue
                layer = payload >> 51
                ok = layer <= 5 and kept < 24 and total != 127
                if layer < 3 and per_layer[layer] >= 4:
                    ok = False
                if ok:
                    address = inner_total if layer < 3 else 127 - outer_total
                    if not discard:
                        mems[link].append(((tag << 7) | address, payload))
                    if layer < 3:
                        inner_total += 1
                    else:
                        outer_total += 1
                    per_layer[layer] += 1
                    kept += 1
                    total += 1
                    mask |= 1 << layer
                elif layer <= 5:
                    capped = True
            else:
                if in_cand:
                    finish(cycle)
                frame_ok = payload >> 2 & 1
                slot = cycle // SLOT
                pos = cycle % SLOT
                expected = (case.ev0 + slot + (0 if pos < T_CLOSE else 1)) & 0xFF
                if run_at(cycle) and fnum != expected:
                    counts.append((cycle, C_WRONG))
                # A frame counts only for the close that follows it, with that event's number
                if not discard and fnum == expected:
                    held = (tag, cycle)
                    status[link][tag].append((cycle, dict(event=fnum, ok=bool(frame_ok) and not overflow,
                                                          ncand=ncand, nwork=nwork, capped=any_capped)))
                active = in_cand = False
    return status, mems, counts


def status_at(status, link, tag, cycle):
    record = None
    for when, value in status[link].get(tag, []):
        if when < cycle:
            record = value
    return record


def build(case, out):
    rng = case.rng
    lines = []
    nslots = len(case.slots) + 3
    ncycles = (nslots + 2) * SLOT
    lines.append(f"cfg {case.ev0} {ncycles}")
    rst_first, rst_len = case.reset if case.reset else (None, 0)
    if case.reset:
        lines.append(f"rst {rst_first} {rst_len}")
    lines.append(f"z0 12 {case.z0_max}")

    def alive(cycle):
        """An output at this cycle of an event closed before the reset still appears."""
        return rst_first is None or cycle < rst_first

    def counted(cycle):
        """Counts are compared from the end of the reset on."""
        return rst_first is None or cycle >= rst_first + rst_len

    runs = {}
    for k in range(ncycles // SLOT + 1):
        ev = case.slots[k] if k < len(case.slots) else None
        run = 1 if ev is not None and ev.run else 0
        lock = ev.locked if ev is not None else 0
        runs[k] = run
        lines.append(f"run {k * SLOT} {run}")
        lines.append(f"lock {k * SLOT} {lock}")

    def run_at(cycle):
        return runs.get(cycle // SLOT, 0) == 1

    # Frame items
    item_lines = []
    schedule = {link: [] for link in range(4)}
    last_end = {}
    frame_of = {}
    for k, ev in enumerate(case.slots):
        if ev is None:
            continue
        number = (case.ev0 + k) & 0xFF
        for link in range(4):
            frame = ev.frames[link]
            if frame is None:
                continue
            fnum = number if frame.event is None else frame.event & 0xFF
            items = items_of(frame, fnum)
            if frame.cut is not None:
                items = items[:frame.cut]
            span = len(items) + (len(items) - 1) * frame.gap
            if frame.end_pos is not None:
                first = k * SLOT + frame.end_pos - span + 1
            elif frame.start_pos is not None:
                first = (k - 1) * SLOT + frame.start_pos
            else:
                first = (k - 1) * SLOT + 30 + 3 * link
            first = max(first, last_end.get(link, 0) + 1)
            cycle = first
            for kind, payload in items:
                schedule[link].append((cycle, kind, payload))
                item_lines.append((cycle, link, f"item {cycle} {link} {kind} {payload:014x}"))
                cycle += 1 + frame.gap
            last_end[link] = cycle - 1 - frame.gap
            frame_of[(k, link)] = frame

    lines += [text for _, _, text in sorted(item_lines)]

    # Slot buffers of accepted events are busy from the close to the end of the scan
    busy = []
    for k in range(ncycles // SLOT):
        close = k * SLOT + T_CLOSE
        if not run_at(close) or (rst_first is not None and rst_first <= close < rst_first + rst_len):
            continue
        hi = k * SLOT + 172
        if rst_first is not None and close < rst_first:
            hi = min(hi, rst_first - 1)
        busy.append(((case.ev0 + k) & 3, close + 1, hi))
    status, mems, frame_counts = simulate_frames(case, schedule, run_at, busy)
    counts = [0] * 16
    for cycle, bit in frame_counts:
        if counted(cycle):
            counts[bit] += 1

    expect_parts = {e: [] for e in range(8)}
    fits, infos, starts, works = [], [], [], []
    for k in range(ncycles // SLOT):
        if k * SLOT + T_CLOSE >= ncycles:
            break
        ev = case.slots[k] if k < len(case.slots) else None
        number = (case.ev0 + k) & 0xFF
        close = k * SLOT + T_CLOSE
        base_e = k * SLOT
        if rst_first is not None and rst_first <= close < rst_first + rst_len:
            continue
        if ev is None or not ev.run:
            if counted(close):
                counts[C_IDLE] += 1
            continue
        count_event = counted(close)

        valid = []
        sectors = []
        for link in range(4):
            locked = ev.locked >> link & 1
            rec = status_at(status, link, number & 3, close - 1)
            present = rec is not None and rec["event"] == number
            ok = present and rec["ok"]
            if count_event:
                if not locked:
                    counts[C_UNLOCKED] += 1
                elif not present:
                    counts[C_MISSING] += 1
                elif not ok:
                    counts[C_BAD] += 1
            v = bool(locked and present and ok)
            valid.append(v)
            sectors.append(frame_of[(k, link)].cands if v else None)
        if count_event:
            counts[C_ACCEPTED] += 1
        starts.append(f"start {base_e + T_SCAN_START - 1} {close}")

        cands = model_event.build_event(sectors)
        for cand in cands:
            if cand.workable:
                cand.seeds = model_scan.make_seeds(cand.stubs, case.z0_max)
        parts = model_assign.assign(cands)
        with_parts = {p.order for p in parts}
        works.append(f"work {close} "
                     f"{sum(1 for c in cands if c.workable and any(s.passed for s in c.seeds))}")
        if count_event:
            counts[C_NO_WORK] += sum(1 for c in cands if not c.workable)
            counts[C_DROPPED] += sum(c.dropped for c in cands)
            counts[C_CAPPED] += sum(1 for c in cands if c.capped)
            for cand in cands:
                if cand.truncated:
                    counts[C_TRUNCATED if cand.order in with_parts else C_CUT] += 1

        # Stand-in results: one kept stub on each layer of a random subset of the candidate's
        # layers, returned by its bank index and expected at the fit issue in full
        banks = model_event.bank_image(cands, number & 3)
        results = {}
        for n, part in enumerate(parts):
            cand = cands[part.order]
            cls = case.classes.get(part.order)
            if cls is None:
                cls = rng.choice([0, 0, 1, 2, 3, 3])
            mask = 0
            while cls and mask == 0:
                mask = rng.randrange(1, 64) & cand.layers
            indices = 0
            payload = 0
            for layer in reversed(range(6)):
                word = 0
                address = 0
                if mask >> layer & 1:
                    k = rng.choice([k for k, stub in enumerate(cand.stubs) if stub.layer == layer])
                    address = cand.address(k)
                    word = cand.stubs[k].pack()
                    if banks[cand.link][(number & 3) * model_event.BANK_WORDS + address].pack() != word:
                        sys.exit(f"{case.name}: order {cand.order} layer {layer} not at bank index {address}")
                indices = (indices << 7) | address
                payload = (payload << 54) | word
            results[n] = (cls, mask, indices, payload)
            outer = int(all(cand.layers >> layer & 1 for layer in (3, 4, 5)))
            deadline = base_e + T_SCAN_START - 1 + part.start
            arrive = base_e + T_SCAN_START + part.end - 1 + D_ENGINE
            expect_parts[part.engine].append(
                    f"part {part.engine} {close} {deadline} {arrive} {number & 3} {part.order} {cand.link} "
                    f"{cand.index} {cand.base_inner} {cand.n_inner} {cand.outer_base} "
                    f"{len(cand.stubs) - cand.n_inner} {outer} {part.first_seed} "
                    f"{part.num_seeds} {part.last_tests} {int(part.last_part)} {int(cand.capped)} "
                    f"{int(part.cut)} {int(part.event_end)} {part.start} {cls} {mask} "
                    f"{part.seed_mask:012x} {indices:011x}")
            if count_event:
                counts[C_PARTS] += 1

        # Merge in engine order: a later part replaces only with a strictly higher class
        winner = {}
        for n, part in enumerate(parts):
            cls = results[n][0]
            if cls and (part.order not in winner or cls > results[winner[part.order]][0]):
                winner[part.order] = n
        ready = model_assign.ready_times(parts)
        survivors = [(ready[o], o) for o in winner]
        issued, not_fitted = model_assign.fit_issue(survivors, number)
        if count_event:
            counts[C_SURVIVORS] += len(survivors)
            counts[C_NOT_FITTED] += len(not_fitted)
        for order, (cycle, engine) in sorted(issued.items(), key=lambda x: x[1][0]):
            cand = cands[order]
            cls, mask, _, payload = results[winner[order]]
            at = base_e + cycle
            fits.append(f"fit {close} {at} {engine} {number & 3} {order} {cand.link} {cand.index} {cls} "
                            f"{int(cand.truncated)} {int(cand.capped)} {mask} {payload:081x}")
            if count_event:
                counts[C_FITTED] += 1
        empty = sum(0 if valid[k] else 1 << k for k in range(4))
        at = base_e + INFO_AT
        infos.append(f"info {close} {at} {number & 3} {number} {empty} "
                         f"{int(any(c.truncated for c in cands))} {int(any(c.capped for c in cands))} "
                         f"{min(len(not_fitted), 63)}")

    for e in range(8):
        lines += expect_parts[e]
    lines += fits + infos
    lines += starts
    lines += works
    for link in range(4):
        lines += [f"mem {link} {addr} {data:014x}" for addr, data in mems[link]]
    lines += [f"count {i} {counts[i]}" for i in range(16)]
    lines.append("end")
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------------------------
# Cases

def spread(cands):
    """Deal candidates to the four links in event order."""
    links = [[], [], [], []]
    for n, cand in enumerate(cands):
        links[n % 4].append(cand)
    return links


def frames_of(links, **kw):
    return [Frame(c, **kw) if c is not None else None for c in links]


def case_average(seed):
    case = Case("average", seed)
    rng = case.rng
    for _ in range(4):
        links = []
        for _ in range(4):
            n = rng.randrange(3, 7)
            links.append([random_cand(rng, rng.randrange(4, 13)) for _ in range(n)])
        case.slots.append(Event(frames_of(links)))
    return case


def case_review(seed):
    case = Case("review", seed)
    rng = case.rng
    cands = []
    for _ in range(9):
        cands.append(cand_from_counts(rng, (1, 1, 1), [3, 4]))
        cands.append(cand_from_counts(rng, (2, 2, 2), [3, 4, 5, 3, 4]))
    case.slots.append(Event(frames_of(spread(cands))))
    return case


def case_alternate(seed):
    case = Case("alternate", seed)
    rng = case.rng
    cands = []
    for n in range(16):
        if n % 2 == 0:
            cands.append(cand_from_counts(rng, (1, 1, 1), [3, 4]))
        else:
            cands.append(cand_from_counts(rng, (4, 4, 4), [3, 4, 5] * 4))
    case.slots.append(Event(frames_of(spread(cands[:8]))))
    case.slots.append(Event(frames_of(spread(cands[8:]))))
    return case


def case_heavy(seed):
    case = Case("heavy", seed)
    rng = case.rng
    cands = [cand_from_counts(rng, (3, 3, 2), [3, 4, 5, 3, 4]) for _ in range(14)]
    case.slots.append(Event(frames_of(spread(cands))))
    cands = [cand_from_counts(rng, (4, 4, 4), [3, 4, 5] * 4) for _ in range(3)]
    case.slots.append(Event(frames_of(spread(cands))))
    return case


def case_split(seed):
    case = Case("split", seed)
    rng = case.rng
    big = cand_from_counts(rng, (4, 4, 4), [3, 4, 5] * 4, shuffle=False)
    small = [cand_from_counts(rng, (1, 1, 1), [3, 4]) for _ in range(6)]
    case.slots.append(Event(frames_of([[small[0], big], [small[1]], [small[2]], [small[3]]])))
    # the same candidate alone and split, with every part of class six
    mid = cand_from_counts(rng, (2, 2, 2), [3, 4, 5, 3, 4])
    case.slots.append(Event(frames_of([[mid] * 3, [mid] * 2, [mid] * 2, [mid]])))
    return case


def case_worst_order(seed):
    case = Case("worst_order", seed)
    rng = case.rng
    links = []
    for link in range(4):
        cands = [cand_from_counts(rng, (1, 1, 1), [3, 4]) for _ in range(14)] + [[]]
        links.append(cands)
    frames = [Frame(c, end_pos=T_CLOSE - 2 - (3 - link)) for link, c in enumerate(links)]
    case.slots.append(Event(frames))
    # walk stress: fifteen rounds with work and seven engine boundaries
    links = []
    for link in range(4):
        if link == 0:
            cands = [cand_from_counts(rng, (2, 2, 1), [3, 4, 5]) for _ in range(15)]
            cands = [c[:4] if n % 2 and n < 14 else c for n, c in enumerate(cands)]
        else:
            cands = [cand_from_counts(rng, (1, 1, 1), [3, 4]) for _ in range(14)]
        links.append(cands)
    frames = [Frame(c, end_pos=T_CLOSE - 2 - (3 - link)) for link, c in enumerate(links)]
    case.slots.append(Event(frames))
    return case


def case_wrong_event(seed):
    case = Case("wrong_event", seed)
    rng = case.rng
    for k in range(3):
        links = [[random_cand(rng, 8) for _ in range(4)] for _ in range(4)]
        frames = frames_of(links)
        if k == 1:
            frames[2].event = case.ev0 + len(case.slots) + 1
        if k == 2:
            frames[0].frame_ok = False
        case.slots.append(Event(frames, locked=0xF if k != 2 else 0x7))
    case.slots.append(Event(frames_of([[random_cand(rng, 8)]] * 4), run=False))
    return case


def case_ahead(seed):
    """A frame numbered one event ahead, and no frame of its own for that later event."""
    case = Case("ahead", seed)
    rng = case.rng
    for k in range(3):
        links = [[random_cand(rng, 8) for _ in range(3)] for _ in range(4)]
        frames = frames_of(links)
        if k == 1:
            frames[2].event = case.ev0 + len(case.slots) + 1
        if k == 2:
            frames[2] = None
        case.slots.append(Event(frames))
    return case


def case_wrong_back(seed):
    """Frames numbered for an event that has not closed yet, or for one being closed, each after a
    good frame of that event on the same link: only the wrong frame's own sector is lost."""
    case = Case("wrong_back", seed)
    rng = case.rng
    # slot, link, header number less the slot's own, header position in the slot before
    wrong = {3: (1, -1, 4), 4: (2, 3, 10), 5: (0, 127, 0), 6: (3, -1, T_CLOSE)}
    for k in range(2, 8):
        links = [[random_cand(rng, 8) for _ in range(4)] for _ in range(4)]
        frames = frames_of(links)
        if k in wrong:
            link, offset, pos = wrong[k]
            frames[link].event = case.ev0 + k + offset
            frames[link].start_pos = pos
        case.slots.append(Event(frames))
    return case


def case_cut(seed):
    """Frames cut in the middle of a candidate and followed by the next frame's header, at once or
    later, with the filter off so that every pair of the cut candidate passes."""
    case = Case("cut", seed)
    rng = case.rng
    # slot, link, stubs of the cut candidate sent, header positions of the cut and the next frame
    # (-SLOT for the cycle after the cut)
    cuts = {3: (0, 4, 100, -SLOT), 4: (1, 6, None, None), 5: (2, 3, 95, -SLOT), 6: (3, 9, None, 50)}
    for k in range(2, 8):
        links = []
        for link in range(4):
            cands = [cand_from_counts(rng, (rng.randrange(1, 4), rng.randrange(1, 4),
                                            rng.randrange(1, 3)), [3, 4, 5], shuffle=False)
                     for _ in range(3)]
            links.append([cands[0], cand_from_counts(rng, (2, 2, 2), [3, 4, 5], shuffle=False)]
                         + cands[1:])
        frames = frames_of(links)
        if k in cuts:
            link, kept, pos, _ = cuts[k]
            frames[link].cut = 1 + 1 + len(links[link][0]) + 1 + kept
            frames[link].start_pos = pos
        if k - 1 in cuts:
            link, _, _, pos = cuts[k - 1]
            frames[link].start_pos = pos
        case.slots.append(Event(frames))
    return case


def case_stray_write(seed):
    """A wrong frame whose last candidate reaches the directory after the header of the next
    frame, which opens the same tag and takes part."""
    case = Case("stray_write", seed)
    rng = case.rng
    for k in range(2, 5):
        links = [[cand_from_counts(rng, (1, 1, 1), [3, 4]) for _ in range(3)] for _ in range(4)]
        frames = frames_of(links)
        if k == 2:
            frames[0].event = case.ev0 + k + 5
            frames[0].start_pos = 100
        if k == 3:
            frames[0].start_pos = -SLOT
        case.slots.append(Event(frames))
    return case


def case_drops(seed):
    """Every link drops 66 stubs in every event, one candidate of 70 stubs on layer 0."""
    case = Case("drops", seed)
    rng = case.rng
    for _ in range(8):
        case.slots.append(Event(frames_of([[[rand_stub(rng, 0) for _ in range(70)]]] * 4)))
    return case


def case_filter(seed):
    """The beam-spot filter at the generated events' setting, so some seeds fail."""
    case = Case("filter", seed)
    rng = case.rng
    case.z0_max = 1280
    for _ in range(3):
        links = []
        for _ in range(4):
            cands = []
            for _ in range(rng.randrange(3, 6)):
                stubs = cand_from_counts(rng, (rng.randrange(1, 5), rng.randrange(1, 5),
                                               rng.randrange(1, 4)), [3, 4, 5])
                cands.append(beam_line(rng, stubs))
            links.append(cands)
        case.slots.append(Event(frames_of(links)))
    return case


def beam_line(rng, stubs, spread=900):
    """Move the inner stubs near lines from the beam spot, so that the filter passes some seeds."""
    for stub in stubs:
        if stub.layer < 3:
            stub.r = 2560 + 1280 * stub.layer + rng.randrange(-64, 64)
            stub.z = (rng.randrange(-1600, 1600) * stub.r) // 4000 + rng.randrange(-spread, spread)
    return stubs


def case_filter_late(seed):
    """Filter on, frames ending just before the close, heavy candidates last and small ones first."""
    case = Case("filter_late", seed)
    rng = case.rng
    case.z0_max = 1280
    links = []
    for link in range(4):
        cands = [beam_line(rng, cand_from_counts(rng, (1, 1, 1), [3, 4])) for _ in range(link)]
        cands.append(beam_line(rng, cand_from_counts(rng, (4, 4, 4), [3, 4, 5, 3, 4, 5]), 200))
        links.append(cands)
    case.slots.append(Event([Frame(c, end_pos=T_CLOSE - 2) for c in links]))
    links = []
    for link in range(4):
        cands = [beam_line(rng, cand_from_counts(rng, (1, 1, 1), [3, 4])) for _ in range(14)] + [[]]
        links.append(cands)
    case.slots.append(Event([Frame(c, end_pos=T_CLOSE - 2 - (3 - k)) for k, c in enumerate(links)]))
    return case


def case_filter_strict(seed):
    """A narrow beam spot: most seeds fail and some candidates keep no seed at all."""
    case = Case("filter_strict", seed)
    rng = case.rng
    case.z0_max = 40
    for _ in range(2):
        links = [[beam_line(rng, cand_from_counts(rng, (rng.randrange(1, 5), rng.randrange(1, 5),
                                                       rng.randrange(1, 4)), [3, 4, 5]), 300)
                  for _ in range(rng.randrange(2, 5))] for _ in range(4)]
        case.slots.append(Event(frames_of(links)))
    return case


def case_filter_edge(seed):
    """Seeds exactly on the beam-spot limit and one LSB either side, with r2 below, equal to and
    above r1."""
    case = Case("filter_edge", seed)
    rng = case.rng
    case.z0_max = 1280
    layer1 = [(4000, 3280), (4000, 3281), (4000, 3279), (4000, -1280 + 3000 - 2000 * 0)]
    layer2 = [(1000, 1780), (1000, 1781), (2000, 2280), (2000, 2281), (1000, 500), (1000, 499)]
    links = [[], [], [], []]
    k = 0
    for r1, z1 in layer1:
        for r2, z2 in layer2:
            stubs = cand_from_counts(rng, (1, 1, 1), [3, 4, 5], shuffle=False)
            stubs[0].r, stubs[0].z = 2000, 2280
            stubs[1].r, stubs[1].z = r1, z1
            stubs[2].r, stubs[2].z = r2, z2
            links[k % 4].append(stubs)
            k += 1
    case.slots.append(Event(frames_of(links)))
    return case


def case_filter_search(seed):
    """An event found by walk_search.py with the filter on: the walk waits for the filter and the
    first part of engine 3 comes one cycle late."""
    case = Case("filter_search", 1)
    rng = case.rng
    case.z0_max = 1280
    e, s1, s2, s3 = ((0, 0, 0), ()), ((1, 1, 1), (3, 4)), ((2, 1, 1), (3, 4, 5)), ((3, 3, 2), (3, 4, 5))
    shapes = [[e, s2, e, s1, s1, s1, s1, s2, s1, e, e, s1, e, e],
              [s1, s1, s2, e, s2, s1, s1, s2, e, s2, s1, e, e, s3],
              [e, e, s2, s2, e, s1, s2, e, s1, s2, e, s2, ((2, 2, 2), (3, 4, 5, 3, 4)), s1, s1],
              [((3, 3, 3), (3, 4, 5, 3, 4, 5)), e, s1, e, s2, e, s1, s1, e, s1, s2, s2, e, e]]
    cands = [[cand_from_counts(rng, *shape) for shape in link] for link in shapes]
    cands = [[beam_line(rng, stubs) for stubs in link] for link in cands]
    case.slots.append(Event([Frame(c, end_pos=T_CLOSE - 2) for c in cands]))
    return case


def burst_cand(rng, order, outer=(3, 4, 5), spread=900):
    """Outer stubs first, then the inner stubs in the given layer order, so that the inner stubs
    arrive back to back and the last of them ends the candidate."""
    stubs = [rand_stub(rng, layer) for layer in outer]
    stubs += [rand_stub(rng, int(layer)) for layer in order]
    return beam_line(rng, stubs, spread)


def case_filter_burst(seed):
    """Filter on, inner stubs back to back. Every link ends on a candidate of four stubs per
    inner layer in cycle 22, ordered so that each of its last four stubs pairs with eight
    earlier ones, after eleven small candidates. The second event has uneven bursts back to back
    on every link, some without seed types 12 and 02."""
    case = Case("filter_burst", seed)
    rng = case.rng
    case.z0_max = 1280
    orders = ["000011112222", "111122220000", "222200001111", "000022221111"]
    links = []
    for link in range(4):
        cands = [burst_cand(rng, "012", (3, 4)) for _ in range(11)]
        cands.append(burst_cand(rng, orders[link], spread=300))
        links.append(cands)
    case.slots.append(Event([Frame(c, end_pos=T_CLOSE - 2) for c in links]))
    uneven = [("000111122", (3, 4, 5)), ("1122220", (3, 4, 5)), ("22220000111", (3, 4, 5)),
              ("0011112", (3, 4)), ("222211", (4, 5, 3)), ("0000222211", (3, 4, 5)),
              ("1110002", (5, 4)), ("00122", (3, 4, 5))]
    links = [[burst_cand(rng, *uneven[(2 * link + k) % 8], spread=300) for k in range(4)]
             + [burst_cand(rng, orders[link], spread=300)] for link in range(4)]
    case.slots.append(Event([Frame(c, end_pos=T_CLOSE - 2) for c in links]))
    return case


def case_filter_burst_search(seed):
    """An event of the filter_burst kind found by a search, with mostly small candidates before
    the last one on every link. The walk starts in cycle 27 and the first part of engine 7 still
    comes one cycle late."""
    case = Case("filter_burst_search", 1)
    rng = case.rng
    case.z0_max = 1280
    e, s1, s2 = ((0, 0, 0), ()), ((1, 1, 1), (3, 4)), ((2, 1, 1), (3, 4, 5))
    s3, s4, s5 = ((0, 1, 1), (3, 4, 5, 3)), ((2, 2, 1), (3, 4, 5)), ((1, 1, 0), (3, 4, 5))
    big = ((3, 3, 2), (3, 4, 5))
    shapes = [[s3, s2, e, ((2, 3, 1), (3, 4, 5, 5)), s1, s2, s2, s2],
              [s2, s2, s2, s5, s1, e, ((2, 2, 2), (3, 4, 5, 3, 4)), e, s2, s1, e],
              [s2, e, big, s1, s4, e, s2, e, s1, s2, s1],
              [e, s2, s2, e, e, e, s1, s3, e, e, s1, s5, s4, big]]
    orders = ["000011112222", "111122220000", "222200001111", "000022221111"]
    links = []
    for link, row in enumerate(shapes):
        cands = [beam_line(rng, cand_from_counts(rng, *shape)) for shape in row]
        cands.append(burst_cand(rng, orders[link], spread=300))
        links.append(cands)
    case.slots.append(Event([Frame(c, end_pos=T_CLOSE - 2) for c in links]))
    return case


def case_not_fitted(seed):
    case = Case("not_fitted", seed)
    rng = case.rng
    links = [[cand_from_counts(rng, (1, 1, 1), [3, 4]) for _ in range(15)] for _ in range(4)]
    case.classes = {o: 3 for o in range(60)}
    case.slots.append(Event(frames_of(links)))
    return case


def case_late_frame(seed):
    """A frame with the tag of an event whose fit issue is still running, after its scan: the
    engines' banks take it, the stub store must not."""
    case = Case("late_frame", seed)
    rng = case.rng
    links = [[cand_from_counts(rng, (1, 1, 1), [3, 4]) for _ in range(15)] for _ in range(4)]
    case.classes = {o: 3 for o in range(60)}
    number = case.ev0 + len(case.slots)
    case.slots.append(Event(frames_of(links)))
    case.slots.append(None)
    stray = [[rand_stub(rng, 3 + n % 3) for n in range(24)],
             cand_from_counts(rng, (4, 4, 4), [3, 4, 5] * 4)]
    frames = [Frame(stray, event=number + 4, start_pos=66)] + [None] * 3
    case.slots.append(Event(frames))
    return case


def case_burst(seed):
    """Every engine ends on three 5-cycle parts, so survivors arrive from all engines in bursts."""
    case = Case("burst", seed)
    rng = case.rng
    links = [[], [], [], []]
    for r in range(8):
        for link in range(4):
            if link == r % 4:
                links[link].append(cand_from_counts(rng, (2, 2, 2), [3, 4, 5] * 2))
            else:
                links[link].append(cand_from_counts(rng, (1, 1, 0), [3, 4, 5]))
    case.classes = {o: 3 for o in range(60)}
    case.slots.append(Event(frames_of(links)))
    case.slots.append(Event(frames_of(links)))
    return case


def case_reset(seed):
    case = Case("reset", seed)
    rng = case.rng
    for k in range(4):
        links = [[random_cand(rng, 9) for _ in range(4)] for _ in range(4)]
        case.slots.append(Event(frames_of(links)))
    # reset in the middle of the frames of slot 2, a header in the first cycle after it
    case.reset = (3 * SLOT + 60, 5)
    case.slots[4].frames[1].start_pos = 65
    return case


def case_stress(seed):
    """Random events shaped to load the walk: many rounds, uneven candidates, late frames."""
    case = Case("stress", seed)
    rng = case.rng
    for _ in range(12):
        links = []
        budget_stubs = [70, 70, 70, 70]
        for link in range(4):
            cands = []
            for index in range(rng.randrange(8, 16)):
                kind = rng.random()
                if kind < 0.5:
                    counts = (1, 1, 1)
                    outer = [3, 4]
                elif kind < 0.8:
                    counts = (rng.randrange(1, 4), rng.randrange(1, 4), rng.randrange(1, 3))
                    outer = [3, 4, 5] + [rng.choice([3, 4, 5]) for _ in range(rng.randrange(0, 4))]
                elif kind < 0.9:
                    counts = (0, 0, 0)
                    outer = []
                else:
                    counts = (4, 4, 4)
                    outer = [3, 4, 5] * rng.randrange(1, 4)
                size = sum(counts) + len(outer)
                if size > budget_stubs[link]:
                    counts, outer, size = (0, 0, 0), [], 0
                budget_stubs[link] -= size
                cands.append(cand_from_counts(rng, counts, outer))
            links.append(cands)
        frames = [Frame(c, end_pos=T_CLOSE - 2 - rng.randrange(0, 4)) for c in links]
        case.slots.append(Event(frames))
    return case


def case_filter_limit(seed):
    """Seeds on lines through either end of the beam spot and one LSB either side, for every pair
    of inner layers, with the outer stub of the pair arriving first and last."""
    case = Case("filter_limit", seed)
    rng = case.rng
    case.z0_max = 1280
    radius = (2000, 3000, 4000)
    links = [[], [], [], []]
    k = 0
    for lower, upper in ((0, 1), (1, 2), (0, 2)):
        for end in (case.z0_max, -case.z0_max):
            for offset in (-1, 0, 1):
                for upper_first in (False, True):
                    stubs = [rand_stub(rng, layer) for layer in (3, 4, 5)]
                    pair = []
                    for layer in (lower, upper):
                        stub = rand_stub(rng, layer)
                        stub.r = radius[layer]
                        stub.z = end + radius[layer] // 2
                        pair.append(stub)
                    pair[1].z += offset
                    stubs += pair[::-1] if upper_first else pair
                    links[k % 4].append(stubs)
                    k += 1
    case.slots.append(Event(frames_of(links)))
    return case


CASES = {
    "stress": case_stress,
    "average": case_average,
    "review": case_review,
    "alternate": case_alternate,
    "heavy": case_heavy,
    "split": case_split,
    "worst_order": case_worst_order,
    "wrong_event": case_wrong_event,
    "wrong_back": case_wrong_back,
    "cut": case_cut,
    "drops": case_drops,
    "stray_write": case_stray_write,
    "not_fitted": case_not_fitted,
    "ahead": case_ahead,
    "filter": case_filter,
    "filter_late": case_filter_late,
    "filter_strict": case_filter_strict,
    "filter_edge": case_filter_edge,
    "filter_search": case_filter_search,
    "filter_burst": case_filter_burst,
    "filter_burst_search": case_filter_burst_search,
    "reset": case_reset,
    "burst": case_burst,
    "late_frame": case_late_frame,
    "filter_limit": case_filter_limit,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    build(CASES[args.case](args.seed), args.out)


if __name__ == "__main__":
    main()
