#!/usr/bin/env python3
"""Write the scan engine unit test vectors from the bit-exact model."""

import argparse
import dataclasses
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from models.ff.bitexact import assign as assign_model  # noqa: E402
from models.ff.bitexact import event as event_model  # noqa: E402
from models.ff.bitexact import scan as scan_model  # noqa: E402
from models.ff.formats import GStub, Part, Record, Window  # noqa: E402

SLOT = 108
T_START = 56
BUDGET = 104
D_ENGINE = 10
FIRST_SLOT = 200
Z0_MAX = 1280
LAYER_RADII = (23.0, 35.7, 50.8, 68.8, 88.8, 108.0)
R_LSB, PHI_LSB, Z_LSB = 2.0 ** -7, 2.0 ** -15, 2.0 ** -6

# Windows in phi and z LSBs, per seed type and tested layer
WINDOW_RPHI = {0: {2: 60, 3: 110, 4: 120, 5: 130}, 1: {3: 80, 4: 90, 5: 100}, 2: {3: 80, 4: 90, 5: 100}}
WINDOW_RZ = {0: {2: 24, 3: 260, 4: 260, 5: 260}, 1: {3: 260, 4: 260, 5: 260}, 2: {3: 260, 4: 260, 5: 260}}


def windows_table():
    windows = {}
    for mtype in (0, 1):
        for seed_type, layers in WINDOW_RPHI.items():
            for layer, w_rphi in layers.items():
                # module type 1 gets narrower windows so the address bit is exercised
                scale = 1.0 if mtype == 0 else 0.75
                windows[(mtype, seed_type, layer)] = (int(w_rphi * scale),
                                                      int(WINDOW_RZ[seed_type][layer] * scale))
    return windows


# Scan engine result, scan_res_t of the package
@dataclasses.dataclass
class ScanResWord(Record):
    slot_tag: int
    order: int
    sector: int
    index: int
    cls: int
    truncated: int
    capped: int
    mask: int
    stub_index: int
    layout = (("slot_tag", 2, False), ("order", 6, False), ("sector", 2, False), ("index", 4, False),
              ("cls", 2, False), ("truncated", 1, False), ("capped", 1, False), ("mask", 6, False),
              ("stub_index", 6 * 7, False))


def stub_indices(cand, track, image, slot_tag):
    """Pack the bank index of every kept stub, layer 5 on top and 0 for an absent layer.

    The index comes from the model's bank layout, and the word that the case writes at
    {slot_tag, index} must be the kept stub itself.
    """
    word = 0
    for layer in range(5, -1, -1):
        index = 0
        if layer in track.stubs:
            k = track.stubs[layer]
            index = cand.address(k)
            if image[cand.link].get(slot_tag << 7 | index) is not cand.stubs[k]:
                raise SystemExit(f"candidate {cand.order}: bank {cand.link} index {index} does not "
                                 f"hold its layer {layer} stub")
        word = word << 7 | index
    return word


# Candidate geometry: one track through the six barrel layers plus stubs of other particles in its road
def clamp(value, low, high):
    return max(low, min(high, value))


def make_stub(rng, layer, phi, z, radius, mtype=None):
    r = clamp(round((radius + rng.choice((-0.4, 0.4)) + rng.uniform(-0.05, 0.05)) / R_LSB), 0, 16383)
    return GStub(layer=layer, mtype=rng.randint(0, 1) if mtype is None else mtype,
                 bend=rng.randint(-15, 15), r=r,
                 phi=clamp(round(phi / PHI_LSB), -32768, 32767),
                 z=clamp(round(z / Z_LSB), -16384, 16383))


