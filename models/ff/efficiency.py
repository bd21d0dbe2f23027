# Efficiency and load run

import argparse
import json
import multiprocessing
import os
import subprocess
import sys
import time

import numpy as np

from . import floatmodel, generator
from .bitexact.model import process_event
from .tables import default_tables

DEFAULT_SEED = 20261221
PROC_SLOT = 108


def reconstructable(event):
    """Track ids whose stubs in one candidate cover five layers, two of them inner."""
    found = set()
    for cands in event.sectors:
        for cand in cands:
            layers = {}
            for stub, ident in zip(cand.stubs, cand.truth):
                if ident >= 0:
                    layers.setdefault(ident, set()).add(stub.layer)
            for ident, covered in layers.items():
                if len(covered) >= 5 and len(covered & {0, 1, 2}) >= 2:
                    found.add(ident)
    return found


def matched(truth_ids):
    """Track id that an output track finds: four of its stubs and at most one other."""
    counts = {}
    for ident in truth_ids:
        counts[ident] = counts.get(ident, 0) + 1
    for ident, count in counts.items():
        if ident >= 0 and count >= 4 and len(truth_ids) - count <= 1:
            return ident
    return None


def demand(candidates):
    """Scan cycles that the event's passing seeds would charge without a budget or splits."""
    cycles = 0
    for cand in candidates:
        passing = [seed for seed in cand.seeds if seed.passed] if cand.workable else []
        if passing:
            cycles += cand.n_inner + sum(len(seed.tested) for seed in passing)
    return cycles


def seed_counts(candidates):
    seeds = [seed for cand in candidates if cand.workable for seed in cand.seeds]
    return len(seeds), sum(1 for seed in seeds if seed.passed)


def run_event(args):
    seed, index = args
    tables = default_tables()
    event = generator.generate_event(generator.event_rng(seed, index), index & 0xFF)
    sectors = [[c.stubs for c in cands] for cands in event.sectors]
    wanted = reconstructable(event)

    result = process_event(index & 0xFF, sectors, tables)
    found_exact = set()
    sent = result.links[0] + result.links[1]
    for track in sent:
        cand = result.candidates[track.order]
        truth = event.sectors[cand.link][cand.index].truth
        ident = matched([truth[cand.source[k]] for k in track.stubs.values()])
        if ident is not None:
            found_exact.add(ident)

    found_float = set()
    float_tracks = floatmodel.process_event(sectors, tables)
    for track in float_tracks:
        truth = event.sectors[track.sector][track.index].truth
        ident = matched([truth[k] for k in track.stubs.values()])
        if ident is not None:
            found_float.add(ident)

    counters = result.counters()
    seeds, passed = seed_counts(result.candidates)
    return {"wanted": len(wanted), "exact": len(wanted & found_exact),
            "float": len(wanted & found_float),
            "charge": sum(result.charge), "fitted": len(result.graded),
            "demand": demand(result.candidates), "seeds": seeds, "seeds_passed": passed,
            "parts": counters["parts"],
            "candidates": counters["candidates"],
            "stubs": sum(len(c) for cands in sectors for c in cands),
            "truncated": counters["truncated_candidates"] + counters["cut_candidates"],
            "truncated_event": int(counters["truncated_candidates"] + counters["cut_candidates"] > 0),
            "capped": counters["capped_candidates"], "not_fitted": counters["not_fitted"],
            "dropped": counters["dropped_tracks"], "survivors": counters["survivors"],
            "float_tracks": len(float_tracks), "sent": len(sent)}


def worker_init():
    default_tables()


def source_hash():
    """Hash of the model sources, to name an uncommitted tree."""
    import hashlib
    digest = hashlib.sha256()
    root = os.path.dirname(os.path.abspath(__file__))
    for folder, _, files in sorted(os.walk(root)):
        for name in sorted(files):
            if name.endswith(".py"):
                path = os.path.join(folder, name)
                digest.update(os.path.relpath(path, root).encode())
                with open(path, "rb") as handle:
                    digest.update(handle.read())
    return digest.hexdigest()[:12]


def git_state():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "models"], capture_output=True,
                               text=True, check=True).stdout.strip()
        return head + (f" with uncommitted models/ (sources {source_hash()})" if dirty else "")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def summarize(rows):
    total = {key: sum(r[key] for r in rows) for key in rows[0]}
    events = len(rows)
    wanted = total["wanted"]
    eff_exact = total["exact"] / wanted
    eff_float = total["float"] / wanted
    binomial = np.sqrt(eff_float * (1 - eff_float) / wanted)
    return {
        "events": events, "reconstructable": wanted,
        "efficiency_float": eff_float, "efficiency_exact": eff_exact,
        "difference_points": 100 * (eff_float - eff_exact), "binomial_error_points": 100 * binomial,
        "candidates_per_event": total["candidates"] / events, "stubs_per_event": total["stubs"] / events,
        "scan_load": total["charge"] / (8 * PROC_SLOT * events),
        "scan_demand": total["demand"] / (8 * PROC_SLOT * events),
        "seeds_passing": total["seeds_passed"] / max(1, total["seeds"]),
        "parts_per_event": total["parts"] / events,
        "fit_load": 16 * total["fitted"] / (4 * PROC_SLOT * events),
        "scorer_load": 8 * total["fitted"] / (2 * PROC_SLOT * events),
        "truncated_candidates": total["truncated"] / total["candidates"],
        "truncated_events": total["truncated_event"] / events,
        "capped_candidates": total["capped"] / total["candidates"],
        "not_fitted_per_event": total["not_fitted"] / events,
        "dropped_per_event": total["dropped"] / events,
        "tracks_per_event_exact": total["sent"] / events,
        "tracks_per_event_float": total["float_tracks"] / events,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="efficiency of the bit-exact and float models")
    parser.add_argument("--events", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    print(f"efficiency: {args.events} events, seed {args.seed}, {args.jobs} processes", flush=True)
    start = time.time()
    rows = []
    with multiprocessing.Pool(args.jobs, initializer=worker_init) as pool:
        work = [(args.seed, index) for index in range(args.events)]
        for k, row in enumerate(pool.imap(run_event, work, chunksize=20), 1):
            rows.append(row)
            if k % 1000 == 0:
                print(f"efficiency: {k} events", flush=True)
    summary = summarize(rows)
    summary["seed"] = args.seed
    summary["tree"] = git_state()
    summary["seconds"] = round(time.time() - start, 1)
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(args.out, "events.json"), "w") as handle:
        json.dump(rows, handle)
    for key, value in summary.items():
        print(f"{key:26s} {value:.4f}" if isinstance(value, float) else f"{key:26s} {value}")

    failures = []
    if abs(summary["difference_points"]) > 0.5:
        failures.append("bit-exact efficiency differs from float by more than 0.5 points")
    for name in ("scan_load", "fit_load", "scorer_load"):
        if summary[name] >= 0.75:
            failures.append(f"{name} is not under 75%")
    for failure in failures:
        print(f"efficiency: FAIL {failure}", flush=True)
    if not failures:
        print("efficiency: PASS", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
