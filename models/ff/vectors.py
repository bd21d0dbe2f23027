# Testbench vector writer

import argparse
import json
import math
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from . import directed
from . import playback
from .bitexact.model import process_event
from .bitexact.output import nodata_frames
from .formats import TREE_BASE, Window, build_link_frame, window_address
from .tables import default_tables, read_table_file, write_table_file

SLOT_TX = 144
TX_PER_PROC = 4 / 3
OUTPUT_SLOTS = 5            # slots from an event's input frames to the end of its output frame
DEFAULT_RELOCK_SLOTS = 84   # 100 us of relock time, in slots
DEFAULT_RESET_SETTLE = 2
DEFAULT_RESET_RELOCK = 16   # slots after the settle window in which links may still relock
CLOSE_TX = 32               # close at processing cycle 24, in transmit cycles after E
RX_DOMAINS = ("rx0", "rx1", "rx2", "rx3")
RUN_KEYS = {"align", "align_wrap", "phase_write", "align_after", "start", "stop", "write", "load", "write_reset"}
LINK_KEYS = {"skew", "link_phase", "lane_skew", "wander", "link_off"}
FAULT_KEYS = {"crc_error", "clock_stop", "reset", "wrong_event"}
FIELD_COUNTS = {"skew": 2, "link_phase": 2, "lane_skew": 3, "wander": 4, "link_off": 1,
                "align": 1, "align_wrap": 1, "phase_write": 1, "align_after": 3, "start": 1,
                "stop": 1, "write": 4, "load": 2, "crc_error": 2, "clock_stop": 5, "reset": 4,
                "wrong_event": 3, "write_reset": 4}


@dataclass
class SlotPlan:
    mode: str = "skip"
    present: list = field(default_factory=lambda: [True] * 4)
    relocking: set = field(default_factory=set)     # links that may still show empty
    accepted: bool = False
    tables: int = 0             # index of the table set in force


FIELD_COUNTS.update(playback.FIELD_COUNTS)


def parse_scenario(lines):
    actions = []
    for number, raw in enumerate(lines, 1):
        text = raw.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        key, args = fields[0], fields[1:]
        if key not in FIELD_COUNTS:
            raise ValueError(f"scenario line {number}: unknown key {key!r}")
        if len(args) != FIELD_COUNTS[key]:
            raise ValueError(f"scenario line {number}: {key} takes {FIELD_COUNTS[key]} fields")
        actions.append((key, args))
    return actions


def slot_events(case):
    """Event kind and parameters for every slot."""
    slots = case["slots"]
    kinds = [("average", {})] * slots
    for entry in case.get("events", []):
        if "slot" in entry:
            chosen = [entry["slot"]]
        elif "slots" in entry:
            first, last = entry["slots"]
            chosen = range(first, last + 1)
        else:
            chosen = range(slots)
        for slot in chosen:
            if not 0 <= slot < slots:
                raise ValueError(f"event entry slot {slot} outside the case")
            kinds[slot] = (entry["kind"], entry)
    return kinds