def make_candidate(rng, size, mtype_fraction=0.2):
    """Stubs of one candidate in link order, about `size` of them before caps."""
    pt = rng.uniform(2.0, 50.0) * rng.choice((-1, 1))
    kappa = 0.3 * 3.8 / (pt * 100.0)
    phi0 = rng.uniform(-0.3, 0.3)
    z0 = rng.gauss(0.0, 5.0)
    tanl = rng.uniform(-1.0, 1.0)
    mtype = 1 if rng.random() < mtype_fraction else 0

    def track_phi(radius):
        return phi0 + math.asin(kappa * radius / 2)

    layers = list(range(6))
    missing = rng.random()
    if missing < 0.3:
        layers.remove(rng.randint(0, 5))
    true_stubs = []
    for layer in layers:
        radius = LAYER_RADII[layer]
        z_spread = 0.05 if layer < 3 else 1.4
        true_stubs.append(make_stub(rng, layer, track_phi(radius) + rng.gauss(0.0, 5 * PHI_LSB),
                                    z0 + tanl * radius + rng.gauss(0.0, z_spread), radius, mtype))
    stubs = list(true_stubs)
    while len(stubs) < size:
        layer = rng.choice((0, 1, 2, 2, 3, 3, 4, 4, 5, 5))
        radius = LAYER_RADII[layer]
        road = rng.uniform(-0.008, 0.008)
        if rng.random() < 0.15:
            # a duplicate of a true stub with another bend, so |s_rphi| ties exactly
            source = rng.choice(true_stubs)
            stubs.append(GStub(layer=source.layer, mtype=source.mtype, bend=rng.randint(-15, 15),
                               r=source.r, phi=source.phi, z=source.z))
            continue
        z_offset = rng.uniform(-12.0, 12.0) if layer < 3 else rng.uniform(-8.0, 8.0)
        stubs.append(make_stub(rng, layer, track_phi(radius) + road,
                               z0 + tanl * radius + z_offset, radius))
    rng.shuffle(stubs)
    return stubs


# Vector file line: "cycle a b data check", the check being the 16-bit sum of the fields in 16-bit pieces
def fold(value):
    total = 0
    while True:
        total += value & 0xFFFF
        value >>= 16
        if value == 0:
            return total


def record(cycle, a=0, b=0, data=0):
    check = (fold(cycle & 0xFFFFFFFF) + fold(a & 0xFFFFFFFF) + fold(b & 0xFFFFFFFF) + fold(data)) & 0xFFFF
    return f"{cycle} {a} {b} {data:x} {check:x}"


def charged_reads(base, slot, part, cand):
    """Bank reads of a part on its charged schedule: one per inner load, one per outer test."""
    cycle = base + T_START + part.start
    tag = (slot % 4) << 7
    reads = []
    for k, stub in enumerate(cand.stubs):
        if stub.layer < 3:
            reads.append((cycle, cand.link, tag | cand.address(k)))
            cycle += 1
    numbers = [s for s in range(part.first_seed, part.first_seed + part.num_seeds)
               if part.seed_mask >> s & 1]
    for number in numbers:
        tested = cand.seeds[number].tested
        if number == numbers[-1]:
            tested = tested[:part.last_tests]
        for k in tested:
            if cand.stubs[k].layer >= 3:
                reads.append((cycle, cand.link, tag | cand.address(k)))
            cycle += 1
    if cycle != base + T_START + part.end:
        raise SystemExit(f"part of candidate {part.order}: reads end at {cycle - base - T_START}, "
                         f"charge ends at {part.end}")
    return reads


