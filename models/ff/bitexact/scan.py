# Seeds, window test, keep-best and class

from dataclasses import dataclass, field

from ..formats import Z0_MAX_OFF, Z0_MAX_RESET

SEED_01, SEED_12, SEED_02 = 0, 1, 2
SEED_LAYERS = {SEED_01: (0, 1), SEED_12: (1, 2), SEED_02: (0, 2)}
CLASS_NONE, CLASS_2I3O, CLASS_3I2O, CLASS_SIX = 0, 1, 2, 3


@dataclass
class Seed:
    kind: int
    first: int                  # kept-stub index on the lower layer
    second: int
    tested: list                # kept-stub indices in issue order
    passed: bool = True         # r-z line inside the beam spot


@dataclass
class TrackCand:
    cls: int
    seed: int                   # seed number within the candidate
    stubs: dict = field(default_factory=dict)     # layer -> kept-stub index
    residual: dict = field(default_factory=dict)  # layer -> |s_rphi| of a tested layer

    @property
    def mask(self):
        value = 0
        for layer in self.stubs:
            value |= 1 << layer
        return value


def seed_filter(stub1, stub2, z0_max):
    """Beam-spot check of a seed: its r-z line meets |z| <= z0_max at r = 0."""
    if z0_max == Z0_MAX_OFF:
        return True
    dr = stub2.r - stub1.r
    dz = stub2.z - stub1.z
    num = stub1.z * dr - stub1.r * dz
    return abs(num) <= z0_max * abs(dr)


def make_seeds(stubs, z0_max=Z0_MAX_RESET):
    """Seeds of a candidate in issue order, each with its tests and filter decision."""
    by_layer = [[k for k, s in enumerate(stubs) if s.layer == layer] for layer in range(6)]
    outer = [k for k, s in enumerate(stubs) if s.layer >= 3]
    seeds = []

    # Test the outer stubs first, then layer 2
    tested_01 = outer + by_layer[2]
    for i in by_layer[0]:
        for j in by_layer[1]:
            seeds.append(Seed(SEED_01, i, j, tested_01))
    if all(by_layer[layer] for layer in (3, 4, 5)):
        for i in by_layer[1]:
            for j in by_layer[2]:
                seeds.append(Seed(SEED_12, i, j, outer))
        for i in by_layer[0]:
            for j in by_layer[2]:
                seeds.append(Seed(SEED_02, i, j, outer))
    for seed in seeds:
        seed.passed = seed_filter(stubs[seed.first], stubs[seed.second], z0_max)
    return seeds


def layer_class(layers):
    inner = sum(1 for layer in layers if layer < 3)
    outer = sum(1 for layer in layers if layer >= 3)
    if inner + outer == 6:
        return CLASS_SIX
    if inner == 3 and outer == 2:
        return CLASS_3I2O
    if inner == 2 and outer == 3:
        return CLASS_2I3O
    return CLASS_NONE


def window_test(stub1, stub2, stub3, window):
    """Return (pass, |s_rphi|) of the division-free window test."""
    dr12 = stub1.r - stub2.r
    dr31 = stub3.r - stub1.r
    dp12 = stub1.phi - stub2.phi
    dp13 = stub1.phi - stub3.phi
    dz12 = stub1.z - stub2.z
    dz13 = stub1.z - stub3.z
    s_rphi = dp12 * dr31 + dp13 * dr12
    s_rz = dz12 * dr31 + dz13 * dr12
    w_rphi, w_rz = window
    passed = abs(s_rphi) <= w_rphi * abs(dr12) and abs(s_rz) <= w_rz * abs(dr12)
    return passed, abs(s_rphi)


def run_seed(stubs, seed, number, windows, tests=None):
    """Keep-best over one seed's tests, the first `tests` of them if given."""
    stub1 = stubs[seed.first]
    stub2 = stubs[seed.second]
    best = {}
    tested = seed.tested if tests is None else seed.tested[:tests]
    for k in tested:
        stub3 = stubs[k]
        window = windows[(stub3.mtype, seed.kind, stub3.layer)]
        passed, residual = window_test(stub1, stub2, stub3, window)
        if passed and (stub3.layer not in best or residual < best[stub3.layer][0]):
            best[stub3.layer] = (residual, k)
    low, high = SEED_LAYERS[seed.kind]
    track = TrackCand(cls=0, seed=number, stubs={low: seed.first, high: seed.second})
    for layer, (residual, k) in best.items():
        track.stubs[layer] = k
        track.residual[layer] = residual
    track.cls = layer_class(track.stubs)
    return track


def seed_mask(seeds, first, count):
    """Mask of the passing seeds in first .. first + count - 1, bit s for seed s of the full list."""
    value = 0
    for number in range(first, first + count):
        if seeds[number].passed:
            value |= 1 << number
    return value


def scan_part(stubs, seeds, first, count, windows, last_tests=None, mask=None):
    """Scan the seeds first .. first + count - 1 whose mask bit is set.

    The last seed of the range must be set, and it gets last_tests tests if
    given. mask defaults to the seeds' own filter decisions. Returns the stored
    track candidate or None.
    """
    if mask is None:
        mask = seed_mask(seeds, first, count)
    last = first + count - 1
    if not mask >> last & 1 or mask >> (last + 1) or mask & ((1 << first) - 1):
        raise ValueError(f"seed mask {mask:012X} does not fit the range {first} .. {last}")
    stored = None
    for number in range(first, first + count):
        if not mask >> number & 1:
            continue
        tests = last_tests if number == last else None
        track = run_seed(stubs, seeds[number], number, windows, tests)
        if track.cls > (stored.cls if stored else CLASS_NONE):
            stored = track
    return stored


def scan_candidate(stubs, seeds, windows):
    """Unsplit, uncut run over every passing seed of a candidate."""
    numbers = [k for k, seed in enumerate(seeds) if seed.passed]
    if not numbers:
        return None
    return scan_part(stubs, seeds, numbers[0], numbers[-1] - numbers[0] + 1, windows)


def merge(results):
    """Merge part results in engine order by the class rule."""
    stored = None
    for track in results:
        if track is not None and track.cls > (stored.cls if stored else CLASS_NONE):
            stored = track
    return stored
