# Event generator

import math
from dataclasses import dataclass, field

import numpy as np

from . import detector as det
from .formats import LinkStub, link_frame_capacity_ok

# Event mix, chosen so that an event averages about 18 candidates and 144 stubs
TRACKS_PER_SECTOR = 3.1
DUPLICATE_FRACTION = 0.30
FAKE_CANDIDATES_PER_SECTOR = 0.75
PT_MIN = 3.0
PT_MAX = 100.0
PT_SLOPE = 2.5
ETA_MAX = 0.9
Z0_SIGMA = 5.0
STUB_EFFICIENCY = 0.99
BEND_SIGMA = 0.7
ROAD_HALF_WIDTH = 0.008
MIN_CANDIDATE_LAYERS = 5

# Extra stubs per candidate: a mixture of clean, busy and very busy roads
EXTRA_MIXTURE = ((0.55, "poisson", 0.5), (0.35, "poisson", 2.0), (0.10, "tail", 5.5))


@dataclass
class TrackTruth:
    ident: int
    sector: int
    charge: int
    pt: float
    phi0: float
    z0: float
    tanl: float

    @property
    def kappa(self):
        return det.curvature(self.charge, self.pt)


@dataclass
class Candidate:
    stubs: list
    truth: list

    def __len__(self):
        return len(self.stubs)


@dataclass
class Event:
    number: int
    sectors: list
    tracks: list = field(default_factory=list)


def sample_pt(rng):
    u = rng.random()
    a = 1.0 - PT_SLOPE
    low, high = PT_MIN ** a, PT_MAX ** a
    return (low + u * (high - low)) ** (1.0 / a)


def sample_track(rng, ident, sector, pt=None, charge=None):
    eta = rng.uniform(-ETA_MAX, ETA_MAX)
    pt = sample_pt(rng) if pt is None else pt
    charge = int(rng.choice((-1, 1))) if charge is None else charge
    kappa = det.curvature(charge, pt)
    phi_ref = rng.uniform(-det.SECTOR_WIDTH / 2, det.SECTOR_WIDTH / 2)
    phi0 = phi_ref - math.asin(kappa * 64.0 / 2)
    return TrackTruth(ident, sector, charge, pt, phi0, rng.normal(0.0, Z0_SIGMA), math.sinh(eta))


def highland(momentum, thickness):
    return 0.0136 / momentum * math.sqrt(thickness) * (1 + 0.038 * math.log(thickness))


def quantize(value, step):
    return (math.floor(value / step) + 0.5) * step


def make_stub(layer, module, local_x, local_z, bend):
    lx = round(local_x / det.LOCAL_X_LSB)
    lz = round(local_z / det.LOCAL_Z_LSB)
    return LinkStub(layer=layer, module_id=module.index, local_x=max(-4096, min(4095, lx)),
                    local_z=max(-512, min(511, lz)), bend=max(-15, min(15, bend)))


def stub_bend(rng, layer, kappa, rho):
    pitch = det.PS_PITCH if det.is_inner(layer) else det.TWO_S_PITCH
    angle = math.asin(max(-1.0, min(1.0, kappa * rho / 2)))
    ideal = 2 * det.SENSOR_SPACING[layer] / pitch * math.tan(angle)
    return int(round(ideal + rng.normal(0.0, BEND_SIGMA)))


def track_stubs(rng, sector_geometry, track, scatter=True):
    """Stubs of a track, with multiple scattering, resolution and stub loss."""
    kappa = track.kappa
    momentum = track.pt * math.sqrt(1 + track.tanl ** 2)
    sin_theta = 1 / math.sqrt(1 + track.tanl ** 2)
    scatterers = [(det.BEAM_PIPE_RADIUS, det.BEAM_PIPE_MATERIAL)]
    scatterers += list(zip(det.LAYER_RADII, det.MATERIAL))
    kicks = []
    for radius, thickness in scatterers:
        sigma = highland(momentum, thickness / sin_theta) if scatter else 0.0
        kicks.append((radius, rng.normal(0.0, sigma), rng.normal(0.0, sigma)))
    stubs = []
    for layer, radius in enumerate(det.LAYER_RADII):
        offset_phi = 0.0
        offset_z = 0.0
        for kick_radius, kick_rphi, kick_rz in kicks:
            if kick_radius < radius - 1.0:
                offset_phi += kick_rphi * (radius - kick_radius) / radius
                offset_z += kick_rz * (radius - kick_radius) / sin_theta ** 2
        arg = kappa * radius / 2
        if abs(arg) >= 1:
            continue
        alpha = track.phi0 + math.asin(arg)
        z_estimate = track.z0 + track.tanl * radius
        reach = math.atan((det.MODULE_WIDTH / 2 + 1.0) / radius)
        for module in sector_geometry.by_layer[layer]:
            if abs(alpha - module.phi_mod) > reach:
                continue
            if abs(z_estimate - module.z_mod) > det.MODULE_LENGTH / 2 + 2.0:
                continue
            crossing = det.plane_crossing(kappa, track.phi0, module)
            if crossing is None:
                continue
            rho, local_x = crossing
            local_x += offset_phi * rho
            z = track.z0 + track.tanl * det.path_length(kappa, rho) + offset_z
            local_z = z - module.z_mod
            if abs(local_x) > det.MODULE_WIDTH / 2 or abs(local_z) > det.MODULE_LENGTH / 2:
                continue
            if rng.random() > STUB_EFFICIENCY:
                continue
            pitch = det.PS_PITCH if det.is_inner(layer) else det.TWO_S_PITCH
            length = det.PS_PIXEL_LENGTH if det.is_inner(layer) else det.TWO_S_STRIP_LENGTH
            local_x = quantize(local_x, pitch / 2)
            local_z = quantize(local_z + det.MODULE_LENGTH / 2, length) - det.MODULE_LENGTH / 2
            stubs.append(make_stub(layer, module, local_x, local_z,
                                   stub_bend(rng, layer, kappa, rho)))
    return stubs