# Event, work parts and expected results
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.windows = windows_table()
        self.mem = []          # (cycle, bank, address, data)
        self.win = []          # (cycle, offset, data)
        self.parts = []        # (earliest, deadline, data)
        self.starts = []
        self.resets = []       # (cycle, length)
        self.expect = []       # (cycle, last, data)
        self.reads = []        # (cycle, link, address) of every charged bank read
        self.notes = {"parts": 0, "results": 0, "cut": 0, "split": 0, "skipped": 0, "none": 0,
                      "tests": 0}
        self.end_cycle = 0
        self.expect_error = None
        for key in sorted(self.windows):
            mtype, seed_type, layer = key
            w_rphi, w_rz = self.windows[key]
            offset = mtype << 5 | seed_type << 3 | layer
            self.win.append((10 + len(self.win), offset, Window(w_rz=w_rz, w_rphi=w_rphi).pack()))

    def slot_base(self, slot):
        return FIRST_SLOT + SLOT * slot

    def write_stubs(self, slot, candidates, window=None):
        """Write the event's kept stubs into the link banks during the slot before its close."""
        base = self.slot_base(slot)
        first, last = window or (base - 84, base + 20)
        image = event_model.bank_image(candidates, slot % 4)
        for link, words in image.items():
            writes = sorted(words.items())
            self.rng.shuffle(writes)
            cycles = sorted(self.rng.sample(range(first, last), len(writes)))
            for cycle, (address, stub) in zip(cycles, writes):
                self.mem.append((cycle, link, address, stub.pack()))

    def add_event(self, slot, candidates, parts, policy, drop_after=None, reads_before=None):
        """Queue the parts of one engine for the event in `slot` and their expected results."""
        base = self.slot_base(slot)
        self.starts.append(base + T_START - 1)
        by_order = {cand.order: cand for cand in candidates}
        image = event_model.bank_image(candidates, slot % 4)
        previous = base + 24
        for part in parts:
            cand = by_order[part.order]
            deadline = base + T_START - 1 + part.start
            if policy == "early":
                earliest = base + 24
            elif policy == "late":
                earliest = deadline
            else:
                earliest = self.rng.randint(previous, deadline)
            previous = earliest
            fields = assign_model.part_record(part, cand, slot)
            self.parts.append((earliest, deadline, fields.pack()))
            self.reads += [read for read in charged_reads(base, slot, part, cand)
                           if reads_before is None or read[0] < reads_before]
            track = scan_model.scan_part(cand.stubs, cand.seeds, part.first_seed, part.num_seeds,
                                         self.windows, part.last_tests, part.seed_mask)
            cycle = base + T_START + part.end - 1 + D_ENGINE
            if drop_after is not None and cycle >= drop_after:
                continue
            if track is None:
                cls, mask, indices = 0, 0, 0
                self.notes["none"] += 1
            else:
                cls, mask = track.cls, track.mask
                indices = stub_indices(cand, track, image, slot % 4)
            word = ScanResWord(slot_tag=slot % 4, order=part.order, sector=cand.link,
                               index=cand.index, cls=cls, truncated=fields.truncated,
                               capped=fields.capped, mask=mask, stub_index=indices).pack()
            self.expect.append((cycle, int(part.last_part), word))
            self.notes["parts"] += 1
            self.notes["results"] += 1
            self.notes["cut"] += int(part.cut)
            self.notes["split"] += int(part.first_seed > 0 or not part.last_part)
            self.notes["skipped"] += part.num_seeds - bin(part.seed_mask).count("1")
            self.notes["tests"] += part.end - part.start - part.n_inner
            self.end_cycle = max(self.end_cycle, cycle + 20)
        self.end_cycle = max(self.end_cycle, base + SLOT + 40)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.check_ports()
        files = {
            "config.txt": [record(self.end_cycle, Part.width(), ScanResWord.width())],
            "mem.txt": [record(cycle, bank, address, data)
                        for cycle, bank, address, data in sorted(self.mem)],
            "win.txt": [record(cycle, offset, 0, data) for cycle, offset, data in self.win],
            "parts.txt": [record(earliest, deadline, 0, data)
                          for earliest, deadline, data in self.parts],
            "starts.txt": [record(cycle) for cycle in self.starts],
            "resets.txt": [record(cycle, length) for cycle, length in self.resets],
            "expect.txt": [record(cycle, last, 0, data) for cycle, last, data in sorted(self.expect)],
            "reads.txt": [record(cycle, link, address) for cycle, link, address in sorted(self.reads)],
        }
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as f:
                for line in lines + [record(-1)]:
                    f.write(line + "\n")
        error_file = os.path.join(folder, "expect_error.txt")
        if self.expect_error:
            with open(error_file, "w") as f:
                f.write(self.expect_error + "\n")
        elif os.path.exists(error_file):
            os.remove(error_file)

    def check_ports(self):
        used = set()
        for cycle, bank, _, _ in self.mem:
            if (cycle, bank) in used:
                raise SystemExit(f"{self.name}: two writes to bank {bank} in cycle {cycle}")
            used.add((cycle, bank))


def build_candidates(rng, sectors, slot, random_mask=False):
    """sectors[link]: list of stub lists. Returns workable candidates with seeds, in event order.

    With random_mask the filter decisions are replaced by random ones with long runs of failing
    seeds, which the engine must skip without a cycle.
    """
    event = event_model.build_event(sectors)
    for cand in event:
        cand.seeds = scan_model.make_seeds(cand.stubs, Z0_MAX) if cand.workable else []
        if random_mask and cand.seeds:
            keep = rng.uniform(0.1, 0.7)
            for seed in cand.seeds:
                seed.passed = rng.random() < keep
    return event


def random_sectors(rng, max_cands, sizes):
    sectors = []
    for _ in range(4):
        count = rng.randint(0, max_cands)
        cands = []
        total = 0
        for _ in range(count):
            stubs = make_candidate(rng, rng.randint(*sizes))
            # a frame carries at most 70 stubs
            if total + len(stubs) > 70:
                break
            total += len(stubs)
            cands.append(stubs)
        sectors.append(cands)
    return sectors


def engine_parts(parts, engine):
    return [part for part in parts if part.engine == engine]


