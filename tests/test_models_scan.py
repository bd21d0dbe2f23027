# Model event building, scan, assignment and fit issue

import os
import sys

from types import SimpleNamespace

import numpy as np
import pytest

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from models.ff import directed, floatmodel, generator  # noqa: E402
from models.ff.bitexact import assign, event, scan  # noqa: E402
from models.ff.bitexact.model import process_event, window_lookup  # noqa: E402
from models.ff.formats import GStub, Part  # noqa: E402
from models.ff.tables import default_tables  # noqa: E402

RADII = (2944, 4568, 6504, 8808, 11368, 13824)


def line_stub(layer, phi=0, z=0, offset_phi=0, offset_z=0):
    r = RADII[layer]
    return GStub(layer=layer, mtype=0, bend=0, r=r, phi=phi + r // 8 + offset_phi,
                 z=z + r // 4 + offset_z)


def candidate_of(stubs):
    return event.build_event([[stubs], None, None, None])[0]


def counts_stubs(counts):
    stubs = []
    for layer, count in enumerate(counts):
        for k in range(count):
            stubs.append(line_stub(layer, offset_phi=40 * k))
    return stubs


@pytest.fixture(scope="module")
def tables():
    return default_tables()


def test_caps_keep_link_order():
    stubs = [line_stub(0, offset_phi=k) for k in range(6)] + [line_stub(3, offset_phi=k) for k in range(25)]
    kept, dropped = event.apply_caps(stubs)
    assert kept == [0, 1, 2, 3] + list(range(6, 26))
    assert dropped == 31 - 24
    cand = candidate_of(stubs)
    assert cand.capped and cand.dropped == 7 and len(cand.stubs) == 24
    assert [cand.source[k] for k in range(5)] == [0, 1, 2, 3, 6]


def test_candidate_order_interleaves_sectors():
    stub = [line_stub(0)]
    sectors = [[stub, stub, stub], None, [stub], [stub, stub]]
    order = [(c.link, c.index) for c in event.build_event(sectors)]
    assert order == [(0, 0), (2, 0), (3, 0), (0, 1), (3, 1), (0, 2)]
    cands = event.build_event([[stub * 2, stub * 3, stub], None, None, None])
    assert [(c.base_inner, c.n_inner, c.outer_base, c.n_outer) for c in cands] == \
        [(0, 2, 0, 0), (2, 3, 0, 0), (5, 1, 0, 0)]
    # caps apply before the bases: five inner stubs keep four, thirty outer keep 24
    big = [line_stub(3, offset_phi=k) for k in range(30)]
    cands = event.build_event([[stub * 5, big, stub + big[:2]], None, None, None])
    assert [(c.base_inner, c.n_inner, c.outer_base, c.n_outer) for c in cands] == \
        [(0, 4, 0, 0), (4, 0, 0, 24), (4, 1, 24, 2)]


def test_bank_layout_inner_up_outer_down():
    first = [line_stub(0), line_stub(3), line_stub(1), line_stub(4, offset_phi=1), line_stub(2)]
    second = [line_stub(3, offset_phi=2), line_stub(0, offset_phi=3), line_stub(5)]
    third = [line_stub(1, offset_phi=4)]
    cands = event.build_event([None, [first, second, third], None, None])
    assert [(c.base_inner, c.n_inner, c.outer_base, c.n_outer) for c in cands] == \
        [(0, 3, 0, 2), (3, 1, 2, 2), (4, 1, 4, 0)]
    assert [cands[0].address(k) for k in range(5)] == [0, 127, 1, 126, 2]
    assert [cands[1].address(k) for k in range(3)] == [125, 3, 124]
    banks = event.bank_image(cands)
    assert list(banks) == [1]
    assert banks[1] == {0: first[0], 1: first[2], 2: first[4], 3: second[1], 4: third[0],
                        127: first[1], 126: first[3], 125: second[0], 124: second[2]}
    # the engine memory address carries the slot tag above the index
    assert sorted(event.bank_image(cands, slot_tag=6)[1]) == [256, 257, 258, 259, 260, 380, 381, 382, 383]
    # a frame of 70 stubs fills the buffer without overlap
    full = [[line_stub(k % 6, offset_phi=k) for k in range(14)] for _ in range(5)]
    banks = event.bank_image(event.build_event([full, None, None, None]))
    assert len(banks[0]) == 70 and max(a for a in banks[0] if a < 64) == 39 and min(a for a in banks[0] if a >= 64) == 98


def test_seed_order_and_test_count():
    stubs = counts_stubs([2, 3, 2, 1, 2, 1])
    seeds = scan.make_seeds(stubs)
    a, b, c, o = 2, 3, 2, 4
    assert len(seeds) == a * b + b * c + a * c
    assert sum(len(s.tested) for s in seeds) == a * b * c + o * (a * b + b * c + c * a)
    assert [s.kind for s in seeds] == [0] * 6 + [1] * 6 + [2] * 4
    assert (seeds[0].first, seeds[0].second, seeds[1].second) == (0, 2, 3)
    # outer stubs are tested first, then layer 2, each in link order
    assert seeds[0].tested == [7, 8, 9, 10, 5, 6]
    assert seeds[6].tested == [7, 8, 9, 10] and (seeds[6].first, seeds[6].second) == (2, 5)
    assert (seeds[12].first, seeds[12].second, seeds[15].second) == (0, 5, 6)
    assert all(s.passed for s in seeds)
    # without all three outer layers only type 01 seeds are issued
    seeds = scan.make_seeds(counts_stubs([2, 2, 2, 1, 1, 0]))
    assert len(seeds) == 4 and all(s.kind == 0 for s in seeds)


def filter_stub(r, z):
    return GStub(layer=0, mtype=0, bend=0, r=r, phi=0, z=z)


def test_seed_filter_known_answers():
    # a line from z0 = 10 cm (640 LSBs) through r = 23 cm and 35.7 cm, slope 1/2
    s1, s2 = filter_stub(2944, 640 + 1472), filter_stub(4570, 640 + 2285)
    dr, dz = 4570 - 2944, 2285 - 1472
    assert s1.z * dr - s1.r * dz == 640 * dr
    assert scan.seed_filter(s1, s2, 640) and not scan.seed_filter(s1, s2, 639)
    # the same line mirrored to z0 = -10 cm, so num is negative
    m1, m2 = filter_stub(2944, -(640 + 1472)), filter_stub(4570, -(640 + 2285))
    assert m1.z * dr - m1.r * (m2.z - m1.z) == -640 * dr
    assert scan.seed_filter(m1, m2, 640) and not scan.seed_filter(m1, m2, 639)
    # stub 1 at negative z, stub 2 at positive z: z0 = -2000 - 2944 * 3000 / 1626
    n1, n2 = filter_stub(2944, -2000), filter_stub(4570, 1000)
    num = -2000 * 1626 - 2944 * 3000
    assert abs(num) == 12084000 and 12084000 // 1626 == 7431
    assert scan.seed_filter(n1, n2, 7432) and not scan.seed_filter(n1, n2, 7431)
    # stub 2 at the lower radius makes dr negative, |dr| keeps the bound positive
    assert scan.seed_filter(s2, s1, 640) and not scan.seed_filter(s2, s1, 639)
    # the generated events use 20 cm
    assert scan.seed_filter(filter_stub(2944, 1280), filter_stub(4570, 1280), 1280)
    assert not scan.seed_filter(filter_stub(2944, 1281), filter_stub(4570, 1281), 1280)
    # an equal radius passes only with equal z
    assert scan.seed_filter(filter_stub(3000, 5), filter_stub(3000, 5), 0)
    assert not scan.seed_filter(filter_stub(3000, 5), filter_stub(3000, 6), 65534)


def test_seed_filter_reset_value_turns_the_filter_off():
    # 16'hFFFF passes every seed, also where the arithmetic alone would fail it
    assert scan.seed_filter(filter_stub(2944, 0), filter_stub(2945, 100), 0xFFFF)
    assert not scan.seed_filter(filter_stub(2944, 0), filter_stub(2945, 100), 0xFFFE)
    assert scan.seed_filter(filter_stub(16383, -16384), filter_stub(0, 16383), 0xFFFF)
    assert all(s.passed for s in scan.make_seeds(
        [line_stub(0, z=-16000), line_stub(1, z=16000), line_stub(2, z=-9000)] + counts_stubs([0, 0, 0, 1, 1, 1])))
    # every barrel seed up to |z| = 120 cm also passes one LSB below it
    radii = (2880, 2944, 3008, 4520, 4570, 4620, 6450, 6500, 6550)
    heights = (-7680, -7679, -3000, -1, 0, 1, 2500, 7679, 7680)
    pairs = 0
    for r1 in radii:
        for r2 in radii:
            if r2 - r1 < 1000:
                continue
            for z1 in heights:
                for z2 in heights:
                    pairs += 1
                    assert scan.seed_filter(filter_stub(r1, z1), filter_stub(r2, z2), 0xFFFE)
    assert pairs == 27 * 81


def test_window_test_worked_example():
    # stubs 1 and 2 at r 3000 and 4600, phi rising 1 LSB per 16 r LSBs
    s1 = GStub(0, 0, 0, 3000, 100, 50)
    s2 = GStub(1, 0, 0, 4600, 200, 250)
    on_line = GStub(3, 0, 0, 9000, 475, 800)
    dr12, dr31 = -1600, 6000
    assert scan.window_test(s1, s2, on_line, (0, 0)) == (True, 0)
    off = GStub(3, 0, 0, 9000, 480, 803)
    s_rphi = (100 - 200) * dr31 + (100 - 480) * dr12
    s_rz = (50 - 250) * dr31 + (50 - 803) * dr12
    assert (s_rphi, s_rz) == (8000, 4800)
    assert scan.window_test(s1, s2, off, (5, 3)) == (True, 8000)
    assert scan.window_test(s1, s2, off, (4, 3)) == (False, 8000)
    assert scan.window_test(s1, s2, off, (5, 2)) == (False, 8000)


def test_keep_best_smallest_residual_earlier_on_tie():
    stubs = [line_stub(0), line_stub(1), line_stub(2),
             line_stub(3, offset_phi=3), line_stub(3, offset_phi=-1), line_stub(3, offset_phi=1),
             line_stub(4), line_stub(5, offset_phi=2), line_stub(5, offset_phi=-2)]
    windows = window_lookup({(0, k, layer): (1000, 1000) for k in range(3) for layer in range(6)})
    seeds = scan.make_seeds(stubs)
    track = scan.run_seed(stubs, seeds[0], 0, windows)
    assert track.cls == scan.CLASS_SIX
    assert track.stubs[3] == 4 and track.stubs[5] == 7


def test_priority_rule_class_order_and_earlier_seed(monkeypatch):
    def fake_run(stubs, seed, number, windows, tests=None):
        return scan.TrackCand(cls=classes[number], seed=number)

    monkeypatch.setattr(scan, "run_seed", fake_run)
    classes = [2, 2, 1, 3, 3, 0]
    assert scan.scan_part([], list(range(6)), 0, 6, {}, mask=0x3F).seed == 3
    classes = [1, 2, 2, 1]
    assert scan.scan_part([], list(range(4)), 0, 4, {}, mask=0xF).seed == 1
    classes = [0, 0]
    assert scan.scan_part([], list(range(2)), 0, 2, {}, mask=0x3) is None
    # the merge keeps the earlier part on equal class
    first, second = scan.TrackCand(2, 0), scan.TrackCand(2, 5)
    assert scan.merge([first, second]) is first
    assert scan.merge([None, first, scan.TrackCand(3, 9)]).seed == 9
    assert scan.layer_class({0, 1, 2, 3, 4}) == 2 and scan.layer_class({0, 1, 3, 4, 5}) == 1
    assert scan.layer_class({0, 1, 2, 3}) == 0 and scan.layer_class(range(6)) == 3


def test_split_candidate_merges_to_unsplit_result(tables):
    windows = window_lookup(tables.windows)
    rng = np.random.default_rng(7)
    checked = 0
    for index in range(60):
        ev = generator.generate_event(rng, index)
        sectors = [[[convert_stub(s, link) for s in c.stubs] for c in ev.sectors[link]]
                   for link in range(4)]
        cands = event.build_event(sectors)
        for cand in cands:
            cand.seeds = scan.make_seeds(cand.stubs, tables.z0_max) if cand.workable else []
        for budget in (30, 50):
            for cand in cands:
                cand.truncated = False
            parts = assign.assign(cands, budget=budget, engines=400)
            assert not any(c.truncated for c in cands)
            results = {}
            for part in parts:
                cand = cands[part.order]
                results.setdefault(part.order, []).append(
                    scan.scan_part(cand.stubs, cand.seeds, part.first_seed, part.num_seeds, windows,
                                   part.last_tests, part.seed_mask))
            for order, found in results.items():
                cand = cands[order]
                whole = scan.scan_candidate(cand.stubs, cand.seeds, windows)
                assert scan.merge(found) == whole
                checked += len(found) > 1
    assert checked > 50


def convert_stub(stub, link):
    from models.ff.bitexact.convert import convert
    return convert(stub, default_tables().geometry[link][stub.module_id])


class Work:
    def __init__(self, order, n_inner, tests, failing=()):
        self.order = order
        self.n_inner = n_inner
        self.seeds = [scan.Seed(0, 0, 0, [0] * t, k not in failing) for k, t in enumerate(tests)]
        self.workable = True
        self.truncated = False


FIVE = (3, [3])
TWENTY_FOUR = (3, [22, 21, 21])
HEAVY = (6, [7] * 4 + [5] * 8)


def work(*shapes):
    return [Work(order, *shape) for order, shape in enumerate(shapes)]


def summary(parts):
    return [(p.engine, p.order, p.first_seed, p.num_seeds, p.last_tests, p.cut, p.start, p.end)
            for p in parts]


def test_assignment_alternation_by_hand():
    cands = work(*[FIVE, TWENTY_FOUR] * 4)
    parts = assign.assign(cands)
    assert summary(parts) == [(0, 0, 0, 1, 3, False, 0, 6), (0, 1, 0, 3, 21, False, 6, 73),
                              (0, 2, 0, 1, 3, False, 73, 79), (0, 3, 0, 1, 22, False, 79, 104),
                              (1, 3, 1, 2, 21, False, 0, 45), (1, 4, 0, 1, 3, False, 45, 51),
                              (1, 5, 0, 2, 21, False, 51, 97), (2, 5, 2, 1, 21, False, 0, 24),
                              (2, 6, 0, 1, 3, False, 24, 30), (2, 7, 0, 3, 21, False, 30, 97)]
    assert not any(c.truncated for c in cands)
    assert assign.engine_charge(parts) == [104, 97, 97, 0, 0, 0, 0, 0]
    assert all(p.seed_mask == ((1 << p.num_seeds) - 1) << p.first_seed for p in parts)


def test_assignment_split_by_hand():
    cands = work(HEAVY, HEAVY)
    parts = assign.assign(cands)
    assert summary(parts) == [(0, 0, 0, 12, 5, False, 0, 74), (0, 1, 0, 3, 7, False, 74, 101),
                              (1, 1, 3, 9, 5, False, 0, 53)]
    assert assign.ready_times(parts) == {0: 56 + 74 + 12, 1: 56 + 101 + 12}
    assert parts[1].last_part is False and parts[2].last_part and parts[2].event_end
    assert parts[0].event_end is False and parts[1].event_end


def test_charge_counts_inner_stub_loads_only(tables):
    # (2,1,1) inner and (2,1,1) outer: 4 loads, 2 seeds of 5 tests and 3 of 4
    stubs = [line_stub(0), line_stub(0, offset_phi=9), line_stub(1), line_stub(2),
             line_stub(3), line_stub(3, offset_phi=9), line_stub(4), line_stub(5)]
    cands = event.build_event([None, None, [stubs], None])
    cands[0].seeds = scan.make_seeds(cands[0].stubs, tables.z0_max)
    assert [len(s.tested) for s in cands[0].seeds] == [5, 5, 4, 4, 4]
    parts = assign.assign(cands)
    assert summary(parts) == [(0, 0, 0, 5, 4, False, 0, 4 + 22)]
    assert (parts[0].n_inner, cands[0].n_outer) == (4, 4)


def test_failing_seeds_cost_nothing_and_set_the_mask():
    # seeds 1, 2 and 11 fail the filter, so the ranges end on passing seeds
    cands = work((6, [7] * 4 + [5] * 8, (1, 2, 11)), (3, [3], (0,)), FIVE)
    parts = assign.assign(cands, budget=30)
    assert summary(parts) == [(0, 0, 0, 6, 5, False, 0, 30), (1, 0, 6, 4, 5, False, 0, 26),
                              (2, 0, 10, 1, 5, False, 0, 11), (2, 2, 0, 1, 3, False, 11, 17)]
    assert [p.seed_mask for p in parts] == [0b111001, 0b1111 << 6, 1 << 10, 0b1]
    assert [c.truncated for c in cands] == [False, False, False]
    # a candidate whose seeds all fail gets no part, even after the cut
    cands = work(HEAVY, HEAVY, (3, [3], (0,)), FIVE)
    parts = assign.assign(cands, budget=80, engines=1)
    assert [p.order for p in parts] == [0] and [c.truncated for c in cands] == [False, True, False, True]


def test_scan_part_honours_the_mask(tables):
    windows = window_lookup({(0, k, layer): (1000, 1000) for k in range(3) for layer in range(6)})
    stubs = [line_stub(0), line_stub(0, z=3000), line_stub(1), line_stub(2),
             line_stub(3), line_stub(4), line_stub(5)]
    seeds = scan.make_seeds(stubs, 1280)
    assert [s.passed for s in seeds] == [True, False, True, True, False]
    assert scan.scan_part(stubs, seeds, 0, 3, windows).seed == 0
    track = scan.scan_part(stubs, seeds, 2, 2, windows, mask=0b1100)
    assert (track.seed, track.cls) == (2, scan.CLASS_2I3O)
    assert scan.scan_part(stubs, seeds, 0, 1, windows, mask=0b1).cls == scan.CLASS_SIX
    with pytest.raises(ValueError):
        scan.scan_part(stubs, seeds, 0, 2, windows)
    with pytest.raises(ValueError):
        scan.scan_part(stubs, seeds, 2, 2, windows, mask=0b11100)
    # a seed outside the mask is never run, so seed 0 and its six layers do not count
    assert scan.scan_part(stubs, seeds, 0, 3, windows, mask=0b100).seed == 2


def test_cut_seed_tests_outer_stubs_first():
    windows = window_lookup({(0, k, layer): (1000, 1000) for k in range(3) for layer in range(6)})
    stubs = [line_stub(0), line_stub(1), line_stub(2), line_stub(3), line_stub(4), line_stub(5)]
    seeds = scan.make_seeds(stubs)
    assert seeds[0].tested == [3, 4, 5, 2]
    # three tests reach the outer layers only: 2 inner and 3 outer layers
    track = scan.scan_part(stubs, seeds, 0, 1, windows, last_tests=3)
    assert track.cls == scan.CLASS_2I3O and sorted(track.stubs) == [0, 1, 3, 4, 5]
    # two tests leave four layers, no class
    assert scan.scan_part(stubs, seeds, 0, 1, windows, last_tests=2) is None
    assert scan.scan_part(stubs, seeds, 0, 1, windows, last_tests=4).cls == scan.CLASS_SIX


def test_truncation_cuts_last_engine_at_fixed_test():
    # the cut seed keeps the tests that fit, later candidates get nothing
    cands = work(HEAVY, HEAVY, HEAVY, FIVE)
    parts = assign.assign(cands, budget=100, engines=2)
    assert summary(parts) == [(0, 0, 0, 12, 5, False, 0, 74), (0, 1, 0, 2, 7, False, 74, 94),
                              (1, 1, 2, 10, 5, False, 0, 60), (1, 2, 0, 6, 1, True, 60, 100)]
    assert [c.truncated for c in cands] == [False, False, True, True]
    assert [p.cut for p in parts] == [False, False, False, True]
    # a cut inside the first seed of a part
    cands = work(HEAVY, HEAVY, FIVE)
    parts = assign.assign(cands, budget=82, engines=1)
    assert summary(parts) == [(0, 0, 0, 12, 5, False, 0, 74), (0, 1, 0, 1, 2, True, 74, 82)]
    assert [c.truncated for c in cands] == [False, True, True]
    # a cut after whole seeds of a part
    cands = work(HEAVY, HEAVY)
    parts = assign.assign(cands, budget=95, engines=1)
    assert summary(parts)[-1] == (0, 1, 0, 3, 1, True, 74, 95)
    # with no room for a load the next engine does not exist, so the rest is cut
    cands = work(HEAVY, HEAVY)
    parts = assign.assign(cands, budget=74, engines=1)
    assert summary(parts) == [(0, 0, 0, 12, 5, False, 0, 74)]
    assert [c.truncated for c in cands] == [False, True]
    # room for the load alone gives no part either
    cands = work(HEAVY, HEAVY)
    assert summary(assign.assign(cands, budget=80, engines=1)) == [(0, 0, 0, 12, 5, False, 0, 74)]
    assert [c.truncated for c in cands] == [False, True]


def test_part_records_follow_the_package():
    cands = event.build_event([None, [[line_stub(3)], counts_stubs([2, 2, 2, 1, 1, 1])], None, None])
    cand = cands[1]
    cand.seeds = scan.make_seeds(cand.stubs)
    parts = assign.assign(cands, budget=30)
    record = assign.part_record(parts[1], cand, 6)
    assert (record.slot_tag, record.order, record.link, record.index) == (2, 1, 1, 1)
    assert (record.base_inner, record.n_inner, record.outer_base, record.n_outer) == (0, 6, 1, 3)
    assert (record.first_seed, record.num_seeds, record.seed_mask) == (5, 7, 0x7F << 5)
    assert Part.width() == 107
    word = record.pack()
    assert word >> 105 == 2 and (word >> 4) & ((1 << 48) - 1) == 0x7F << 5
    assert (word >> 52) & 0x1F == record.last_tests == 3 and word & 0xF == 0b1001
    assert Part.unpack(word) == record


def test_heavy_event_fills_every_engine(tables):
    ev = directed.make_event("heavy", np.random.default_rng([103, 6]), 6)
    result = process_event(6, [[c.stubs for c in s] for s in ev.sectors], tables)
    assert all(s.passed for c in result.candidates for s in c.seeds)
    assert result.charge == [104] * 8
    assert [c.truncated for c in result.candidates] == [False] * 12 + [True] * 2
    cut = [p for p in result.parts if p.cut]
    assert len(cut) == 1 and cut[0].engine == 7 and cut[0].end == 104
    full = len(result.candidates[cut[0].order].seeds[cut[0].first_seed + cut[0].num_seeds - 1].tested)
    assert 0 < cut[0].last_tests < full
    assert result.counters()["truncated_candidates"] == 1 and result.counters()["cut_candidates"] == 1
    assert result.summary["truncated"]


def test_review_event_does_not_truncate(tables):
    # nine (1,1,1)+2 and nine (2,2,2)+5 candidates: 144 stubs and 639 tests, every seed passing
    ev = directed.make_event("review", np.random.default_rng([104, 10]), 10)
    sectors = [[c.stubs for c in s] for s in ev.sectors]
    assert sum(len(c) for s in sectors for c in s) == 144
    result = process_event(10, sectors, tables)
    assert all(s.passed for c in result.candidates for s in c.seeds)
    assert sum(len(s.tested) for c in result.candidates for s in c.seeds) == 639
    assert sum(c.n_inner for c in result.candidates) == 81
    assert not any(c.truncated for c in result.candidates), result.charge
    assert sum(result.charge) == 639 + 81 + 6 * sum(1 for p in result.parts if not p.last_part)


def test_fit_issue_window():
    issued, missed = assign.fit_issue([(90, 3), (90, 1), (151, 2), (150, 0)])
    assert issued == {1: (100, 0), 3: (104, 1), 0: (152, 1), 2: (156, 2)} and missed == []
    issued, missed = assign.fit_issue([(80, k) for k in range(30)])
    assert len(issued) == 27 and issued[26] == (204, 2) and missed == [27, 28, 29]
    issued, missed = assign.fit_issue([(172, 0), (200, 1), (203, 2), (206, 3)])
    assert issued == {0: (172, 2), 1: (200, 1), 2: (204, 2)} and missed == [3]


def test_fit_issue_engine_follows_the_absolute_grid():
    # slot k of event v feeds engine (27 v + k) mod 4, so engines see their slots 16 cycles apart
    issued, _ = assign.fit_issue([(80, k) for k in range(27)], event_number=1)
    assert issued[0] == (100, 3) and issued[1] == (104, 0) and issued[26] == (204, 1)
    last_of_event_0 = assign.fit_issue([(80, k) for k in range(27)], event_number=0)[0][26]
    assert (last_of_event_0[1] + 1) % 4 == issued[0][1]


def test_float_filter_agrees_with_the_integer_filter():
    rng = np.random.default_rng(11)
    decided = 0
    for _ in range(4000):
        r1, r2 = int(rng.integers(2800, 4700)), int(rng.integers(4500, 6700))
        z1, z2 = int(rng.integers(-7680, 7681)), int(rng.integers(-7680, 7681))
        z0 = (z1 - r1 * (z2 - z1) / (r2 - r1)) / 64
        if r1 == r2 or abs(abs(z0) - 20.0) < 1e-6:
            continue
        s1 = floatmodel.FloatStub(0, 0, 0, r1 / 128, 0.0, z1 / 64)
        s2 = floatmodel.FloatStub(1, 0, 0, r2 / 128, 0.0, z2 / 64)
        assert floatmodel.seed_passes(s1, s2) == scan.seed_filter(filter_stub(r1, z1), filter_stub(r2, z2), 1280)
        decided += floatmodel.seed_passes(s1, s2)
        assert floatmodel.seed_passes(s1, s2, None)
    assert 100 < decided < 3900


def test_filter_limit_comes_from_the_table_image(tables):
    assert tables.z0_max == 1280 and (0x02040, 1280) in tables.writes()
    changed = tables.apply([(0x02040, 0x12345), (0x0203F, 7)])
    assert changed.z0_max == 0x2345 and tables.z0_max == 1280
    stubs = [line_stub(0, z=3000), line_stub(1), line_stub(2), line_stub(3), line_stub(4), line_stub(5)]
    geometry_free = SimpleNamespace(z0_max=0x2345)
    assert [s.passed for s in scan.make_seeds(stubs, geometry_free.z0_max)] == [True, True, True]
    assert [s.passed for s in scan.make_seeds(stubs, tables.z0_max)] == [False, True, False]
