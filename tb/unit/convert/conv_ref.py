"""Stub conversion reference, integer arithmetic of the conversion spec."""

import math

import numpy as np

ITERATIONS = 17
X_ITERATIONS = 9
X_SHIFT = 8
Y_SHIFT = 6
ANGLE_GUARD = 4
Z_BITS = 16 + ANGLE_GUARD
GAIN = 39797
GAIN_SHIFT = 24
R_MAX = (1 << 14) - 1

ATAN = [int(math.floor(math.atan(2.0 ** -i) * 2 ** (15 + ANGLE_GUARD) + 0.5))
        for i in range(ITERATIONS)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(r_mod, local_x, phi_mod):
    """Return (r, phi) for one stub, phi wrapped to 16 bits signed."""
    x = r_mod << X_SHIFT
    y = local_x << Y_SHIFT
    z = (phi_mod << ANGLE_GUARD) + (1 << (ANGLE_GUARD - 1))
    for i in range(ITERATIONS):
        d = 1 if y >= 0 else -1
        x_next = x + d * (y >> i) if i < X_ITERATIONS else x
        y = y - d * (x >> i)
        z = z + d * ATAN[i]
        x = x_next
    r = min(R_MAX, (x * GAIN + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT)
    phi = wrap(z >> ANGLE_GUARD, 16)
    return r, phi


def cordic_array(r_mod, local_x):
    """Vectorized r, unwrapped angle (phi_mod = 0), largest x and largest |y[i]| per i."""
    x = np.asarray(r_mod, dtype=np.int64) << X_SHIFT
    y = np.asarray(local_x, dtype=np.int64) << Y_SHIFT
    z = np.full(np.broadcast(x, y).shape, 1 << (ANGLE_GUARD - 1), dtype=np.int64)
    x = np.broadcast_to(x, z.shape).copy()
    y = np.broadcast_to(y, z.shape).copy()
    x_max = x.max()
    y_max = [int(np.abs(y).max())]
    for i in range(ITERATIONS):
        d = np.where(y >= 0, 1, -1)
        x_next = x + d * (y >> i) if i < X_ITERATIONS else x
        y = y - d * (x >> i)
        z = z + d * ATAN[i]
        x = x_next
        x_max = max(x_max, x.max())
        if i < ITERATIONS - 1:
            y_max.append(int(np.abs(y).max()))
    r = np.minimum((x * GAIN + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT, R_MAX)
    return r, z >> ANGLE_GUARD, int(x_max), y_max


def convert(geom, stub):
    """Global stub fields from a geometry entry and a link stub (dicts of ints)."""
    r, phi = cordic(geom["r_mod"], stub["local_x"], geom["phi_mod"])
    return {
        "layer": stub["layer"],
        "mtype": geom["mtype"],
        "bend": stub["bend"],
        "r": r,
        "phi": phi,
        "z": wrap(geom["z_mod"] + 2 * stub["local_z"], 15),
    }