# Directed parts on one engine, charged back to back from zero
def directed_parts(entries):
    """entries: (cand, first passing seed, passing seeds, last_tests or None). Returns WorkPart list."""
    parts = []
    used = 0
    for cand, first, count, last_tests in entries:
        numbers = [k for k, seed in enumerate(cand.seeds) if seed.passed][first:first + count]
        if len(numbers) != count:
            raise SystemExit(f"candidate {cand.order} has too few passing seeds")
        tests = [len(cand.seeds[k].tested) for k in numbers]
        issued = tests[-1] if last_tests is None else last_tests
        charge = cand.n_inner + sum(tests[:-1]) + issued
        mask = sum(1 << k for k in numbers)
        part = assign_model.WorkPart(0, cand.order, numbers[0], numbers[-1] - numbers[0] + 1, issued,
                                     issued < tests[-1], used, used + charge, cand.n_inner, mask)
        used += charge
        parts.append(part)
    if used > BUDGET:
        raise SystemExit(f"directed parts charge {used} cycles, more than {BUDGET}")
    last = {}
    for k, part in enumerate(parts):
        last[part.order] = k
    for k in last.values():
        parts[k].last_part = True
    parts[-1].event_end = True
    return parts


def passing(cand):
    return sum(1 for seed in cand.seeds if seed.passed)


def shaped_candidate(rng, counts):
    """A candidate with exactly counts[layer] stubs per layer, near one track."""
    while True:
        stubs = make_candidate(rng, 0)
        by_layer = {layer: [s for s in stubs if s.layer == layer] for layer in range(6)}
        if all(by_layer[layer] for layer in range(6)):
            break
    out = []
    for layer, count in enumerate(counts):
        source = by_layer[layer][0]
        for k in range(count):
            if k == 0:
                out.append(source)
            elif rng.random() < 0.3:
                out.append(GStub(layer=layer, mtype=source.mtype, bend=rng.randint(-15, 15),
                                 r=source.r, phi=source.phi, z=source.z))
            else:
                out.append(GStub(layer=layer, mtype=source.mtype, bend=rng.randint(-15, 15),
                                 r=clamp(source.r + rng.randint(-60, 60), 0, 16383),
                                 phi=clamp(source.phi + rng.randint(-250, 250), -32768, 32767),
                                 z=clamp(source.z + rng.randint(-300, 300), -16384, 16383)))
    rng.shuffle(out)
    return out


def shaped_passing(rng, counts, need):
    """A shaped candidate with at least `need` seeds that pass the beam-spot filter."""
    while True:
        stubs = shaped_candidate(rng, counts)
        cand = build_candidates(rng, [[stubs], [], [], []], 0)[0]
        if passing(cand) >= need:
            return stubs


def single_link_event(rng, cand_stub_lists):
    sectors = [cand_stub_lists, [], [], []]
    return build_candidates(rng, sectors, 0)


# Cases
def case_assigned(name, seed, events, policy, max_cands, sizes, engine_pick="busiest",
                  random_mask=False):
    case = Case(name, seed)
    rng = case.rng
    for slot in range(events):
        sectors = random_sectors(rng, max_cands, sizes)
        cands = build_candidates(rng, sectors, slot, random_mask)
        parts = assign_model.assign(cands)
        if engine_pick == "busiest":
            engines = sorted({part.engine for part in parts})
            engine = max(engines, key=lambda e: (len(engine_parts(parts, e)), e)) if engines else 0
        elif engine_pick == "last":
            engine = max((part.engine for part in parts), default=0)
        else:
            engine = slot % 8
        case.write_stubs(slot, cands)
        case.add_event(slot, cands, engine_parts(parts, engine), policy)
    return case


def case_alternation(seed, policy):
    """5-stub and 24-stub candidates in alternation on one engine."""
    case = Case(f"alternation_{policy}", seed)
    rng = case.rng
    for slot in range(6):
        small = [shaped_passing(rng, (1, 1, 1, 1, 1, 0), 1) for _ in range(2)]
        large = [shaped_passing(rng, (1, 1, 4, 6, 6, 6), 5) for _ in range(2)]
        cands = single_link_event(rng, [small[0], large[0], small[1], large[1]])
        entries = [(cands[0], 0, 1, None), (cands[1], 0, 1, None),
                   (cands[2], 0, 1, None), (cands[3], 2 + slot % 3, 2, None)]
        case.write_stubs(slot, cands)
        case.add_event(slot, cands, directed_parts(entries), policy)
    return case


