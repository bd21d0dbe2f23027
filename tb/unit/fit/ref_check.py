#!/usr/bin/env python3
"""Invariants and accuracy of the reference fit arithmetic."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fit_ref as F  # noqa: E402

failures = []


def check(condition, text):
    print(("ok   " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


# Reciprocal table
check(min(F.RECIP) == 65552 and max(F.RECIP) == 131008, "reciprocal table lies in 65552..131008")
worst = max(abs(F.RECIP[i] * (65568 + 64 * i) / 2 ** 33 - 1) for i in range(1024))
check(worst < 2 ** -16, f"reciprocal table rounding error {worst:.2e} below 2^-16")

# Operand bounds on random sums: N1 and Ny never saturate, t stays positive
rng = random.Random(7)
bounds_ok = True
for _ in range(20000):
    count = rng.randint(1, 6)
    terms = [(rng.randrange(65536), rng.randint(-8192, 8191), rng.randint(-32768, 32767))
             for _ in range(count)]
    gain = F.weight_shift([w for w, _, _ in terms])
    exps = F.exponents([x for _, x, _ in terms], [o for _, _, o in terms])
    total = F.sums(terms, gain, exps)
    exp_w = F.weight_exponent(total[0])
    if exp_w > 2 or total[0] >> exp_w >= 1 << 17:
        bounds_ok = False
    if not F.fits18(total[1] >> (exp_w + 14)) or not F.fits18(total[3] >> (exp_w + 16)):
        bounds_ok = False
    if total[2] >> (exp_w + 15) > (1 << 17) + 3 or abs(total[4] >> (exp_w + 17)) > (1 << 17) + 3:
        bounds_ok = False
check(bounds_ok, "ew <= 2, N0, N1 and Ny fit 18 bits, N2 and Nxy exceed by at most 3")

t_ok = True
for i in range(1024):
    for dn in ((1 << 16) + 64 * i, (1 << 16) + 64 * i + 63):
        t = 131072 - ((dn * F.RECIP[i]) >> 17)
        if not 0 < t < 131072:
            t_ok = False
check(t_ok, "Newton term t lies in 1..131071 for every mantissa")

# Accuracy against a real-valued fit on barrel tracks with the default tables
tables = F.default_tables()
errors = {"rinv": [], "phi_ref": [], "tanl": [], "z0": []}
for n in range(3000):
    pt = rng.uniform(2, 100) * rng.choice((-1, 1))
    curvature = 0.3 * 3.8 / (pt * 100)
    phi_ref = rng.uniform(-0.5, 0.5)
    tanl = rng.uniform(-1.5, 1.5)
    z0 = rng.gauss(0, 5)
    stubs = []
    for layer, radius in enumerate(F.LAYER_RADII):
        phi = phi_ref + math.asin(curvature * radius / 2) - math.asin(curvature * 32) \
            + rng.gauss(0, 4e-5)
        z = z0 + tanl * radius + rng.gauss(0, 0.04 if layer < 3 else 1.4)
        bend = round(2 * F.SPACING[layer] / F.PITCH[layer] * radius * curvature / 2)
        stubs.append(F.Stub(layer, 0, max(-16, min(15, bend)), round(radius * 128),
                            round(phi * 32768), round(z * 64)))
    mask = 63 if n % 2 else 63 & ~(1 << (3 + n % 3))
    result = F.fit(F.Cand(0, 0, 0, 0, 3, 0, 0, mask, stubs), tables)
    final = [L for L in range(6) if (result["mask"] >> L) & 1]
    inner = [L for L in final if L < 3]
    index = [F.table_index(0, L, stubs[L].bend) for L in range(6)]

    def real_fit(layers, plane):
        ws = [tables.weights(index[L])[plane] for L in layers]
        xs = [stubs[L].r - 8192 for L in layers]
        os_ = [stubs[L].phi if plane == 0 else stubs[L].z for L in layers]
        s0 = sum(ws)
        s1 = sum(w * x for w, x in zip(ws, xs))
        s2 = sum(w * x * x for w, x in zip(ws, xs))
        sy = sum(w * o for w, o in zip(ws, os_))
        sxy = sum(w * x * o for w, x, o in zip(ws, xs, os_))
        det = s0 * s2 - s1 * s1
        return (s0 * sxy - s1 * sy) / det, (s2 * sy - s1 * sxy) / det

    m, b = real_fit(final, 0)
    mz, bz = real_fit(inner, 1)
    errors["rinv"].append(result["rinv"] + m * 2 ** 12)
    errors["phi_ref"].append(result["phi_ref"] - b / 2)
    errors["tanl"].append(result["tanl"] - mz * 2 ** 11)
    errors["z0"].append(result["z0"] - (bz - 8192 * mz) / 2)

for name, values in errors.items():
    mean = sum(values) / len(values)
    rms = math.sqrt(sum((v - mean) ** 2 for v in values) / len(values))
    largest = max(abs(v) for v in values)
    print(f"     {name}: error mean {mean:+.3f} rms {rms:.3f} largest {largest:.3f} output LSBs")
    check(rms < 0.6 and largest < 4.0, f"{name} within 0.6 LSB rms and 4 LSB of the real fit")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