def plan_slots(case, actions):
    """Mode, sector presence and table set of every slot."""
    slots = case["slots"]
    plans = [SlotPlan() for _ in range(slots)]
    relock = case.get("relock_slots", DEFAULT_RELOCK_SLOTS)
    settle = case.get("reset_settle_slots", DEFAULT_RESET_SETTLE)
    reset_relock = case.get("reset_relock_slots", DEFAULT_RESET_RELOCK)
    links_off = {int(args[0]) for key, args in actions if key == "link_off"}

    # Follow the run state and the table sets
    table_set = 0
    events = sorted(((int(args[0]), key, args) for key, args in actions if key in RUN_KEYS),
                    key=lambda item: item[0])
    pending_tables = []
    table_changes = []
    for slot, key, args in events:
        if key in ("load",) or (key == "write" and args[3] == "ok"):
            pending_tables.append((key, args))
        elif key == "write_reset":
            # Only before the first start, where the processing reset meets no event
            if any(p.accepted for p in plans):
                raise ValueError("write_reset is modelled only before the first start")
            pending_tables.append(("write", args[:3] + ["ok"]))
        elif key == "start":
            if pending_tables:
                table_set += 1
                table_changes.append(list(pending_tables))
                pending_tables = []
            for s in range(slot, slots):
                plans[s].accepted = True
                plans[s].mode = "exact"
                plans[s].tables = table_set
        elif key == "stop":
            for s in range(slot, slots):
                plans[s].accepted = False
                plans[s].mode = "nodata"
    if pending_tables:
        raise ValueError("table writes after the last start have no effect on any event")
    if not any(p.accepted for p in plans):
        raise ValueError("the case never starts the run")

    # Apply the link faults
    for key, args in actions:
        if key == "link_off":
            for plan in plans:
                plan.present[int(args[0])] = False
        elif key in ("crc_error", "wrong_event"):
            slot, link = int(args[0]), int(args[1])
            plans[slot].present[link] = False
        elif key == "clock_stop":
            link, slot, word = int(args[0]), int(args[1]), int(args[2])
            duration = float(args[3]) * 0.12
            back = SLOT_TX * slot + word + duration
            last_lost = math.floor(back / SLOT_TX)
            for s in range(slot, min(slots, last_lost + 1)):
                plans[s].present[link] = False
            for s in range(last_lost + 1, min(slots, last_lost + 1 + relock)):
                if plans[s].mode == "exact":
                    plans[s].mode = "either"
                    plans[s].relocking.add(link)
        elif key == "reset":
            domain, slot, word, cycles = args[0], int(args[1]), int(args[2]), int(args[3])
            if domain in RX_DOMAINS:
                plan_link_reset(plans, int(domain[2]), slot, word, cycles, reset_relock)
                continue
            if domain != "proc":
                raise ValueError(f"reset of {domain} has no expected frames in the model")
            end = SLOT_TX * slot + word + cycles * TX_PER_PROC
            boundary = math.ceil(end / SLOT_TX) * SLOT_TX
            first = max(0, slot - OUTPUT_SLOTS - 1)
            last = min(slots - 1, math.ceil(end / SLOT_TX) + settle)
            relinking = set(range(4)) - links_off

            # Events in flight are lost or complete, later ones see every link unlocked
            for s in range(first, last + 1):
                if plans[s].mode in ("exact", "either"):
                    plans[s].mode = "nodata_or_exact"
                    if SLOT_TX * (s + 1) >= boundary:
                        plans[s].present = [False] * 4
                        plans[s].relocking = set()

            # Links relock after the reset, all in one slot
            for s in range(last + 1, min(slots, last + 1 + reset_relock)):
                if plans[s].mode in ("exact", "either"):
                    plans[s].mode = "either"
                    plans[s].relocking |= relinking
    return plans, table_changes


def plan_link_reset(plans, link, slot, word, cycles, relock):
    """Sector presence around a reset of one input link, taking the link as unskewed."""
    begin = SLOT_TX * slot + word
    end = begin + cycles

    # Refuse a reset next to a close, where the first event that it empties is not known
    distance = (begin - CLOSE_TX) % SLOT_TX
    if min(distance, SLOT_TX - distance) < 16:
        raise ValueError(f"reset of link {link} starts within 16 cycles of a close")

    # Empty the sector from the first close after the reset starts to the first whole frame after
    # the release, because the link locks on its second good frame at the earliest
    first = (begin - CLOSE_TX) // SLOT_TX
    last = math.ceil(end / SLOT_TX)
    for s in range(first, min(len(plans), last + 1)):
        plans[s].present[link] = False
    for s in range(last + 1, min(len(plans), last + 1 + relock)):
        if plans[s].mode == "exact":
            plans[s].mode = "either"
            plans[s].relocking.add(link)


def wrong_event_frames(case, actions):
    """Header event number of every frame that a wrong_event action names, by slot and link."""
    frames = {}
    for key, args in actions:
        if key != "wrong_event":
            continue
        slot, link, number = int(args[0]), int(args[1]), int(args[2])
        if not 0 < slot < case["slots"] - 1 or not 0 <= link < 4 or not 0 <= number < 256:
            raise ValueError(f"wrong_event {' '.join(args)}: slot, link or number out of range")
        if number == event_number(case, slot):
            raise ValueError(f"wrong_event {' '.join(args)}: the number is the slot's own")
        frames[(slot, link)] = number
    return frames


def table_sets(case, table_changes, folder):
    base = default_tables()
    sets = [base]
    for changes in table_changes:
        writes = []
        for key, args in changes:
            if key == "load":
                writes += read_table_file(os.path.join(folder, args[1]))
            else:
                writes.append((int(args[1], 16), int(args[2], 16)))
        sets.append(sets[-1].apply(writes))
    return sets


def write_case_tables(case, folder):
    """Write the extra table files that the case's load actions name."""
    base = default_tables()
    for name, spec in case.get("table_files", {}).items():
        if spec.get("kind") == "tree":
            tree = TREE_BASE + 64 * spec["tree"]
            node = (spec["feature"] << 16) | (spec["threshold"] & 0x7FFF)
            writes = [(tree + n, node) for n in range(31)]
            writes += [(tree + 32 + j, spec["leaf"] & 0xFF) for j in range(32)]
            write_table_file(os.path.join(folder, name), writes)
            continue
        if spec.get("kind") != "windows":
            raise ValueError(f"table file {name}: unknown kind")
        scale = spec["scale"]
        windows = {key: (max(1, round(w_rphi * scale)), max(1, round(w_rz * scale)))
                   for key, (w_rphi, w_rz) in base.windows.items()}
        writes = [(window_address(*key), Window(w_rz=w[1], w_rphi=w[0]).pack())
                  for key, w in sorted(windows.items())]
        write_table_file(os.path.join(folder, name), writes)