def case_split(seed):
    """A (3,2,2)+outer candidate split at every passing seed, so every seed type starts a part."""
    case = Case("split", seed)
    rng = case.rng
    slot = 0
    cand_stubs = shaped_passing(rng, (3, 2, 2, 1, 1, 1), 12)
    cands = single_link_event(rng, [cand_stubs])
    cand = cands[0]
    numbers = [k for k, s in enumerate(cand.seeds) if s.passed]
    entries = []
    used = 0
    for first in range(len(numbers)):
        count = 1 + (first % 3 == 1)
        if first + count > len(numbers):
            count = 1
        cost = cand.n_inner + sum(len(cand.seeds[k].tested) for k in numbers[first:first + count])
        if used + cost > BUDGET:
            case.write_stubs(slot, cands)
            case.add_event(slot, cands, directed_parts(entries), "random")
            slot += 1
            cands = single_link_event(rng, [cand_stubs])
            cand = cands[0]
            entries, used = [], 0
        entries.append((cand, first, count, None))
        used += cost
    case.write_stubs(slot, cands)
    case.add_event(slot, cands, directed_parts(entries), "late")
    return case


def case_cut(seed):
    """Cut last seeds of every length, alone and after complete seeds."""
    case = Case("cut", seed)
    rng = case.rng
    for slot in range(8):
        cands = single_link_event(rng, [shaped_passing(rng, (2, 2, 1, 2, 1, 1), 2),
                                        shaped_passing(rng, (1, 2, 2, 1, 1, 1), 2)])
        first, second = cands
        first_numbers = [k for k, s in enumerate(first.seeds) if s.passed]
        second_numbers = [k for k, s in enumerate(second.seeds) if s.passed]
        first_cut = 1 + (slot * 3) % len(first.seeds[first_numbers[1]].tested)
        pick = slot % len(second_numbers)
        second_cut = 1 + slot % len(second.seeds[second_numbers[pick]].tested)
        entries = [(first, 0, 2, first_cut), (second, pick, 1, second_cut)]
        case.write_stubs(slot, cands)
        case.add_event(slot, cands, directed_parts(entries), "late" if slot % 2 else "early")
    return case


def case_reset(seed):
    """A reset in the middle of a scan, with writes and a part offered during it.

    Stub writes during the reset are ignored, and a window write during it takes effect for the
    events after it.
    """
    case = Case("reset", seed)
    rng = case.rng
    reset_cycle = case.slot_base(1) + 90
    reset_length = 3
    reset_end = reset_cycle + reset_length
    case.resets.append((reset_cycle, reset_length))
    for slot in range(4):
        sectors = random_sectors(rng, 4, (6, 14))
        cands = build_candidates(rng, sectors, slot)
        parts = engine_parts(assign_model.assign(cands), 0)
        if slot == 2:
            # every stub is in place before the reset, and stub writes during it must be ignored
            case.write_stubs(slot, cands, (case.slot_base(1) + 21, reset_cycle))
            for link in range(4):
                for cycle in range(reset_cycle, reset_end):
                    case.mem.append((cycle, link, (slot % 4) << 7 | (cycle - reset_cycle), (1 << 54) - 1))
            # narrow one window during the reset, which the later events must use
            case.windows[(0, 0, 3)] = (30, 60)
            case.win.append((reset_cycle + 1, 0 << 5 | 0 << 3 | 3, Window(w_rz=60, w_rphi=30).pack()))
        else:
            case.write_stubs(slot, cands)
        case.add_event(slot, cands, parts, "early",
                       drop_after=reset_cycle + 1 if slot == 1 else None,
                       reads_before=reset_cycle if slot == 1 else None)
        if slot == 2 and parts:
            # offered from the first reset cycle, so it must be taken in the first cycle after it
            index = len(case.parts) - len(parts)
            _, deadline, data = case.parts[index]
            case.parts[index] = (reset_cycle, deadline, data)
    case.win.sort()
    return case


def case_late_part(seed):
    """A part offered one cycle after its deadline, which the engine must flag."""
    case = Case("late_part", seed)
    rng = case.rng
    cands = single_link_event(rng, [shaped_passing(rng, (1, 1, 1, 1, 1, 1), 1),
                                    shaped_passing(rng, (2, 1, 1, 1, 1, 1), 2)])
    entries = [(cands[0], 0, 1, None), (cands[1], 0, 2, None)]
    case.write_stubs(0, cands)
    case.add_event(0, cands, directed_parts(entries), "late")
    earliest, deadline, data = case.parts[1]
    case.parts[1] = (deadline + 1, deadline + 1, data)
    case.expect_error = "part not accepted by the cycle before its charged cycles"
    return case


