# Playback planning of the vector writer

import json
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))

from models.ff import playback  # noqa: E402
from models.ff.formats import link_frame_capacity_ok, parse_link_frame  # noqa: E402
from models.ff.vectors import write_vectors  # noqa: E402

CASES = os.path.join(os.path.dirname(__file__), "cases")


def mode(slot, cycle, name, cut="any"):
    return ("sram_mode", [str(slot), str(cycle), name, cut])


def test_switch_windows_follow_the_documented_times():
    (first, last, on), = playback.switch_windows([mode(6, 10, "playback")], 28)
    taken = 108 * 6 + 11
    assert on and first == taken + 347 and last == taken + 383
    _, (first, last, on) = playback.switch_windows([mode(6, 10, "playback"), mode(20, 43, "idle")], 28)
    assert not on and first == 108 * 20 + 43 and last == 108 * 20 + 75


def test_switch_windows_refuse_bad_orders():
    with pytest.raises(ValueError):
        playback.switch_windows([mode(20, 43, "idle")], 28)
    with pytest.raises(ValueError):
        playback.switch_windows([mode(6, 10, "playback"), mode(7, 10, "playback")], 28)
    with pytest.raises(ValueError):
        playback.switch_windows([mode(6, 10, "playback"), mode(9, 0, "idle")], 28)
    with pytest.raises(ValueError):
        playback.switch_windows([mode(6, 108, "playback")], 28)


def test_requests_every_fourth_accepted_slot_and_the_loop_wraps():
    numbers = list(range(24))
    accepted = [slot >= 5 for slot in numbers]
    switches = [(108 * 8 + 50, True)]
    found = playback.sources(switches, numbers, accepted, 10, 2)
    assert found[:9] == ["live"] * 9
    assert found[9:14] == ["missing"] * 5
    assert found[14] == 0 and found[18] == 1 and found[22] == 0
    assert found[15:18] == ["missing"] * 3


def test_end_cuts_the_delivery_and_live_frames_pass_from_the_next_header():
    numbers = list(range(28))
    accepted = [slot >= 5 for slot in numbers]
    switches = [(108 * 9 + 50, True), (108 * 20 + 55, False)]
    found = playback.sources(switches, numbers, accepted, 10, 3)
    assert found[14] == 0 and found[18] == 1
    assert found[21] == "missing"
    assert found[22:] == ["live"] * 6

    # A header that arrives before the end is not taken
    switches = [(108 * 9 + 50, True), (108 * 21 + 20, False)]
    found = playback.sources(switches, numbers, accepted, 10, 3)
    assert found[22] == "missing" and found[23] == "live"


def test_plan_of_the_cases_is_exact_where_the_windows_clear_every_boundary():
    numbers = list(range(28))
    accepted = [slot >= 5 for slot in numbers]
    actions = [mode(6, 10, "playback"), mode(20, 43, "idle", "candidate")]
    outcomes = playback.plan(actions, numbers, accepted, 3)
    assert all(len(found) == 1 for found in outcomes)
    assert outcomes[10] == {"missing"} and outcomes[14] == {0} and outcomes[18] == {1}
    assert outcomes[22] == {"live"}


def test_plan_leaves_a_choice_where_the_end_meets_a_header():
    numbers = list(range(28))
    accepted = [slot >= 5 for slot in numbers]
    actions = [mode(6, 10, "playback"), mode(20, 100, "idle")]
    outcomes = playback.plan(actions, numbers, accepted, 3)
    assert outcomes[22] == {"live", "missing"}
    assert outcomes[23] == {"live"}


def test_plan_refuses_a_request_on_the_run_start():
    numbers = list(range(24))
    accepted = [slot >= 8 for slot in numbers]
    with pytest.raises(ValueError):
        playback.plan([mode(2, 10, "playback")], numbers, accepted, 2)


def test_sram_words_carry_the_capture_tags():
    loop = [[[0x123456] * 144 for _ in range(4)] for _ in range(2)]
    words = playback.sram_words(loop)
    assert len(words) == 2 * 576
    assert words[0] == (1 << 35) | 0x123456
    assert words[1] == (1 << 24) | 0x123456
    assert words[576 + 144 * 3 + 143] == (7 << 32) | (143 << 24) | 0x123456
    assert all(word & 0xFFFFFF == 0x123456 for word in words)


def test_random_events_fit_the_frame():
    rng = np.random.default_rng(5)
    for _ in range(3):
        event = playback.random_event(rng, 7, {"candidates": [4, 6], "stubs": [56, 70]})
        for sector in event.sectors:
            stubs = [c.stubs for c in sector]
            assert 4 <= len(stubs) <= 6 and link_frame_capacity_ok(stubs)
            assert all(len(c) <= playback.MAX_CANDIDATE_STUBS for c in stubs)


@pytest.mark.parametrize("name", ["playback_end", "playback_start"])
def test_case_vectors(tmp_path, name):
    with open(os.path.join(CASES, f"{name}.json")) as handle:
        case = json.load(handle)
    print(f"writing the vectors of {name}")
    write_vectors(case, str(tmp_path), progress=False)

    # Every loop frame is good and its words lie at 576 e + 144 k
    with open(tmp_path / "sram.hex") as handle:
        words = [int(line, 16) for line in handle]
    assert len(words) == 576 * len(case["loop"])
    for start in range(0, len(words), 144):
        frame = parse_link_frame([word & 0xFFFFFF for word in words[start:start + 144]])
        assert frame.crc_ok and frame.format_ok
        assert words[start] >> 35 == 1

    # Every compared slot is exact
    with open(tmp_path / "expect.txt") as handle:
        modes = [line.split()[2] for line in handle]
    assert set(modes) == {"skip", "exact"}