def road_stub(rng, sector_geometry, layer, kappa, phi0):
    """A stub of another particle inside the r-phi road of a candidate."""
    radius = det.LAYER_RADII[layer]
    arg = kappa * radius / 2
    phi = phi0 + math.asin(arg) + rng.uniform(-ROAD_HALF_WIDTH, ROAD_HALF_WIDTH)
    z = rng.uniform(-det.Z_MODULES * det.MODULE_LENGTH / 2, det.Z_MODULES * det.MODULE_LENGTH / 2)
    best = None
    for module in sector_geometry.by_layer[layer]:
        local_x = module.r_mod * math.tan(phi - module.phi_mod)
        local_z = z - module.z_mod
        if abs(local_x) <= det.MODULE_WIDTH / 2 and abs(local_z) <= det.MODULE_LENGTH / 2:
            best = (module, local_x, local_z)
            break
    if best is None:
        return None
    module, local_x, local_z = best
    pitch = det.PS_PITCH if det.is_inner(layer) else det.TWO_S_PITCH
    length = det.PS_PIXEL_LENGTH if det.is_inner(layer) else det.TWO_S_STRIP_LENGTH
    local_x = quantize(local_x, pitch / 2)
    local_z = quantize(local_z + det.MODULE_LENGTH / 2, length) - det.MODULE_LENGTH / 2
    bend = stub_bend(rng, layer, kappa, radius) + int(rng.integers(-2, 3))
    return make_stub(layer, module, local_x, local_z, bend)


def layer_weights():
    weights = np.array([1.0 / r for r in det.LAYER_RADII])
    return weights / weights.sum()


LAYER_WEIGHTS = layer_weights()


def sample_extra_count(rng):
    u = rng.random()
    for probability, kind, mean in EXTRA_MIXTURE:
        if u < probability:
            if kind == "poisson":
                return int(rng.poisson(mean))
            return 4 + int(rng.geometric(1.0 / mean)) - 1
        u -= probability
    return 0


def add_road_stubs(rng, sector_geometry, stubs, truth, count, kappa, phi0):
    for _ in range(count):
        layer = int(rng.choice(6, p=LAYER_WEIGHTS))
        stub = road_stub(rng, sector_geometry, layer, kappa, phi0)
        if stub is not None:
            stubs.append(stub)
            truth.append(-1)


def order_candidate(rng, stubs, truth):
    """Put the stubs in layer order, random within a layer, as the track finder sends them."""
    keys = rng.random(len(stubs))
    index = sorted(range(len(stubs)), key=lambda i: (stubs[i].layer, keys[i]))
    return Candidate([stubs[i] for i in index], [truth[i] for i in index])


def layer_count(stubs):
    return len({s.layer for s in stubs})


def genuine_candidate(rng, sector_geometry, track, stubs, drop=0):
    stubs = list(stubs)
    truth = [track.ident] * len(stubs)
    for _ in range(drop):
        if stubs:
            k = int(rng.integers(len(stubs)))
            del stubs[k]
            del truth[k]
    add_road_stubs(rng, sector_geometry, stubs, truth, sample_extra_count(rng), track.kappa, track.phi0)
    return order_candidate(rng, stubs, truth)


def fake_candidate(rng, sector_geometry, sector):
    pseudo = sample_track(rng, -1, sector)
    stubs, truth = [], []
    layers = list(range(6))
    if rng.random() < 0.5:
        layers.remove(int(rng.integers(6)))
    for layer in layers:
        for _ in range(1 + int(rng.poisson(0.4))):
            stub = road_stub(rng, sector_geometry, layer, pseudo.kappa, pseudo.phi0)
            if stub is not None:
                stubs.append(stub)
                truth.append(-1)
    return order_candidate(rng, stubs, truth)


def fit_to_frame(candidates):
    kept = []
    for cand in candidates:
        if link_frame_capacity_ok(kept + [cand.stubs]) and len(cand) <= 255:
            kept.append(cand.stubs)
        else:
            break
    return candidates[:len(kept)]


def generate_sector(rng, sector, event, next_ident):
    sector_geometry = det.geometry()[sector]
    candidates = []
    for _ in range(int(rng.poisson(TRACKS_PER_SECTOR))):
        track = sample_track(rng, next_ident, sector)
        next_ident += 1
        stubs = track_stubs(rng, sector_geometry, track)
        event.tracks.append(track)
        copies = 1 + (rng.random() < DUPLICATE_FRACTION)
        for copy in range(copies):
            cand = genuine_candidate(rng, sector_geometry, track, stubs, drop=copy)
            if layer_count(cand.stubs) >= MIN_CANDIDATE_LAYERS:
                candidates.append(cand)
    for _ in range(int(rng.poisson(FAKE_CANDIDATES_PER_SECTOR))):
        cand = fake_candidate(rng, sector_geometry, sector)
        if layer_count(cand.stubs) >= MIN_CANDIDATE_LAYERS:
            candidates.append(cand)
    order = rng.permutation(len(candidates))
    return fit_to_frame([candidates[i] for i in order]), next_ident


def generate_event(rng, number):
    event = Event(number=number, sectors=[])
    ident = 0
    for sector in range(det.NUM_SECTORS):
        candidates, ident = generate_sector(rng, sector, event, ident)
        event.sectors.append(candidates)
    return event


def event_rng(seed, index):
    return np.random.default_rng([seed, index])