def trace_record(slot, number, mode, result):
    """Per-unit results of one event for debugging a testbench mismatch."""
    record = {"slot": slot, "event": number, "mode": mode}
    if result is None:
        return record
    record["sector_empty"] = result.sector_empty
    record["charge"] = result.charge
    record["parts"] = [[p.engine, p.order, p.first_seed, p.num_seeds, f"{p.seed_mask:012X}",
                        p.last_tests, int(p.cut), p.start, p.end] for p in result.parts]
    record["candidates"] = []
    for cand in result.candidates:
        track = result.tracks.get(cand.order)
        record["candidates"].append({
            "order": cand.order, "link": cand.link, "index": cand.index,
            "base_inner": cand.base_inner, "n_inner": cand.n_inner,
            "outer_base": cand.outer_base, "n_outer": cand.n_outer,
            "seeds": len(cand.seeds), "passing": sum(1 for s in cand.seeds if s.passed),
            "kept": len(cand.stubs), "dropped": cand.dropped, "truncated": int(cand.truncated),
            "cls": track.cls if track else 0, "seed": track.seed if track else None,
            "ready": result.ready.get(cand.order), "issue": result.issued.get(cand.order)})
    record["graded"] = [{"order": g.order, "grade_sum": g.grade_sum, "mask": g.track.mask,
                         "word": f"{g.track.pack():020X}"} for g in result.graded]
    record["dropped"] = [t.order for t in result.dropped]
    return record


EVENT_COUNTERS = ("dropped_stubs", "capped_candidates", "truncated_candidates", "cut_candidates",
                  "not_fitted", "unlocked_sectors", "missing_frames", "bad_frames",
                  "accepted_events", "survivors", "fitted", "parts", "no_work", "sorted_events",
                  "dropped_tracks", "moved_to_link1", "moved_to_link0", "sent_on_link0",
                  "sent_on_link1", "wrong_event", "dispatcher_fault", "lost_tracks", "stale_tracks")


def reset_lock_counts(actions, links_off):
    """Lock lost and locked counts of every link, each reset finding every link that is on locked."""
    if any(key == "clock_stop" for key, _ in actions):
        raise ValueError("lock counts of a case with both a reset and a clock stop are not modelled")
    lost = [0] * 4
    for key, args in actions:
        if key != "reset":
            continue
        if args[0] == "proc":
            hit = range(4)
        elif args[0] in RX_DOMAINS:
            hit = [int(args[0][2])]
        else:
            raise ValueError(f"reset of {args[0]}: lock counts not modelled")
        for link in hit:
            if link not in links_off:
                lost[link] += 1
    result = []
    for link in range(4):
        off = link in links_off
        result.append((f"link{link}_lock_lost", lost[link]))
        result.append((f"link{link}_locked", 0 if off else 1 + lost[link]))
    return result


def expected_counters(actions, totals, events_exact, crc_errors, links_off, lock_counts=False):
    """Counter totals that the case fixes exactly, as (name, value) pairs."""
    if any(key == "reset" for key, _ in actions):
        return reset_lock_counts(actions, links_off) if lock_counts else []
    stopped = {int(args[0]) for key, args in actions if key == "clock_stop"}
    result = []
    for link in range(4):
        off = link in links_off
        if link not in stopped:
            result.append((f"link{link}_crc", 0 if off else sum(1 for s, k in crc_errors if k == link)))
            result.append((f"link{link}_format", 0))
        result.append((f"link{link}_lock_lost", int(link in stopped)))
        result.append((f"link{link}_clock_lost", int(link in stopped)))
        result.append((f"link{link}_realign", 0))
        result.append((f"link{link}_locked", 0 if off else 1 + int(link in stopped)))
        result.append((f"link{link}_overflow", 0))
    if events_exact and not stopped:
        totals = dict(totals)
        totals["sorted_events"] = totals.get("accepted_events", 0)
        for name in EVENT_COUNTERS:
            result.append((name, totals.get(name, 0)))
    return result


def hex_lines(words, digits):
    return "".join(f"{w:0{digits}X}\n" for w in words)


def event_number(case, slot):
    return (case.get("event_offset", 0) + slot) & 0xFF


