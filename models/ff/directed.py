# Directed events

from . import detector as det
from . import generator as gen
from .bitexact.convert import convert
from .bitexact.scan import make_seeds
from .formats import LinkStub
from .tables import Z0_MAX


def full_track(rng, sector, ident, pt=None):
    """A generated track with exactly one stub on each of the six layers."""
    sector_geometry = det.geometry()[sector]
    while True:
        track = gen.sample_track(rng, ident, sector, pt=pt)
        stubs = gen.track_stubs(rng, sector_geometry, track)
        by_layer = {}
        for stub in stubs:
            by_layer.setdefault(stub.layer, stub)
        if len(by_layer) == 6:
            return track, by_layer


def near_stub(rng, stub, layer):
    """Another stub on the module of a track stub, at the same z and inside the road in r-phi."""
    reach = int(gen.ROAD_HALF_WIDTH * det.LAYER_RADII[layer] / det.LOCAL_X_LSB)
    limit = int(det.MODULE_WIDTH / 2 / det.LOCAL_X_LSB)
    while True:
        local_x = stub.local_x + int(rng.integers(-reach, reach + 1))
        if abs(local_x) <= limit and local_x != stub.local_x:
            break
    bend = max(-15, min(15, stub.bend + int(rng.integers(-2, 3))))
    return LinkStub(layer=layer, module_id=stub.module_id, local_x=local_x, local_z=stub.local_z,
                    bend=bend)


def seeds_pass(sector, stubs):
    """Whether every seed of the candidate passes the beam-spot filter of the default tables."""
    modules = det.geometry()[sector].modules
    converted = [convert(s, modules[s.module_id].geom) for s in stubs]
    return all(seed.passed for seed in make_seeds(converted, Z0_MAX))


def counts_candidate(rng, sector, ident, counts, pt=None, genuine=True):
    """A candidate with counts[layer] stubs per layer, one of them from a real track if genuine.

    Extra inner stubs sit next to the track's own stub in z, so every seed
    passes the beam-spot filter and the candidate costs its full scan work.
    Extra outer stubs are road stubs.
    """
    sector_geometry = det.geometry()[sector]
    while True:
        track, by_layer = full_track(rng, sector, ident, pt)
        stubs, truth = [], []
        for layer, count in enumerate(counts):
            if count <= 0:
                continue
            if genuine:
                stubs.append(by_layer[layer])
                truth.append(ident)
            while sum(1 for s in stubs if s.layer == layer) < count:
                if layer < 3:
                    stub = near_stub(rng, by_layer[layer], layer)
                else:
                    stub = gen.road_stub(rng, sector_geometry, layer, track.kappa, track.phi0)
                if stub is not None:
                    stubs.append(stub)
                    truth.append(-1)
        if seeds_pass(sector, stubs):
            return track, gen.order_candidate(rng, stubs, truth)


def counts_event(rng, number, sectors, pt=None):
    """sectors[k]: list of per-layer count lists."""
    event = gen.Event(number=number, sectors=[])
    ident = 0
    for sector in range(det.NUM_SECTORS):
        candidates = []
        for counts in (sectors[sector] if sector < len(sectors) else []):
            track, cand = counts_candidate(rng, sector, ident, counts, pt)
            event.tracks.append(track)
            candidates.append(cand)
            ident += 1
        event.sectors.append(candidates)
    return event


def stubs_event(number, sectors):
    """sectors[k]: list of candidates, each a list of [layer, module, local_x, local_z, bend]."""
    event = gen.Event(number=number, sectors=[])
    for sector in range(det.NUM_SECTORS):
        candidates = []
        for cand in (sectors[sector] if sector < len(sectors) else []):
            stubs = [LinkStub(layer=s[0], module_id=s[1], local_x=s[2], local_z=s[3], bend=s[4])
                     for s in cand]
            candidates.append(gen.Candidate(stubs, [-1] * len(stubs)))
        event.sectors.append(candidates)
    return event


FIVE = [1, 1, 1, 1, 1, 0]
TWENTY_FOUR = [1, 1, 1, 7, 7, 7]
SIX = [1, 1, 1, 1, 1, 1]

RECIPES = {
    # 5-stub and 24-stub candidates alternate in event order
    "alternation": dict(sectors=[[FIVE, FIVE], [TWENTY_FOUR, TWENTY_FOUR],
                                 [FIVE, FIVE], [TWENTY_FOUR, TWENTY_FOUR]]),
    # fourteen candidates that charge exactly 104 cycles on every engine, with a
    # seed cut on engine 7 and the last candidate cut whole
    "heavy": dict(sectors=[[[2, 2, 2, 1, 1, 1], [3, 3, 3, 1, 1, 1]],
                           [[3, 2, 1, 1, 1, 1], [3, 3, 2, 1, 1, 1], [3, 2, 1, 1, 1, 1],
                            [2, 1, 1, 2, 1, 1], [2, 1, 1, 1, 1, 1]],
                           [[2, 2, 1, 1, 1, 1], [4, 2, 2, 1, 1, 1], [1, 1, 1, 1, 1, 1]],
                           [[4, 2, 2, 1, 1, 1], [2, 2, 2, 2, 1, 1], [2, 2, 2, 2, 1, 1],
                            [3, 3, 2, 1, 1, 1]]]),
    # two candidates of 57 cycles in sector 0 around a small one, so the last is
    # split over engines 0 and 1
    "split": dict(sectors=[[[2, 2, 1, 2, 2, 2], [2, 2, 1, 2, 2, 2]], [], [], [SIX]]),
    # nine (1,1,1)+2 and nine (2,2,2)+5 candidates, 144 stubs and 639 tests
    "review": dict(sectors=[[[1, 1, 1, 1, 1, 0], [2, 2, 2, 2, 2, 1]] * 3,
                            [[1, 1, 1, 1, 0, 1], [2, 2, 2, 1, 2, 2]] * 2,
                            [[1, 1, 1, 0, 1, 1], [2, 2, 2, 2, 1, 2]] * 2,
                            [[1, 1, 1, 1, 1, 0], [2, 2, 2, 2, 2, 1]] * 2],
                   pt=None),
    # twenty clean tracks in sectors 0 and 1, five in sectors 2 and 3
    "imbalance": dict(sectors=[[SIX] * 10, [SIX] * 10, [SIX] * 3, [SIX] * 2], pt=20.0),
    # one full frame per sector, a candidate of 70 stubs on layer 0 that keeps 4 of them
    "layer0_flood": dict(sectors=[[[70, 0, 0, 0, 0, 0]]] * 4),
}


def make_event(kind, rng, number, spec=None):
    spec = spec or {}
    if kind == "average":
        return gen.generate_event(rng, number)
    if kind == "empty":
        return gen.Event(number=number, sectors=[[], [], [], []])
    if kind == "counts":
        return counts_event(rng, number, spec["sectors"], spec.get("pt"))
    if kind == "stubs":
        return stubs_event(number, spec["sectors"])
    if kind in RECIPES:
        recipe = RECIPES[kind]
        return counts_event(rng, number, recipe["sectors"], spec.get("pt", recipe.get("pt")))
    raise ValueError(f"unknown event kind {kind!r}")
