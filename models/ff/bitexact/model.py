# Event model

from dataclasses import dataclass, field

from ..formats import Geom, Track
from . import fit as fit_unit
from .assign import assign, engine_charge, fit_issue, ready_times
from .convert import convert
from .event import build_event
from .output import allocate, event_frames
from .scan import make_seeds, merge, scan_part
from .score import grade, grade_sum

EMPTY_GEOM = Geom(0, 0, 0, 0)


@dataclass
class Graded:
    order: int
    sector: int
    grade_sum: int
    track: Track
    fit: object
    stubs: dict                 # layer -> kept-stub index used by the fit


@dataclass
class EventResult:
    number: int
    sector_empty: int
    candidates: list
    parts: list
    part_results: list
    tracks: dict                # order -> merged TrackCand
    ready: dict
    issued: dict
    not_fitted: list
    graded: list
    links: list
    dropped: list
    charge: list
    frames: list = field(default_factory=list)

    @property
    def summary(self):
        return {"truncated": any(c.truncated for c in self.candidates),
                "capped": any(c.capped for c in self.candidates),
                "not_fitted": len(self.not_fitted), "dropped": len(self.dropped)}

    def counters(self):
        """Event counts under the counter names of the vector files."""
        with_part = {part.order for part in self.parts}
        truncated = [c for c in self.candidates if c.truncated]
        return {"candidates": len(self.candidates),
                "dropped_stubs": sum(c.dropped for c in self.candidates),
                "capped_candidates": sum(1 for c in self.candidates if c.capped),
                "truncated_candidates": sum(1 for c in truncated if c.order in with_part),
                "cut_candidates": sum(1 for c in truncated if c.order not in with_part),
                "not_fitted": len(self.not_fitted),
                "survivors": sum(1 for t in self.tracks.values() if t is not None),
                "fitted": len(self.graded),
                "parts": len(self.parts),
                "no_work": sum(1 for c in self.candidates if not c.workable),
                "dropped_tracks": len(self.dropped),
                "moved_to_link1": sum(1 for t in self.links[1] if t.sector < 2),
                "moved_to_link0": sum(1 for t in self.links[0] if t.sector >= 2),
                "sent_on_link0": len(self.links[0]),
                "sent_on_link1": len(self.links[1])}


def window_lookup(windows):
    full = {}
    for mtype in (0, 1):
        for kind in range(4):
            for layer in range(8):
                full[(mtype, kind, layer)] = windows.get((mtype, kind, layer), (0, 0))
    return full


def convert_sectors(sectors, tables):
    """sectors[link]: None for an empty sector or a list of LinkStub candidates."""
    result = []
    for link, cands in enumerate(sectors):
        if cands is None:
            result.append(None)
            continue
        entries = tables.geometry[link]
        result.append([[convert(s, entries[s.module_id] if s.module_id < len(entries) else EMPTY_GEOM)
                        for s in cand] for cand in cands])
    return result


def process_event(number, sectors, tables, budget=None):
    """Run one event through every unit and return its EventResult."""
    # Convert and build the event
    gsectors = convert_sectors(sectors, tables)
    sector_empty = sum(1 << k for k, s in enumerate(gsectors) if s is None)
    candidates = build_event(gsectors)
    for cand in candidates:
        if cand.workable:
            cand.seeds = make_seeds(cand.stubs, tables.z0_max)

    # Assign, scan and merge
    parts = assign(candidates) if budget is None else assign(candidates, budget=budget)
    windows = window_lookup(tables.windows)
    part_results = []
    per_candidate = {}
    for part in parts:
        cand = candidates[part.order]
        result = scan_part(cand.stubs, cand.seeds, part.first_seed, part.num_seeds, windows,
                           part.last_tests, part.seed_mask)
        part_results.append(result)
        per_candidate.setdefault(part.order, []).append(result)
    tracks = {order: merge(results) for order, results in per_candidate.items()}

    # Issue the survivors to the fit
    ready = ready_times(parts)
    survivors = [(ready[order], order) for order, track in tracks.items() if track is not None]
    issued, not_fitted = fit_issue(survivors, number)

    # Fit and grade
    graded = []
    for order in sorted(issued, key=lambda o: issued[o][0]):
        cand = candidates[order]
        track = tracks[order]
        stubs = {layer: cand.stubs[k] for layer, k in track.stubs.items()}
        result = fit_unit.fit(stubs, tables.fit, track.cls)
        total = grade_sum(result.features, tables.forest)
        flags = (int(cand.truncated) << 2) | (int(cand.capped) << 1) | int(result.removed)
        word = Track(sector=cand.link, cls=track.cls, mask=result.mask, flags=flags,
                     grade=grade(total), chi2_code=result.chi2_code, rinv=result.rinv,
                     phi_ref=result.phi_ref, tanl=result.tanl, z0=result.z0)
        used = {layer: k for layer, k in track.stubs.items() if result.mask >> layer & 1}
        graded.append(Graded(order, cand.link, total, word, result, used))

    # Allocate the tracks to the links
    links, dropped = allocate(graded)
    event = EventResult(number, sector_empty, candidates, parts, part_results, tracks, ready,
                        issued, not_fitted, graded, links, dropped, engine_charge(parts))
    event.frames = event_frames(number, sector_empty, links, event.summary)
    return event
