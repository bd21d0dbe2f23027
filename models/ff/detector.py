# Barrel detector geometry

import math
from dataclasses import dataclass

from .formats import Geom

NUM_SECTORS = 4
SECTOR_WIDTH = 2 * math.pi / 18
SECTOR_MARGIN = 0.10
B_FIELD = 3.8
LAYER_RADII = (23.0, 35.7, 50.8, 68.8, 88.8, 108.0)
INNER_LAYERS = (0, 1, 2)
MODULE_WIDTH = 10.0
MODULE_LENGTH = 20.0
MODULE_STAGGER = 0.4
Z_MODULES = 12
PS_PITCH = 0.0100
TWO_S_PITCH = 0.0090
PS_PIXEL_LENGTH = 0.15
TWO_S_STRIP_LENGTH = 5.0
SENSOR_SPACING = (0.16, 0.16, 0.16, 0.18, 0.18, 0.18)
MATERIAL = (0.020, 0.020, 0.020, 0.012, 0.012, 0.012)
BEAM_PIPE_MATERIAL = 0.004
BEAM_PIPE_RADIUS = 3.0

R_LSB = 2.0 ** -7
PHI_LSB = 2.0 ** -15
Z_LSB = 2.0 ** -6
LOCAL_X_LSB = 2.0 ** -9
LOCAL_Z_LSB = 2.0 ** -5


@dataclass
class Module:
    index: int
    layer: int
    r_mod: float
    phi_mod: float
    z_mod: float
    geom: Geom


def is_inner(layer):
    return layer < 3


def curvature(charge, pt):
    """Signed curvature in 1/cm, positive turning counter-clockwise."""
    return -charge * 0.3 * B_FIELD / (pt * 100.0)


def modules_per_ring(layer):
    radius = LAYER_RADII[layer]
    half_angle = math.atan(MODULE_WIDTH / 2 / (radius + MODULE_STAGGER))
    count = math.ceil(2 * math.pi / (2 * half_angle) * 1.06)
    return count + (count & 1)


class SectorGeometry:
    """Modules of one sector in the sector frame, quantized as the table holds them."""

    def __init__(self, sector):
        self.sector = sector
        center = (sector + 0.5) * SECTOR_WIDTH
        self.modules = []
        self.by_layer = {layer: [] for layer in range(6)}
        limit = SECTOR_WIDTH / 2 + SECTOR_MARGIN
        for layer, radius in enumerate(LAYER_RADII):
            count = modules_per_ring(layer)
            offset = 0.37 * (layer + 1)
            for i in range(count):
                global_phi = 2 * math.pi * i / count + offset
                relative = math.remainder(global_phi - center, 2 * math.pi)
                r_nominal = radius + (MODULE_STAGGER if i & 1 else -MODULE_STAGGER)
                half_angle = math.atan(MODULE_WIDTH / 2 / r_nominal)
                if abs(relative) - half_angle > limit:
                    continue
                for iz in range(Z_MODULES):
                    z_nominal = (iz - (Z_MODULES - 1) / 2) * MODULE_LENGTH
                    geom = Geom(mtype=0, z_mod=round(z_nominal / Z_LSB),
                                phi_mod=round(relative / PHI_LSB), r_mod=round(r_nominal / R_LSB))
                    module = Module(len(self.modules), layer, geom.r_mod * R_LSB,
                                    geom.phi_mod * PHI_LSB, geom.z_mod * Z_LSB, geom)
                    self.modules.append(module)
                    self.by_layer[layer].append(module)
        if len(self.modules) > 512:
            raise ValueError("sector geometry exceeds 512 modules")

    def entries(self):
        return [m.geom for m in self.modules]


_GEOMETRY = None


def geometry():
    global _GEOMETRY
    if _GEOMETRY is None:
        _GEOMETRY = [SectorGeometry(k) for k in range(NUM_SECTORS)]
    return _GEOMETRY


def plane_crossing(kappa, phi0, module):
    """Transverse distance and local x where a track from the origin crosses a module plane."""
    rho = module.r_mod
    for _ in range(8):
        arg = kappa * rho / 2
        if abs(arg) >= 1:
            return None
        alpha = phi0 + math.asin(arg)
        value = rho * math.cos(alpha - module.phi_mod) - module.r_mod
        slope = math.cos(alpha - module.phi_mod) - rho * math.sin(alpha - module.phi_mod) * (
            kappa / 2 / math.sqrt(1 - arg * arg))
        step = value / slope
        rho -= step
        if abs(step) < 1e-7:
            break
    alpha = phi0 + math.asin(kappa * rho / 2)
    return rho, rho * math.sin(alpha - module.phi_mod)


def path_length(kappa, rho):
    if abs(kappa) < 1e-12:
        return rho
    return 2 * math.asin(kappa * rho / 2) / kappa