def write_vectors(case, folder, progress=True):
    os.makedirs(folder, exist_ok=True)
    actions = parse_scenario(case.get("scenario", []))
    write_case_tables(case, folder)
    plans, table_changes = plan_slots(case, actions)
    sets = table_sets(case, table_changes, folder)
    kinds = slot_events(case)
    numbers = [event_number(case, s) for s in range(case["slots"])]
    loop = playback.Playback(case, actions, plans, numbers, folder)
    crc_errors = {(int(a[0]), int(a[1])) for k, a in actions if k == "crc_error"}
    links_off = {int(a[0]) for k, a in actions if k == "link_off"}
    wrong_numbers = wrong_event_frames(case, actions)

    link_files = [open(os.path.join(folder, f"link{k}.hex"), "w") for k in range(4)]
    out_files = [open(os.path.join(folder, f"out{k}.hex"), "w") for k in range(2)]
    alt_files = [open(os.path.join(folder, f"out{k}_alt.hex"), "w") for k in range(2)]
    expect = []
    traces = []
    totals = {}
    exact_counters = True
    for slot in range(case["slots"]):
        number = event_number(case, slot)
        kind, spec = kinds[slot]
        rng = np.random.default_rng([case["seed"], slot])
        make_event = playback.make_event if kind in playback.KINDS else directed.make_event
        event = make_event(kind, rng, number, spec)

        # Write the input frames
        for link in range(4):
            words = build_link_frame(wrong_numbers.get((slot, link), number),
                                     [c.stubs for c in event.sectors[link]])
            if (slot, link) in crc_errors:
                words[143] ^= 0x0001
            link_files[link].write(hex_lines(words, 6))

        # Compute the expected output
        plan = plans[slot]
        table = sets[plan.tables]
        sectors = [[c.stubs for c in event.sectors[k]] if plan.present[k] else None
                   for k in range(4)]

        # Take the played or missing sectors where playback decides the event
        played = loop.sectors(slot, sectors)
        if played and plan.mode == "exact":
            sectors, played_alt = played
            if played_alt is not sectors:
                plan.mode = "either"
        result = None
        if plan.mode in ("skip", "nodata"):
            frames = nodata_frames(number)
            alternative = frames
        else:
            result = process_event(number, sectors, table)
            frames = result.frames
            alternative = frames
            counters = result.counters()
            counters["bad_frames"] = sum(1 for link in range(4)
                                         if (slot, link) in crc_errors and link not in links_off)
            counters["unlocked_sectors"] = len(links_off)
            wrong = sum(1 for link in range(4)
                        if (slot, link) in wrong_numbers and link not in links_off)
            counters["wrong_event"] = wrong
            counters["missing_frames"] = wrong
            if played:
                counters["missing_frames"] = sum(1 for s in sectors if s is None)
            if plan.mode == "either":
                alt_sectors = [None if k in plan.relocking else s for k, s in enumerate(sectors)]
                if played:
                    alt_sectors = played_alt
                alt_result = process_event(number, alt_sectors, table)
                alternative = alt_result.frames
            if plan.mode != "exact":
                exact_counters = False
            for name, value in counters.items():
                totals[name] = totals.get(name, 0) + value
            totals["accepted_events"] = totals.get("accepted_events", 0) + 1
        for link in range(2):
            out_files[link].write(hex_lines(frames[link], 3))
            alt_files[link].write(hex_lines(alternative[link], 3))
        expect.append(f"{slot} {number} {plan.mode}\n")
        traces.append(json.dumps(trace_record(slot, number, plan.mode, result)) + "\n")
        if progress and (slot % 100 == 0 or slot == case["slots"] - 1):
            print(f"vectors: slot {slot} of {case['slots']}", flush=True)

    for handle in link_files + out_files + alt_files:
        handle.close()
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        handle.writelines(expect)
    with open(os.path.join(folder, "trace.jsonl"), "w") as handle:
        handle.writelines(traces)
    counters = expected_counters(actions, totals, exact_counters, crc_errors, links_off,
                                  case.get("lock_counts", False))
    if any(key == "write_reset" for key, _ in actions):
        # The processing reset unlocks every link, so only the event counts are fixed
        counters = [(name, value) for name, value in counters if not name.startswith("link")]
    with open(os.path.join(folder, "counters.txt"), "w") as handle:
        for name, value in counters:
            handle.write(f"{name} {value}\n")
    write_table_file(os.path.join(folder, "tables.txt"), sets[0].writes())
    with open(os.path.join(folder, "scenario.txt"), "w") as handle:
        handle.write(f"# {case.get('description', 'case')}, written by models.ff.vectors\n")
        for line in case.get("scenario", []):
            handle.write(line + "\n")
    return plans


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the vector files of one case")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    with open(args.case) as handle:
        case = json.load(handle)
    print(f"vectors: case {args.case}, {case['slots']} slots, into {args.out}", flush=True)
    plans = write_vectors(case, args.out)
    modes = {}
    for plan in plans:
        modes[plan.mode] = modes.get(plan.mode, 0) + 1
    print("vectors: done, " + ", ".join(f"{n} {m}" for m, n in sorted(modes.items())), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