def all_seeds_pass(cands):
    """Override the beam-spot filter, so that every seed of every candidate runs."""
    for cand in cands:
        for seed in cand.seeds:
            seed.passed = True
    return cands


def small_and_large(rng, count):
    """Stub lists of `count` (1,1,1)+2 and `count` (2,2,2)+5 candidates, in alternation."""
    lists = []
    for _ in range(count):
        lists.append(shaped_candidate(rng, (1, 1, 1, 1, 1, 0)))
        lists.append(shaped_candidate(rng, (2, 2, 2, 2, 2, 1)))
    return lists


def case_small_then_large(seed):
    """A 6-cycle (1,1,1)+2 part followed by a 74-cycle (2,2,2)+5 part, each taken at its deadline."""
    case = Case("small_then_large", seed)
    rng = case.rng
    for slot in range(6):
        cands = all_seeds_pass(single_link_event(rng, small_and_large(rng, 1)))
        small, large = cands
        entries = [(small, 0, len(small.seeds), None), (large, 0, len(large.seeds), None)]
        case.write_stubs(slot, cands)
        case.add_event(slot, cands, directed_parts(entries), "late")
    return case


def case_large_at_deadline(seed):
    """A (2,2,2)+5 part as the first part of its event, taken in cycle 55."""
    case = Case("large_at_deadline", seed)
    rng = case.rng
    for slot in range(6):
        cands = all_seeds_pass(single_link_event(rng, [shaped_candidate(rng, (2, 2, 2, 2, 2, 1))]))
        large = cands[0]
        # a cut last seed on every other event, so that the part ends inside its seed
        cut = None if slot % 2 == 0 else 1 + slot % 5
        entries = [(large, 0, len(large.seeds), cut)]
        case.write_stubs(slot, cands)
        case.add_event(slot, cands, directed_parts(entries), "late")
    return case


def case_dense_alternation(seed, policy):
    """Small and large parts in alternation over the full budget, every seed passing.

    The large candidates are split by seed type: (6 + 28) + 6 + (6 + 20) + 6 + (6 + 20) + 6 = 104.
    """
    case = Case(f"dense_alternation_{policy}", seed)
    rng = case.rng
    for slot in range(6):
        cands = all_seeds_pass(single_link_event(rng, small_and_large(rng, 3)))
        entries = []
        for k in range(3):
            small, large = cands[2 * k], cands[2 * k + 1]
            entries.append((small, 0, len(small.seeds), None))
            entries.append((large, 4 * k, 4, None))
        case.write_stubs(slot, cands)
        case.add_event(slot, cands, directed_parts(entries), policy)
    return case


CASES = {
    "random": lambda: case_assigned("random", 11, 40, "random", 5, (5, 24)),
    "late": lambda: case_assigned("late", 12, 30, "late", 5, (5, 24)),
    "early": lambda: case_assigned("early", 13, 30, "early", 5, (5, 20)),
    "heavy_last": lambda: case_assigned("heavy_last", 14, 20, "late", 15, (8, 24), "last"),
    "round_robin": lambda: case_assigned("round_robin", 15, 24, "random", 8, (5, 16), "rotate"),
    "mask": lambda: case_assigned("mask", 22, 30, "late", 5, (8, 24), "busiest", True),
    "alternation_late": lambda: case_alternation(16, "late"),
    "alternation_early": lambda: case_alternation(17, "early"),
    "split": lambda: case_split(18),
    "cut": lambda: case_cut(19),
    "reset": lambda: case_reset(20),
    "late_part": lambda: case_late_part(21),
    "small_then_large": lambda: case_small_then_large(23),
    "large_at_deadline": lambda: case_large_at_deadline(24),
    "dense_alternation_late": lambda: case_dense_alternation(25, "late"),
    "dense_alternation_early": lambda: case_dense_alternation(26, "early"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    for name in names:
        if name not in CASES:
            raise SystemExit(f"unknown case {name}")
        case = CASES[name]()
        case.write(os.path.join(args.out, name))
        notes = ", ".join(f"{key} {value}" for key, value in case.notes.items())
        print(f"gen: {name}: {notes}")


if __name__ == "__main__":
    main()
