# Host tables

import math
from dataclasses import dataclass, field, replace

import numpy as np

from . import detector as det
from . import generator as gen
from .bitexact import fit as fit_model
from .bitexact.convert import convert
from .bitexact.scan import SEED_01, SEED_02, SEED_12, SEED_LAYERS
from .bitexact.score import default_forest, forest_from_writes, forest_writes
from .formats import (GEOM_BASE, WINDOW_BASE, Z0_MAX_ADDRESS, Z0_MAX_RESET, Geom, Window,
                      geometry_writes, window_address)

WINDOW_SEED = 20261221
WINDOW_TRACKS = 4000
WINDOW_QUANTILE = 0.995
WINDOW_MARGIN = 1.25
Z0_MAX = 1280               # 20 cm in z LSBs
TESTED_LAYERS = {SEED_01: (2, 3, 4, 5), SEED_12: (3, 4, 5), SEED_02: (3, 4, 5)}


@dataclass
class Tables:
    geometry: list                                  # per link, list of Geom
    windows: dict                                   # (mtype, seed type, layer) -> (w_rphi, w_rz)
    fit: object = None                              # fit tables, see bitexact.fit
    forest: list = field(default_factory=list)
    z0_max: int = Z0_MAX_RESET                      # beam-spot filter limit, z LSBs

    def writes(self):
        writes = []
        for link, entries in enumerate(self.geometry):
            writes += geometry_writes(link, entries)
        for mtype in (0, 1):
            for seed_type in range(4):
                for layer in range(8):
                    w_rphi, w_rz = self.windows.get((mtype, seed_type, layer), (0, 0))
                    writes.append((window_address(mtype, seed_type, layer),
                                   Window(w_rz=w_rz, w_rphi=w_rphi).pack()))
        writes.append((Z0_MAX_ADDRESS, self.z0_max))
        writes += fit_model.table_writes(self.fit)
        writes += forest_writes(self.forest)
        return writes

    def apply(self, writes):
        """Return a copy with register writes applied."""
        geometry = [list(entries) for entries in self.geometry]
        windows = dict(self.windows)
        tree_writes = []
        fit_writes = []
        z0_max = self.z0_max
        for address, data in writes:
            if GEOM_BASE <= address < GEOM_BASE + 0x1000:
                offset = address - GEOM_BASE
                link, module, word = offset >> 10, (offset & 0x3FF) >> 1, offset & 1
                entries = geometry[link]
                while len(entries) <= module:
                    entries.append(Geom(0, 0, 0, 0))
                word0, word1 = entries[module].bus_words()
                if word == 0:
                    word0 = data
                else:
                    word1 = data
                entries[module] = Geom.from_bus_words(word0 & 0x3FFFFFFF, word1 & 0xFFFF)
            elif WINDOW_BASE <= address < WINDOW_BASE + 0x40:
                offset = address - WINDOW_BASE
                key = (offset >> 5, (offset >> 3) & 3, offset & 7)
                windows[key] = (data & 0xFFFF, data >> 16)
            elif address == Z0_MAX_ADDRESS:
                z0_max = data & 0xFFFF
            elif 0x02100 <= address < 0x02400:
                fit_writes.append((address, data))
            elif 0x04000 <= address < 0x08000:
                tree_writes.append((address, data))
        forest = forest_from_writes(tree_writes, [replace(t) for t in self.forest])
        return Tables(geometry, windows, fit_model.apply_writes(self.fit, fit_writes), forest, z0_max)


def track_residuals(stubs):
    """Window residuals of the true stubs of one track, per (seed type, layer)."""
    by_layer = {}
    for stub in stubs:
        by_layer.setdefault(stub.layer, []).append(stub)
    result = []
    for kind, (low, high) in SEED_LAYERS.items():
        if low not in by_layer or high not in by_layer:
            continue
        for s1 in by_layer[low]:
            for s2 in by_layer[high]:
                dr12 = s1.r - s2.r
                for layer in TESTED_LAYERS[kind]:
                    for s3 in by_layer.get(layer, []):
                        dr31 = s3.r - s1.r
                        s_rphi = (s1.phi - s2.phi) * dr31 + (s1.phi - s3.phi) * dr12
                        s_rz = (s1.z - s2.z) * dr31 + (s1.z - s3.z) * dr12
                        result.append((kind, layer, abs(s_rphi) / abs(dr12), abs(s_rz) / abs(dr12)))
    return result


def calibrate_windows(tracks=WINDOW_TRACKS, seed=WINDOW_SEED):
    """Windows from clean generated tracks: a quantile of the residuals with a margin."""
    rng = np.random.default_rng(seed)
    geometry = det.geometry()
    samples = {}
    for ident in range(tracks):
        sector = ident % det.NUM_SECTORS
        track = gen.sample_track(rng, ident, sector)
        links = gen.track_stubs(rng, geometry[sector], track)
        stubs = [convert(s, geometry[sector].modules[s.module_id].geom) for s in links]
        for kind, layer, rphi, rz in track_residuals(stubs):
            samples.setdefault((kind, layer), []).append((rphi, rz))
    windows = {}
    for (kind, layer), values in samples.items():
        values = np.array(values)
        w_rphi = math.ceil(np.quantile(values[:, 0], WINDOW_QUANTILE) * WINDOW_MARGIN)
        w_rz = math.ceil(np.quantile(values[:, 1], WINDOW_QUANTILE) * WINDOW_MARGIN)
        windows[(0, kind, layer)] = (min(w_rphi, 0xFFFF), min(w_rz, 0xFFFF))
    return windows


_DEFAULT = None


def default_tables():
    global _DEFAULT
    if _DEFAULT is None:
        geometry = [sector.entries() for sector in det.geometry()]
        fit_tables = fit_model.default_tables()
        forest = default_forest()
        _DEFAULT = Tables(geometry, calibrate_windows(), fit_tables, forest, Z0_MAX)
    return _DEFAULT


def write_table_file(path, writes):
    with open(path, "w") as handle:
        for address, data in writes:
            handle.write(f"{address:05X} {data & 0xFFFFFFFF:08X}\n")


def read_table_file(path):
    writes = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                address, data = line.split()
                writes.append((int(address, 16), int(data, 16)))
    return writes
