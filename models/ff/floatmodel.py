# Floating-point model

import math
from dataclasses import dataclass

from . import detector as det
from .bitexact.scan import SEED_01, SEED_02, SEED_12, SEED_LAYERS, layer_class
from .formats import Z0_MAX_OFF

PHI_LSB = 2.0 ** -15
Z_LSB = 2.0 ** -6
Z0_MAX_CM = 20.0


@dataclass
class FloatStub:
    layer: int
    mtype: int
    bend: int
    r: float
    phi: float
    z: float


@dataclass
class FloatTrack:
    sector: int
    index: int
    cls: int
    stubs: dict                 # layer -> stub position in the link candidate, after removal
    removed: bool
    rinv: float
    phi_ref: float
    tanl: float
    z0: float
    chi2_rphi: float
    chi2_rz: float
    chi2_bend: float


def convert(stub, geom):
    r_mod = geom.r_mod * det.R_LSB
    local_x = stub.local_x * det.LOCAL_X_LSB
    return FloatStub(stub.layer, geom.mtype, stub.bend, math.hypot(r_mod, local_x),
                     geom.phi_mod * PHI_LSB + math.atan(local_x / r_mod) if r_mod else 0.0,
                     geom.z_mod * Z_LSB + stub.local_z * det.LOCAL_Z_LSB)


def seed_passes(s1, s2, z0_max=Z0_MAX_CM):
    """Beam-spot filter in real arithmetic: the seed's r-z line meets |z| <= z0_max at r = 0.

    A z0_max of None turns the filter off.
    """
    if z0_max is None:
        return True
    if s2.r == s1.r:
        return s1.z == s2.z and abs(s1.z) <= z0_max
    return abs(s1.z - s1.r * (s2.z - s1.z) / (s2.r - s1.r)) <= z0_max


def seeds_of(stubs, z0_max=Z0_MAX_CM):
    """Seeds that pass the beam-spot filter, with their tests, in issue order."""
    by_layer = [[k for k, s in enumerate(stubs) if s.layer == layer] for layer in range(6)]
    outer = [k for k, s in enumerate(stubs) if s.layer >= 3]
    seeds = []
    for i in by_layer[0]:
        for j in by_layer[1]:
            seeds.append((SEED_01, i, j, outer + by_layer[2]))
    if all(by_layer[layer] for layer in (3, 4, 5)):
        for i in by_layer[1]:
            for j in by_layer[2]:
                seeds.append((SEED_12, i, j, outer))
        for i in by_layer[0]:
            for j in by_layer[2]:
                seeds.append((SEED_02, i, j, outer))
    return [seed for seed in seeds if seed_passes(stubs[seed[1]], stubs[seed[2]], z0_max)]


def scan(stubs, windows, z0_max=Z0_MAX_CM):
    """Best track candidate of a candidate with every seed and test: {layer: stub index} and class."""
    stored, stored_cls = None, 0
    for kind, first, second, tested in seeds_of(stubs, z0_max):
        s1, s2 = stubs[first], stubs[second]
        dr12 = s1.r - s2.r
        best = {}
        for k in tested:
            s3 = stubs[k]
            w_rphi, w_rz = windows.get((s3.mtype, kind, s3.layer), (0, 0))
            dr31 = s3.r - s1.r
            s_rphi = abs((s1.phi - s2.phi) * dr31 + (s1.phi - s3.phi) * dr12)
            s_rz = abs((s1.z - s2.z) * dr31 + (s1.z - s3.z) * dr12)
            if s_rphi <= w_rphi * PHI_LSB * abs(dr12) and s_rz <= w_rz * Z_LSB * abs(dr12):
                if s3.layer not in best or s_rphi < best[s3.layer][0]:
                    best[s3.layer] = (s_rphi, k)
        low, high = SEED_LAYERS[kind]
        layers = {low: first, high: second}
        for layer, (_, k) in best.items():
            layers[layer] = k
        cls = layer_class(layers)
        if cls > stored_cls:
            stored, stored_cls = layers, cls
    return stored, stored_cls


