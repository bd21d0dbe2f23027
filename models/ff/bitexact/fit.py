# Track fit

import math
from dataclasses import dataclass, field

from .. import detector as det
from ..formats import WEIGHT_BASE, GStub, to_signed

R_CENTER = 8192
ZERO_STUB = GStub(0, 0, 0, 0, 0, 0)
RECIP = [((1 << 33) + ((65568 + 64 * i) >> 1)) // (65568 + 64 * i) for i in range(1024)]



def sat(value, width):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, value))


def fits18(value):
    return -131072 <= value <= 131071


def shift(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def bitlen(value):
    return value.bit_length()


@dataclass
class FitTables:
    weight: list = field(default_factory=lambda: [0] * 128)     # {v, w}
    scale: list = field(default_factory=lambda: [0] * 128)      # {sz, sp}
    bend_scale: list = field(default_factory=lambda: [0] * 16)  # k[8m + L], signed
    chi2_thresholds: list = field(default_factory=lambda: [0] * 15)
    removal_threshold: int = 0


@dataclass
class FitResult:
    mask: int
    removed: bool
    refused: bool
    removed_layer: int
    rinv: int
    phi_ref: int
    tanl: int
    z0: int
    chi2_code: int
    f_rphi: int
    f_rz: int
    f_bend: int
    worst: int
    features: list


def clamp(value, low, high):
    return max(low, min(high, value))


def magnitude_bits(value):
    return value if value >= 0 else ~value


def exponent(layers, values):
    bits = 0
    for layer in layers:
        bits |= magnitude_bits(values[layer])
    return bitlen(bits)


def weight_exponent(layers, weight, gain):
    """Exponent ew of a plane from the weight sum of its layers."""
    return max(0, bitlen(sum(weight[layer] << gain for layer in layers)) - 17)


def line_fit(layers, weight, gain, x, o, ex, ey, ew):
    """Weighted line fit. Returns (m, b) with o ~ b / 4 + m * x / 2^14."""
    s0 = s1 = s2 = sy = sxy = 0
    for layer in layers:
        xs = x[layer] << (14 - ex)
        os = o[layer] << (16 - ey)
        cw = weight[layer] << gain
        a = cw * xs
        a_s = a >> 13
        s0 += cw
        s1 += a
        s2 += a_s * xs
        sy += cw * os
        sxy += a_s * os

    n0 = s0 >> ew
    n1 = s1 >> (ew + 14)
    n2 = sat(s2 >> (ew + 15), 18)
    ny = sy >> (ew + 16)
    nxy = sat(sxy >> (ew + 17), 18)

    d = n0 * n2 - n1 * n1
    p = n0 * nxy - n1 * ny
    q = n2 * ny - n1 * nxy
    if d <= 0:
        return 0, 0

    e = bitlen(d) - 1
    dn = shift(d, e - 16)
    y0 = RECIP[(dn >> 6) & 1023]
    t = 131072 - ((dn * y0) >> 17)
    ps = sat(p >> clamp(e + ex - ey - 14, 0, 31), 18)
    qs = sat(q >> clamp(e - ey - 1, 0, 31), 18)
    pm = sat((ps * y0 + (1 << 16)) >> 17, 18)
    qm = sat((qs * y0 + (1 << 16)) >> 17, 18)
    m = sat((pm * t + (1 << 15)) >> 16, 18)
    b = sat((qm * t + (1 << 14)) >> 15, 18)
    return m, b


def residual(layer, m, b, x, o):
    return sat(4 * o[layer] - b - ((m * x[layer]) >> 12), 18)


def weighted_residual(layer, m, b, x, o, scale):
    return sat((residual(layer, m, b, x, o) * scale[layer]) >> 14, 18)


def fit(stubs, tables, cls=0):
    """stubs: {layer: GStub} of the track candidate, absent layers zero. Returns a FitResult."""
    slots = [stubs.get(layer, ZERO_STUB) for layer in range(6)]
    return fit_slots(slots, sum(1 << layer for layer in stubs), tables, cls)


def fit_slots(slots, mask, tables, cls=0):
    """Fit the six stub slots of a tcand_t with its mask, as the engine does for any input."""
    used = [layer for layer in range(6) if mask >> layer & 1]
    stubs = {layer: slots[layer] for layer in used}
    center = used[0] if used else 0
    phi_c = slots[center].phi if used else 0
    z_c = slots[center].z if used else 0

    # Read the per-layer inputs
    x, y, u = [0] * 6, [0] * 6, [0] * 6
    w, v, sp, sz, k = [0] * 6, [0] * 6, [0] * 6, [0] * 6, [0] * 6
    bend = [0] * 6
    for layer in used:
        stub = stubs[layer]
        x[layer] = stub.r - R_CENTER
        y[layer] = sat(stub.phi - phi_c, 16)
        u[layer] = stub.z - z_c
        bucket = min(abs(stub.bend), 15) >> 1
        index = (stub.mtype << 6) | (layer << 3) | bucket
        w[layer] = tables.weight[index] & 0xFFFF
        v[layer] = tables.weight[index] >> 16 & 0xFFFF
        sp[layer] = tables.scale[index] & 0xFFFF
        sz[layer] = tables.scale[index] >> 16 & 0xFFFF
        k[layer] = tables.bend_scale[8 * stub.mtype + layer]
        bend[layer] = stub.bend

    # Set the plane gains
    or_w = 0
    for layer in used:
        or_w |= w[layer]
    or_v = 0
    for layer in used:
        if layer < 3:
            or_v |= v[layer]
    gain_phi = 16 - bitlen(or_w) if or_w else 0
    gain_z = 16 - bitlen(or_v) if or_v else 0

    # Set the plane exponents
    used_inner = [layer for layer in used if layer < 3]
    ex_phi, ey_phi = exponent(used, x), exponent(used, y)
    ex_z, ey_z = exponent(used_inner, x), exponent(used_inner, u)
    ew_phi = weight_exponent(used, w, gain_phi)
    ew_z = weight_exponent(used_inner, v, gain_z)

    # Fit once and remove the worst stub
    m1, b1 = line_fit(used, w, gain_phi, x, y, ex_phi, ey_phi, ew_phi)
    worst_layer, worst = -1, -1
    for layer in used:
        q1 = abs(weighted_residual(layer, m1, b1, x, y, sp))
        if q1 > worst:
            worst_layer, worst = layer, q1
    removed = refused = False
    if worst_layer >= 0:
        if worst_layer < 3 and len(used_inner) < 3:
            refused = True
        elif worst >= tables.removal_threshold:
            removed = True
    final = [layer for layer in used if not (removed and layer == worst_layer)]
    final_inner = [layer for layer in final if layer < 3]

    # Refit in both planes
    m2, b2 = line_fit(final, w, gain_phi, x, y, ex_phi, ey_phi, ew_phi)
    mz, bz = line_fit(final_inner, v, gain_z, x, u, ex_z, ey_z, ew_z)

    # Form the chi-squares
    chi2_rphi = sum(weighted_residual(layer, m2, b2, x, y, sp) ** 2 for layer in final)
    chi2_rz = sum(weighted_residual(layer, mz, bz, x, u, sz) ** 2 for layer in final_inner)
    rinv1 = sat(-m1, 18)
    chi2_bend = 0
    for layer in final:
        predicted = (k[layer] * rinv1) >> 18
        chi2_bend += (16 * bend[layer] - predicted) ** 2
    f_rphi = min(chi2_rphi >> 4, 32767)
    f_rz = min(chi2_rz >> 4, 32767)
    f_bend = min(chi2_bend >> 4, 32767)
    total = f_rphi + f_rz + f_bend
    chi2_code = sum(1 for threshold in tables.chi2_thresholds if total >= threshold)

    # Round the track fields
    rinv = sat((sat(-m2, 18) + 2) >> 2, 15)
    phi_ref = sat((4 * phi_c + b2 + 4) >> 3, 15)
    tanl = sat((mz + 4) >> 3, 13)
    z0 = sat((4 * z_c + bz - 2 * mz + 4) >> 3, 12)
    final_mask = sum(1 << layer for layer in final)
    worst_code = min(max(worst, 0) >> 4, 63)
    counts = ((cls & 3) << 13) | (len(final) << 10) | (len(final_inner) << 8) \
        | (int(removed) << 7) | (int(refused) << 6) | worst_code
    features = [rinv, phi_ref, tanl, z0, f_rphi, f_rz, f_bend, counts]
    return FitResult(final_mask, removed, refused, worst_layer if removed else -1, rinv, phi_ref,
                     tanl, z0, chi2_code, f_rphi, f_rz, f_bend, worst_code, features)


# Tables
def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def default_tables():
    tables = FitTables()
    for layer in range(6):
        radius = det.LAYER_RADII[layer]
        pitch = det.PS_PITCH if layer < 3 else det.TWO_S_PITCH
        spacing = det.SENSOR_SPACING[layer]
        for bucket in range(8):
            kappa = (2 * bucket + 1) * pitch / (spacing * radius)
            momentum = 0.3 * 3.8 / (100 * kappa)
            sigma_ms = 0.0136 / momentum * math.sqrt(0.02) * (radius - 20) / radius
            sigma_hit = math.sqrt((pitch / 2) ** 2 + (2.0 ** -9) ** 2) / math.sqrt(12) / radius
            sigma_phi = math.sqrt(sigma_hit ** 2 + sigma_ms ** 2) / 2.0 ** -15
            sigma_z = 0.15 / math.sqrt(12) / 2.0 ** -6
            sp = min(65535, round_half_away(2 ** 16 / sigma_phi))
            w = min(65535, round_half_away(sp * sp / 2 ** 16))
            sz = min(65535, round_half_away(2 ** 16 / sigma_z))
            v = min(65535, round_half_away(sz * sz / 2 ** 16))
            for mtype in (0, 1):
                index = (mtype << 6) | (layer << 3) | bucket
                tables.weight[index] = (v << 16) | w
                tables.scale[index] = (sz << 16) | sp
        for mtype in (0, 1):
            tables.bend_scale[8 * mtype + layer] = -round_half_away(2 * radius * spacing / pitch)
    tables.chi2_thresholds = [round_half_away(16 * 2 ** ((j + 1) / 2)) for j in range(15)]
    tables.removal_threshold = 0
    return tables


def table_writes(tables):
    writes = []
    for index in range(128):
        writes.append((WEIGHT_BASE + index, tables.weight[index]))
    for index in range(128):
        writes.append((WEIGHT_BASE + 0x80 + index, tables.scale[index]))
    for index in range(16):
        writes.append((WEIGHT_BASE + 0x100 + index, tables.bend_scale[index] & 0xFFFF))
    for j in range(15):
        writes.append((WEIGHT_BASE + 0x110 + j, tables.chi2_thresholds[j]))
    writes.append((WEIGHT_BASE + 0x11F, tables.removal_threshold))
    return writes


def apply_writes(tables, writes):
    result = FitTables(list(tables.weight), list(tables.scale), list(tables.bend_scale),
                       list(tables.chi2_thresholds), tables.removal_threshold)
    for address, data in writes:
        offset = address - WEIGHT_BASE
        if 0 <= offset < 0x80:
            result.weight[offset] = data & 0xFFFFFFFF
        elif offset < 0x100:
            result.scale[offset - 0x80] = data & 0xFFFFFFFF
        elif offset < 0x110:
            result.bend_scale[offset - 0x100] = to_signed(data, 16)
        elif offset < 0x11F:
            result.chi2_thresholds[offset - 0x110] = data & 0x1FFFF
        elif offset == 0x11F:
            result.removal_threshold = data & 0x3FFFF
    return result
