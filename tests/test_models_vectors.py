# Vector writer scenarios

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from models.ff import directed, vectors  # noqa: E402
from models.ff.bitexact.model import process_event  # noqa: E402
from models.ff.formats import header_fields, parse_link_frame  # noqa: E402
from models.ff.tables import default_tables  # noqa: E402


def plan(scenario, slots=30, **keys):
    case = dict(seed=1, slots=slots, scenario=scenario, **keys)
    actions = vectors.parse_scenario(scenario)
    plans, _ = vectors.plan_slots(case, actions)
    return case, actions, plans


def test_new_verbs_parse_with_their_field_counts():
    actions = vectors.parse_scenario(["align_after 3 3 220", "wrong_event 10 2 9"])
    assert actions == [("align_after", ["3", "3", "220"]), ("wrong_event", ["10", "2", "9"])]
    with pytest.raises(ValueError):
        vectors.parse_scenario(["wrong_event 10 2"])
    with pytest.raises(ValueError):
        vectors.parse_scenario(["align_after 3 3"])


def test_wrong_event_empties_only_its_own_slot():
    case, actions, plans = plan(["align 3", "start 5", "wrong_event 10 2 9"], slots=20)
    assert vectors.wrong_event_frames(case, actions) == {(10, 2): 9}
    for s, slot_plan in enumerate(plans):
        assert slot_plan.present == [True, True, s != 10, True]


def test_wrong_event_refuses_the_slots_own_number():
    case, actions, _ = plan(["align 3", "start 5", "wrong_event 10 2 10"], slots=20)
    with pytest.raises(ValueError):
        vectors.wrong_event_frames(case, actions)
    case, actions, _ = plan(["align 3", "start 5", "wrong_event 19 2 3"], slots=20)
    with pytest.raises(ValueError):
        vectors.wrong_event_frames(case, actions)


def test_wrong_event_frame_keeps_a_good_crc_and_counts(tmp_path):
    case = dict(seed=3, slots=12, scenario=["align 2", "start 4", "wrong_event 7 1 10"],
                events=[{"kind": "empty"}])
    vectors.write_vectors(case, str(tmp_path), progress=False)
    with open(tmp_path / "link1.hex") as handle:
        words = [int(line, 16) for line in handle]
    frame = parse_link_frame(words[7 * 144:8 * 144])
    assert frame.crc_ok and frame.format_ok
    assert header_fields(words[7 * 144])[1] == 10
    assert header_fields(words[6 * 144])[1] == 6
    with open(tmp_path / "counters.txt") as handle:
        counts = dict(line.split() for line in handle)
    assert counts["wrong_event"] == "1"
    assert counts["missing_frames"] == "1"
    assert counts["bad_frames"] == "0"


def test_link_reset_empties_the_sector_until_relock():
    _, _, plans = plan(["align 3", "start 5", "reset rx1 10 72 120"], reset_relock_slots=4)

    # Reset from word 72 of slot 10 to word 48 of slot 11, the frame of slot 12 is the first whole one
    for s in (10, 11, 12):
        assert plans[s].present == [True, False, True, True] and plans[s].mode == "exact"
    for s in (13, 14, 15, 16):
        assert plans[s].mode == "either" and plans[s].relocking == {1}
    assert plans[9].mode == "exact" and all(plans[9].present)
    assert plans[17].mode == "exact" and all(plans[17].present)


def test_link_reset_next_to_a_close_is_refused():
    with pytest.raises(ValueError):
        plan(["align 3", "start 5", "reset rx1 10 40 120"])


def test_lock_counts_of_resets():
    actions = vectors.parse_scenario(["align 3", "start 5", "reset rx1 10 72 120"])
    counts = dict(vectors.expected_counters(actions, {}, False, set(), set(), lock_counts=True))
    assert counts == {"link0_lock_lost": 0, "link0_locked": 1, "link1_lock_lost": 1, "link1_locked": 2,
                      "link2_lock_lost": 0, "link2_locked": 1, "link3_lock_lost": 0, "link3_locked": 1}

    actions = vectors.parse_scenario(["align 3", "start 5", "link_off 2", "reset proc 12 72 90"])
    counts = dict(vectors.expected_counters(actions, {}, False, set(), {2}, lock_counts=True))
    assert [counts[f"link{k}_lock_lost"] for k in range(4)] == [1, 1, 0, 1]
    assert [counts[f"link{k}_locked"] for k in range(4)] == [2, 2, 0, 2]

    # Without the case key a reset case fixes no total, as before
    assert vectors.expected_counters(actions, {}, False, set(), {2}) == []


def test_layer0_flood_drops_66_stubs_per_sector():
    event = directed.make_event("layer0_flood", np.random.default_rng([5, 1]), 3)
    assert [len(sector) for sector in event.sectors] == [1, 1, 1, 1]
    assert all(len(c.stubs) == 70 and {s.layer for s in c.stubs} == {0}
               for sector in event.sectors for c in sector)
    result = process_event(3, [[c.stubs for c in sector] for sector in event.sectors], default_tables())
    counts = result.counters()
    assert counts["dropped_stubs"] == 4 * 66
    assert counts["capped_candidates"] == 4
    assert counts["no_work"] == 4


def test_table_writes_leave_the_tables_they_start_from():
    from models.ff.formats import TREE_BASE
    from models.ff.tables import default_tables
    base = default_tables()
    before = list(base.forest[0].leaves)
    written = base.apply([(TREE_BASE + 32, 0x40)])
    assert written.forest[0].leaves[0] == 0x40
    assert list(base.forest[0].leaves) == before
    assert list(default_tables().forest[0].leaves) == before
