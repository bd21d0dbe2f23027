# Fit engine reference arithmetic

import math
from dataclasses import dataclass, field

R0 = 8192                 # 64 cm in r LSBs
NUM_LAYERS = 6
INNER = (0, 1, 2)
LATENCY = 56

# Table word offsets from the start of the fit range
WEIGHT_BASE = 0x000
SCALE_BASE = 0x080
BEND_BASE = 0x100
THRESHOLD_BASE = 0x110
REMOVE_THRESHOLD = 0x11F


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def shift(value, amount):
    """Arithmetic shift right by amount, or exact shift left when amount is negative."""
    return value >> amount if amount >= 0 else value << -amount


def clamp(value, low, high):
    return max(low, min(high, value))


def fits18(value):
    return -(1 << 17) <= value < (1 << 17)


def recip_rom(index):
    middle = (1 << 16) + 64 * index + 32
    return ((1 << 33) + middle // 2) // middle


RECIP = [recip_rom(i) for i in range(1024)]


def bucket(bend):
    return min(abs(bend), 15) >> 1


def table_index(mtype, layer, bend):
    return (mtype << 6) | (layer << 3) | bucket(bend)


@dataclass
class Tables:
    words: dict = field(default_factory=dict)

    def write(self, addr, word):
        addr &= 0xFFFF
        if addr < 0x300:
            self.words[addr] = word & 0xFFFFFFFF

    def word(self, addr):
        return self.words.get(addr, 0)

    def weights(self, index):
        word = self.word(WEIGHT_BASE + index)
        return word & 0xFFFF, (word >> 16) & 0xFFFF

    def scales(self, index):
        word = self.word(SCALE_BASE + index)
        return word & 0xFFFF, (word >> 16) & 0xFFFF

    def bend_scale(self, mtype, layer):
        return to_signed(self.word(BEND_BASE + (mtype << 3) + layer), 16)

    def threshold(self, j):
        return self.word(THRESHOLD_BASE + j) & 0x1FFFF

    def remove_threshold(self):
        return self.word(REMOVE_THRESHOLD) & 0x3FFFF


@dataclass
class Stub:
    layer: int
    mtype: int
    bend: int
    r: int
    phi: int
    z: int


@dataclass
class Cand:
    slot_tag: int
    order: int
    sector: int
    index: int
    cls: int
    truncated: int
    capped: int
    mask: int
    stubs: list          # six Stub, indexed by layer


def weight_shift(weights):
    """Left shift that brings the largest weight of a fit to 2^15 or above."""
    top = 0
    for w in weights:
        top |= w
    return 16 - top.bit_length() if top else 0


def magnitude_bits(values):
    """Bits of the largest two's complement magnitude: bitlen of the OR of v, or ~v if v < 0."""
    top = 0
    for value in values:
        top |= ~value if value < 0 else value
    return top.bit_length()


def exponents(xs, os):
    return magnitude_bits(xs), magnitude_bits(os)


def sums(terms, gain, exps):
    """Exact weighted sums S0, S1, S2, Sy, Sxy of per-stub terms (w, x, o)."""
    exp_x, exp_y = exps
    s0 = s1 = s2 = sy = sxy = 0
    for w, x, o in terms:
        cw = w << gain
        xs = x << (14 - exp_x)
        os_ = o << (16 - exp_y)
        a = cw * xs
        a_short = a >> 13
        s0 += cw
        s1 += a
        s2 += a_short * xs
        sy += cw * os_
        sxy += a_short * os_
    return s0, s1, s2, sy, sxy


def weight_exponent(s0):
    return max(0, s0.bit_length() - 17)


def solve(total, exps, exp_w):
    """Slope, intercept and degenerate flag of a line fit from its sums and exponents."""
    s0, s1, s2, sy, sxy = total
    exp_x, exp_y = exps

    # normalize the sums to 18-bit operands
    n0 = s0 >> exp_w
    n1 = sat(s1 >> (exp_w + 14), 18)
    n2 = sat(s2 >> (exp_w + 15), 18)
    ny = sat(sy >> (exp_w + 16), 18)
    nxy = sat(sxy >> (exp_w + 17), 18)

    # determinant and numerators
    det = n0 * n2 - n1 * n1
    p = n0 * nxy - n1 * ny
    q = n2 * ny - n1 * nxy
    if det <= 0:
        return 0, 0, 1

    # reciprocal from the table, one Newton step applied to both numerators
    top = det.bit_length() - 1
    dn = shift(det, top - 16)
    y0 = RECIP[(dn >> 6) & 0x3FF]
    t = 131072 - ((dn * y0) >> 17)
    p_short = sat(p >> clamp(top + exp_x - exp_y - 14, 0, 31), 18)
    q_short = sat(q >> clamp(top - exp_y - 1, 0, 31), 18)
    p_mid = sat((p_short * y0 + (1 << 16)) >> 17, 18)
    q_mid = sat((q_short * y0 + (1 << 16)) >> 17, 18)
    slope = sat((p_mid * t + (1 << 15)) >> 16, 18)
    intercept = sat((q_mid * t + (1 << 14)) >> 15, 18)
    return slope, intercept, 0


def residual(y, x, slope, intercept):
    return sat(4 * y - intercept - ((slope * x) >> 12), 18)


def weighted(res, scale):
    return sat((res * scale) >> 14, 18)


def fit(cand, tables):
    used = [layer for layer in range(NUM_LAYERS) if (cand.mask >> layer) & 1]
    phi_c = cand.stubs[used[0]].phi if used else 0
    z_c = cand.stubs[used[0]].z if used else 0
    x = [s.r - R0 for s in cand.stubs]
    y = [sat(s.phi - phi_c, 16) for s in cand.stubs]
    u = [s.z - z_c for s in cand.stubs]
    index = [table_index(s.mtype, layer, s.bend) for layer, s in enumerate(cand.stubs)]
    w = [tables.weights(i)[0] for i in index]
    v = [tables.weights(i)[1] for i in index]
    s_phi = [tables.scales(i)[0] for i in index]
    s_z = [tables.scales(i)[1] for i in index]

    # first r-phi fit and worst weighted residual
    inner_used = [L for L in used if L in INNER]
    gain_phi = weight_shift([w[L] for L in used])
    gain_z = weight_shift([v[L] for L in inner_used])
    exps_phi = exponents([x[L] for L in used], [y[L] for L in used])
    exps_z = exponents([x[L] for L in inner_used], [u[L] for L in inner_used])
    sums_phi = sums([(w[L], x[L], y[L]) for L in used], gain_phi, exps_phi)
    ew_phi = weight_exponent(sums_phi[0])
    ew_z = weight_exponent(sums([(v[L], x[L], u[L]) for L in inner_used], gain_z, exps_z)[0])
    slope1, intercept1, degenerate1 = solve(sums_phi, exps_phi, ew_phi)
    q1 = {L: weighted(residual(y[L], x[L], slope1, intercept1), s_phi[L]) for L in used}
    worst = None
    for L in used:
        if worst is None or abs(q1[L]) > abs(q1[worst]):
            worst = L
    inner_count = len(inner_used)
    refused = worst is not None and worst in INNER and inner_count < 3
    removed = (worst is not None and not refused
               and abs(q1[worst]) >= tables.remove_threshold())
    final = [L for L in used if not (removed and L == worst)]
    final_mask = sum(1 << L for L in final)

    # refit in both planes with the first exponents
    inner_final = [L for L in final if L in INNER]
    slope2, intercept2, degenerate2 = solve(
        sums([(w[L], x[L], y[L]) for L in final], gain_phi, exps_phi), exps_phi, ew_phi)
    slope_z, intercept_z, degenerate_z = solve(
        sums([(v[L], x[L], u[L]) for L in inner_final], gain_z, exps_z), exps_z, ew_z)
    chi2_rphi = sum(weighted(residual(y[L], x[L], slope2, intercept2), s_phi[L]) ** 2
                    for L in final)
    chi2_rz = sum(weighted(residual(u[L], x[L], slope_z, intercept_z), s_z[L]) ** 2
                  for L in inner_final)

    # bend consistency with the first fit's curvature
    rinv1 = sat(-slope1, 18)
    chi2_bend = 0
    for L in final:
        stub = cand.stubs[L]
        predicted = (tables.bend_scale(stub.mtype, L) * rinv1) >> 18
        chi2_bend += (16 * stub.bend - predicted) ** 2

    feature_rphi = min(chi2_rphi >> 4, 0x7FFF)
    feature_rz = min(chi2_rz >> 4, 0x7FFF)
    feature_bend = min(chi2_bend >> 4, 0x7FFF)
    total = feature_rphi + feature_rz + feature_bend
    code = sum(1 for j in range(15) if total >= tables.threshold(j))

    # track parameters
    rinv2 = sat(-slope2, 18)
    rinv = sat((rinv2 + 2) >> 2, 15)
    phi_ref = sat((4 * phi_c + intercept2 + 4) >> 3, 15)
    tanl = sat((slope_z + 4) >> 3, 13)
    z0 = sat((4 * z_c + intercept_z - 2 * slope_z + 4) >> 3, 12)

    worst_q = abs(q1[worst]) if worst is not None else 0
    summary = ((cand.cls << 13) | (len(final) << 10) | (len(inner_final) << 8)
               | (int(removed) << 7) | (int(refused) << 6) | min(worst_q >> 4, 63))
    features = [rinv & 0xFFFF, phi_ref & 0xFFFF, tanl & 0xFFFF, z0 & 0xFFFF,
                feature_rphi, feature_rz, feature_bend, summary]
    return dict(slot_tag=cand.slot_tag, order=cand.order, sector=cand.sector, cls=cand.cls,
                flags=(cand.truncated << 2) | (cand.capped << 1) | int(removed),
                mask=final_mask, rinv=rinv, phi_ref=phi_ref, tanl=tanl, z0=z0,
                chi2_code=code, feature=features,
                debug=dict(slope1=slope1, intercept1=intercept1, slope2=slope2,
                           intercept2=intercept2, slope_z=slope_z, intercept_z=intercept_z,
                           degenerate=(degenerate1, degenerate2, degenerate_z), worst=worst,
                           q1=q1, chi2=(chi2_rphi, chi2_rz, chi2_bend)))


# Packing in the field order of ff_pkg
def pack_stub(stub):
    word = stub.layer & 7
    word = (word << 1) | (stub.mtype & 1)
    word = (word << 5) | (stub.bend & 0x1F)
    word = (word << 14) | (stub.r & 0x3FFF)
    word = (word << 16) | (stub.phi & 0xFFFF)
    word = (word << 15) | (stub.z & 0x7FFF)
    return word


def pack_cand(cand):
    word = cand.slot_tag & 3
    for value, width in ((cand.order, 6), (cand.sector, 2), (cand.index, 4), (cand.cls, 2),
                         (cand.truncated, 1), (cand.capped, 1), (cand.mask, 6)):
        word = (word << width) | (value & ((1 << width) - 1))
    for layer in range(5, -1, -1):
        word = (word << 54) | pack_stub(cand.stubs[layer])
    return word


def pack_result(res):
    word = 0
    for name, width in (("slot_tag", 2), ("order", 6), ("sector", 2), ("cls", 2), ("flags", 3),
                        ("mask", 6), ("rinv", 15), ("phi_ref", 15), ("tanl", 13), ("z0", 12),
                        ("chi2_code", 4)):
        word = (word << width) | (res[name] & ((1 << width) - 1))
    for i in range(7, -1, -1):
        word = (word << 16) | (res["feature"][i] & 0xFFFF)
    return word


RESULT_FIELDS = (("slot_tag", 2), ("order", 6), ("sector", 2), ("cls", 2), ("flags", 3),
                 ("mask", 6), ("rinv", 15), ("phi_ref", 15), ("tanl", 13), ("z0", 12),
                 ("chi2_code", 4)) + tuple((f"feature{i}", 16) for i in range(7, -1, -1))


def unpack_fields(word):
    fields = {}
    position = sum(width for _, width in RESULT_FIELDS)
    for name, width in RESULT_FIELDS:
        position -= width
        fields[name] = (word >> position) & ((1 << width) - 1)
    return fields


# Default tables from the barrel description
LAYER_RADII = (23.0, 35.7, 50.8, 68.8, 88.8, 108.0)
PITCH = (0.0100, 0.0100, 0.0100, 0.0090, 0.0090, 0.0090)
SPACING = (0.16, 0.16, 0.16, 0.18, 0.18, 0.18)
PIXEL_LENGTH = 0.15
LOCAL_X_LSB = 2.0 ** -9
MATERIAL = 0.02


def default_sigmas(layer, bucket_value):
    """Resolution in r-phi (phi LSBs) and r-z (z LSBs) for a layer and |bend| bucket."""
    radius = LAYER_RADII[layer]
    measured = math.hypot(PITCH[layer] / 2, LOCAL_X_LSB) / math.sqrt(12) / radius
    bend = 2 * bucket_value + 1
    curvature = bend * PITCH[layer] / (SPACING[layer] * radius)
    momentum = 0.3 * 3.8 / max(curvature, 1e-4) / 100
    scatter = 0.0136 / momentum * math.sqrt(MATERIAL) * (LAYER_RADII[layer] - 20.0) / radius
    sigma_phi = math.hypot(measured, scatter) / 2.0 ** -15
    sigma_z = PIXEL_LENGTH / math.sqrt(12) / 2.0 ** -6
    return sigma_phi, sigma_z


def default_writes():
    writes = []
    for mtype in range(2):
        for layer in range(8):
            for bucket_value in range(8):
                index = (mtype << 6) | (layer << 3) | bucket_value
                if layer >= NUM_LAYERS:
                    writes.append((WEIGHT_BASE + index, 0))
                    writes.append((SCALE_BASE + index, 0))
                    continue
                sigma_phi, sigma_z = default_sigmas(layer, bucket_value)
                scale_phi = min(65535, round(65536 / sigma_phi))
                scale_z = min(65535, round(65536 / sigma_z))
                weight_phi = min(65535, round(scale_phi ** 2 / 65536))
                weight_z = min(65535, round(scale_z ** 2 / 65536))
                writes.append((WEIGHT_BASE + index, (weight_z << 16) | weight_phi))
                writes.append((SCALE_BASE + index, (scale_z << 16) | scale_phi))
    for mtype in range(2):
        for layer in range(8):
            scale = 0
            if layer < NUM_LAYERS:
                scale = -round(2 * LAYER_RADII[layer] * SPACING[layer] / PITCH[layer])
            writes.append((BEND_BASE + (mtype << 3) + layer, scale & 0xFFFF))
    for j in range(15):
        writes.append((THRESHOLD_BASE + j, round(16 * 2 ** ((j + 1) / 2))))
    writes.append((REMOVE_THRESHOLD, 0))
    return writes


def default_tables():
    tables = Tables()
    for addr, word in default_writes():
        tables.write(addr, word)
    return tables
