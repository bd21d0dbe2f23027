# Model fit, output allocation and vector files

import json
import os
import sys
from types import SimpleNamespace

import numpy as np
import pytest

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from models.ff import detector, directed, formats, vectors  # noqa: E402
from models.ff.bitexact import fit, output  # noqa: E402
from models.ff.bitexact.convert import convert  # noqa: E402
from models.ff.formats import GStub  # noqa: E402
from models.ff.tables import default_tables  # noqa: E402

LINE_R = (2944, 4576, 6496, 8800, 11360, 13824)


@pytest.fixture(scope="module")
def fit_tables():
    return fit.default_tables()


def line_track(offsets=(0,) * 6, layers=range(6)):
    return {layer: GStub(layer=layer, mtype=0, bend=0, r=LINE_R[layer],
                         phi=1000 + (LINE_R[layer] - 8192) // 16 + offsets[layer],
                         z=-200 + (LINE_R[layer] - 8192) // 8)
            for layer in layers}


def test_perfect_line_removes_lowest_layer_on_tie(fit_tables):
    result = fit.fit(line_track(), fit_tables, cls=3)
    assert result.removed and result.removed_layer == 0 and result.mask == 0b111110
    assert result.rinv == (-1024 + 2) >> 2
    assert result.tanl == (2048 + 4) >> 3
    assert result.phi_ref == (4 * 1000 + 4) >> 3
    assert result.f_rphi == 0 and result.f_rz == 0
    assert result.features[7] == (3 << 13) | (5 << 10) | (2 << 8) | (1 << 7)


def test_outlier_is_removed(fit_tables):
    result = fit.fit(line_track(offsets=(0, 0, 0, 0, 40, 0)), fit_tables, cls=3)
    assert result.removed_layer == 4 and result.mask == 0b101111
    assert result.f_rphi <= 2 and result.worst > 0


def test_removal_refused_with_two_inner_layers(fit_tables):
    stubs = line_track(offsets=(0, 30, 0, 0, 0, 0), layers=(0, 1, 3, 4, 5))
    result = fit.fit(stubs, fit_tables, cls=1)
    assert not result.removed and result.refused and result.mask == 0b111011
    assert result.features[7] >> 6 & 1 == 1 and result.f_rphi > 0


def test_degenerate_fits(fit_tables):
    empty = fit.fit({}, fit_tables)
    assert (empty.mask, empty.rinv, empty.phi_ref, empty.tanl, empty.z0) == (0, 0, 0, 0, 0)
    # with mask 0 the reference phi and z are 0, whatever slot 0 holds
    slots = [GStub(0, 0, 0, 0, 800, -96)] + [fit.ZERO_STUB] * 5
    unused = fit.fit_slots(slots, 0, fit_tables)
    assert (unused.phi_ref, unused.z0) == (0, 0)
    assert fit.line_fit([0, 1], [100] * 6, 0, [5] * 6, [7, 9, 0, 0, 0, 0], 3, 4, 0) == (0, 0)
    assert fit.line_fit([], [100] * 6, 0, [5] * 6, [7] * 6, 0, 0, 0) == (0, 0)
    assert fit.exponent([0, 1], [-8192, 8191]) == 13 and fit.exponent([0], [-1]) == 0


def test_refit_keeps_the_first_fit_exponents(fit_tables):
    # removing layer 0 lowers the weight sum below the first fit's ew, which must stay
    stubs = [GStub(0, 0, -9, 2977, -12427, 2756), GStub(1, 0, -2, 4535, -12211, 4198),
             GStub(2, 0, -8, 6502, -11945, 6014), GStub(3, 0, -5, 8835, -11626, 8179),
             GStub(4, 0, -15, 11376, -11276, 10528), GStub(5, 0, -14, 13874, -10931, 12837)]
    result = fit.fit_slots(stubs, 0b011111, fit_tables, 1)
    assert (result.mask, result.removed, result.rinv, result.phi_ref, result.tanl, result.z0) == \
        (0b011110, True, -558, -5857, 1892, 4)
    assert [f & 0xFFFF for f in result.features] == [64978, 59679, 1892, 4, 0, 1, 6566, 12928]


def test_reciprocal_table_and_writes(fit_tables):
    assert fit.RECIP[0] == (2 ** 33 + 32784) // 65568 and min(fit.RECIP) >= 65552
    assert max(fit.RECIP) <= 131008
    writes = fit.table_writes(fit_tables)
    assert len(writes) == 128 + 128 + 16 + 15 + 1
    assert fit.apply_writes(fit.FitTables(), writes) == fit_tables
    assert fit_tables.bend_scale[0] == -round(2 * 23.0 * 0.16 / 0.01)


def test_generated_tracks_fit_their_curvature(fit_tables):
    rng = np.random.default_rng(11)
    geometry = detector.geometry()
    errors = []
    for ident in range(80):
        track, by_layer = directed.full_track(rng, 0, ident, pt=float(rng.uniform(3, 30)))
        stubs = {layer: convert(stub, geometry[0].modules[stub.module_id].geom)
                 for layer, stub in by_layer.items()}
        result = fit.fit(stubs, fit_tables, cls=3)
        errors.append(result.rinv - (-track.kappa / 2) * 2 ** 20)
        assert abs(result.tanl - track.tanl * 1024) < 30
    assert abs(np.median(errors)) < 3 and np.std(errors) < 20


def graded(order, sector, grade_sum):
    return SimpleNamespace(order=order, sector=sector, grade_sum=grade_sum)


def test_overflow_to_other_link():
    tracks = [graded(k, k % 2, 100 - k) for k in range(20)] + [graded(20 + k, 2 + k % 2, 50 + k) for k in range(5)]
    links, dropped = output.allocate(tracks)
    assert [t.order for t in links[0]] == list(range(17))
    assert [t.order for t in links[1]] == [17, 18, 19, 24, 23, 22, 21, 20]
    assert dropped == []
    tracks = [graded(k, 1, 100 - k) for k in range(20)] + [graded(20 + k, 3, 0) for k in range(15)]
    links, dropped = output.allocate(tracks)
    assert len(links[1]) == 17 and [t.order for t in links[1]][:2] == [17, 18]
    assert [t.order for t in dropped] == [19]


def test_overflow_on_both_links_drops_lowest():
    tracks = [graded(k, k % 4, 7) for k in range(40)]
    links, dropped = output.allocate(tracks)
    assert len(links[0]) == len(links[1]) == 17
    assert [t.order for t in links[0]][:3] == [0, 1, 4]
    assert sorted(t.order for t in dropped) == [33, 35, 36, 37, 38, 39]


def test_frame_header_counts_the_whole_event():
    track = formats.Track(1, 3, 0x3F, 0, 5, 1, 10, 20, 30, 40)
    items = [SimpleNamespace(order=k, sector=1, grade_sum=50 - k, track=track) for k in range(36)]
    links, dropped = output.allocate(items)
    assert [len(links[0]), len(links[1]), len(dropped)] == [17, 17, 2]
    summary = {"truncated": False, "not_fitted": 0, "dropped": len(dropped), "capped": False}
    frames = output.event_frames(9, 0b1000, links, summary)
    assert [frame[2] for frame in frames] == [(0b1000 << 6) | 36] * 2
    assert [frame[3] for frame in frames] == [1 << 7] * 2


def test_vector_files(tmp_path):
    case = {"description": "short check", "seed": 5, "slots": 9, "event_offset": 250,
            "events": [{"slot": 5, "kind": "imbalance"}],
            "scenario": ["align 1", "start 2", "crc_error 4 1", "stop 8"]}
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    assert vectors.main(["--case", str(path), "--out", str(tmp_path / "out")]) == 0
    folder = tmp_path / "out"
    expect = (folder / "expect.txt").read_text().split("\n")[:-1]
    assert expect[0] == "0 250 skip" and expect[2] == "2 252 exact" and expect[8] == "8 2 nodata"
    links = [[int(x, 16) for x in (folder / f"link{k}.hex").read_text().split()] for k in range(4)]
    outs = [[int(x, 16) for x in (folder / f"out{k}.hex").read_text().split()] for k in range(2)]
    assert all(len(words) == 9 * 144 for words in links + outs)
    for slot in range(9):
        for link in range(4):
            frame = formats.parse_link_frame(links[link][144 * slot:144 * slot + 144], 250 + slot)
            assert frame.crc_ok == ((slot, link) != (4, 1))
        for link in range(2):
            frame = formats.parse_output_frame(outs[link][144 * slot:144 * slot + 144])
            assert frame["event"] == (250 + slot) & 0xFF and frame["link"] == link
            assert frame["sector_empty"] == (0b0010 if slot == 4 else 0xF if slot in (0, 1, 8) else 0)
    imbalance = [formats.parse_output_frame(outs[k][144 * 5:144 * 6]) for k in range(2)]
    assert len(imbalance[0]["tracks"]) == 17
    assert [t.sector for t in imbalance[1]["tracks"]].count(0) + \
        [t.sector for t in imbalance[1]["tracks"]].count(1) >= 1
    counters = dict(line.split() for line in (folder / "counters.txt").read_text().splitlines())
    assert counters["accepted_events"] == "6" and counters["link1_crc"] == "1"
    assert counters["bad_frames"] == "1" and counters["link0_crc"] == "0"
    assert int(counters["sent_on_link0"]) + int(counters["sent_on_link1"]) == int(counters["fitted"])
    tables = (folder / "tables.txt").read_text().splitlines()
    assert all(len(line) == 14 for line in tables) and tables[0] == "01000 " + \
        f"{default_tables().geometry[0][0].bus_words()[0]:08X}"
    assert (folder / "scenario.txt").read_text().splitlines()[1:] == case["scenario"]


def test_slot_modes_around_faults():
    case = {"seed": 1, "slots": 40, "relock_slots": 5}
    actions = vectors.parse_scenario(["align 1", "start 3", "clock_stop 2 10 100 10000 0",
                                      "reset proc 30 0 108", "# comment only"])
    plans, changes = vectors.plan_slots(case, actions)
    modes = [p.mode for p in plans]
    assert modes[:3] == ["skip"] * 3 and modes[3:19] == ["exact"] * 16
    # the clock returns at 144 * 10 + 100 + 1200 transmit cycles, in slot 19
    assert [p.present[2] for p in plans[9:21]] == [True] + [False] * 10 + [True]
    assert modes[20:24] == ["either"] * 4 and plans[20].relocking == {2}
    # the reset ends at 144 * 30 + 144 transmit cycles, at the reference of the slot 30 event
    assert modes[24:34] == ["nodata_or_exact"] * 10
    assert all(plans[s].present == [True] * 4 for s in range(24, 30))
    assert all(plans[s].present == [False] * 4 for s in range(30, 34))
    # then every link may still be relocking
    assert modes[34:] == ["either"] * 6 and changes == []
    assert all(plans[s].relocking == {0, 1, 2, 3} for s in range(34, 40))
    plans, _ = vectors.plan_slots(dict(case, reset_relock_slots=3),
                                  vectors.parse_scenario(["start 3", "link_off 1", "reset proc 20 0 108"]))
    assert [p.mode for p in plans[24:30]] == ["either"] * 3 + ["exact"] * 3
    assert plans[24].relocking == {0, 2, 3}
    with pytest.raises(ValueError):
        vectors.parse_scenario(["skew 1"])
    with pytest.raises(ValueError):
        vectors.parse_scenario(["jump 3"])
    with pytest.raises(ValueError):
        vectors.plan_slots(case, vectors.parse_scenario(["reset tx 5 0 10", "start 2"]))