def resolution(layer, bend):
    """Phi and z resolution of a stub, as the default fit tables assume."""
    radius = det.LAYER_RADII[layer]
    pitch = det.PS_PITCH if layer < 3 else det.TWO_S_PITCH
    spacing = det.SENSOR_SPACING[layer]
    bucket = min(abs(bend), 15) >> 1
    kappa = (2 * bucket + 1) * pitch / (spacing * radius)
    momentum = 0.3 * det.B_FIELD / (100 * kappa)
    sigma_ms = 0.0136 / momentum * math.sqrt(0.02) * (radius - 20) / radius
    sigma_hit = math.sqrt((pitch / 2) ** 2 + (2.0 ** -9) ** 2) / math.sqrt(12) / radius
    return math.hypot(sigma_hit, sigma_ms), det.PS_PIXEL_LENGTH / math.sqrt(12)


def line_fit(points):
    """points: (x, y, sigma). Returns (slope, intercept at x = 0) or None."""
    s0 = s1 = s2 = sy = sxy = 0.0
    for x, y, sigma in points:
        weight = 1.0 / sigma ** 2
        s0 += weight
        s1 += weight * x
        s2 += weight * x * x
        sy += weight * y
        sxy += weight * x * y
    d = s0 * s2 - s1 * s1
    if d <= 0:
        return 0.0, 0.0
    return (s0 * sxy - s1 * sy) / d, (s2 * sy - s1 * sxy) / d


def fit(stubs, layers):
    """Weighted line fits with one removal. stubs: list of FloatStub, layers: {layer: index}."""
    used = sorted(layers)
    sigma = {layer: resolution(layer, stubs[layers[layer]].bend) for layer in used}

    def rphi(selection):
        return line_fit([(stubs[layers[l]].r - 64.0, stubs[layers[l]].phi, sigma[l][0]) for l in selection])

    slope1, intercept1 = rphi(used)
    pulls = {l: abs(stubs[layers[l]].phi - intercept1 - slope1 * (stubs[layers[l]].r - 64.0)) / sigma[l][0]
             for l in used}
    worst = max(used, key=lambda l: (pulls[l], -l))
    inner = sum(1 for l in used if l < 3)
    removed = not (worst < 3 and inner < 3)
    final = [l for l in used if not (removed and l == worst)]
    final_inner = [l for l in final if l < 3]
    slope, intercept = rphi(final)
    slope_z, intercept_z = line_fit([(stubs[layers[l]].r, stubs[layers[l]].z, sigma[l][1])
                                     for l in final_inner])
    chi2_rphi = sum(((stubs[layers[l]].phi - intercept - slope * (stubs[layers[l]].r - 64.0))
                     / sigma[l][0]) ** 2 for l in final)
    chi2_rz = sum(((stubs[layers[l]].z - intercept_z - slope_z * stubs[layers[l]].r) / sigma[l][1]) ** 2
                  for l in final_inner)
    chi2_bend = 0.0
    for l in final:
        scale = 2 * det.LAYER_RADII[l] * det.SENSOR_SPACING[l] / (
            det.PS_PITCH if l < 3 else det.TWO_S_PITCH)
        chi2_bend += (stubs[layers[l]].bend + scale * slope1) ** 2
    return dict(final=final, removed=removed, rinv=-slope, phi_ref=intercept, tanl=slope_z,
                z0=intercept_z, chi2_rphi=chi2_rphi, chi2_rz=chi2_rz, chi2_bend=chi2_bend)


def process_event(sectors, tables):
    """sectors[link]: list of LinkStub candidates or None. Returns the list of FloatTrack."""
    tracks = []
    z0_limit = None if tables.z0_max == Z0_MAX_OFF else tables.z0_max * Z_LSB
    for link, cands in enumerate(sectors):
        if cands is None:
            continue
        entries = tables.geometry[link]
        for index, cand in enumerate(cands):
            stubs = [convert(s, entries[s.module_id]) for s in cand]
            if len({s.layer for s in stubs}) < 5:
                continue
            layers, cls = scan(stubs, tables.windows, z0_limit)
            if not cls:
                continue
            result = fit(stubs, layers)
            tracks.append(FloatTrack(link, index, cls, {l: layers[l] for l in result["final"]},
                                     result["removed"], result["rinv"], result["phi_ref"],
                                     result["tanl"], result["z0"], result["chi2_rphi"],
                                     result["chi2_rz"], result["chi2_bend"]))
    return tracks
