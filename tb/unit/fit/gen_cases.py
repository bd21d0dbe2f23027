#!/usr/bin/env python3
"""Fit engine test vectors from the reference arithmetic."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fit_ref as F  # noqa: E402

RESULT_WIDTH = 208
CAND_WIDTH = 348


def stub(layer, r, phi, z, bend=0, mtype=0):
    return F.Stub(layer, mtype, max(-16, min(15, bend)), max(0, min(16383, r)),
                  max(-32768, min(32767, phi)), max(-16384, min(16383, z)))


def track_stubs(rng, curvature, phi_ref, tanl, z0, noise=True, mtype=0):
    """Six stubs of a helix-like track through the barrel, in input LSBs."""
    stubs = []
    for layer, radius in enumerate(F.LAYER_RADII):
        radius += rng.uniform(-0.4, 0.4)
        arg = max(-0.99, min(0.99, curvature * radius / 2))
        phi = phi_ref + math.asin(arg) - math.asin(max(-0.99, min(0.99, curvature * 32)))
        sigma_z = 0.04 if layer < 3 else 1.4
        if noise:
            phi += rng.gauss(0, 5e-5)
        z = z0 + tanl * radius + (rng.gauss(0, sigma_z) if noise else 0)
        bend = round(2 * F.SPACING[layer] / F.PITCH[layer] * radius * curvature / 2
                     + (rng.gauss(0, 0.7) if noise else 0))
        stubs.append(stub(layer, round(radius * 128), round(phi * 32768), round(z * 64),
                          bend, mtype))
    return stubs


def cand_of(stubs, mask, rng, cls=None):
    inner = sum(1 for L in range(3) if (mask >> L) & 1)
    outer = sum(1 for L in range(3, 6) if (mask >> L) & 1)
    if cls is None:
        cls = 3 if inner + outer == 6 else 2 if (inner, outer) == (3, 2) else \
            1 if (inner, outer) == (2, 3) else 0
    return F.Cand(slot_tag=rng.randrange(4), order=rng.randrange(64), sector=rng.randrange(4),
                  index=rng.randrange(16), cls=cls, truncated=rng.randrange(2),
                  capped=rng.randrange(2), mask=mask, stubs=stubs)


def fake(rng, s, layer):
    """Replace a stub by one far off the track."""
    shift = rng.choice((-1, 1)) * rng.randint(200, 3000)
    return stub(layer, s.r, s.phi + shift, s.z + rng.randint(-200, 200), s.bend, s.mtype)


FIVE_MASKS = (0b111110, 0b111101, 0b111011, 0b110111, 0b101111, 0b011111)


def realistic(rng, count):
    cases = []
    for n in range(count):
        pt = rng.uniform(2.0, 100.0) * rng.choice((-1, 1))
        curvature = 0.3 * 3.8 / (pt * 100)
        stubs = track_stubs(rng, curvature, rng.uniform(-0.3, 0.3), rng.uniform(-1.4, 1.4),
                            rng.gauss(0, 5), mtype=rng.randrange(2) if n % 7 == 0 else 0)
        mask = 0b111111 if n % 2 else rng.choice(FIVE_MASKS)
        for _ in range(rng.choice((0, 0, 1, 1, 2))):
            layer = rng.randrange(6)
            stubs[layer] = fake(rng, stubs[layer], layer)
        cases.append(("random track", cand_of(stubs, mask, rng)))
    return cases


def directed(rng):
    cases = []

    # Removal taken on an outer fake and on an inner fake with three inner stubs
    for layer in (4, 1):
        stubs = track_stubs(rng, 0.002, 0.1, 0.5, 2.0)
        stubs[layer] = fake(rng, stubs[layer], layer)
        cases.append((f"removal of layer {layer}", cand_of(stubs, 0b111111, rng)))

    # Removal refused, worst stub inner with two inner layers
    for layer in (0, 2):
        stubs = track_stubs(rng, -0.003, -0.2, -0.8, -3.0)
        stubs[layer] = fake(rng, stubs[layer], layer)
        mask = 0b111101 if layer != 1 else 0b111110
        cases.append((f"refused on layer {layer}", cand_of(stubs, mask, rng)))

    # Ties: a perfect line gives equal residuals, the lowest layer is worst
    for mask in (0b111111, 0b111101, 0b011111):
        stubs = [stub(L, round(F.LAYER_RADII[L] * 128), 1000, -500, 0) for L in range(6)]
        cases.append((f"tie mask {mask:06b}", cand_of(stubs, mask, rng)))

    # Extreme curvature and saturated phi differences
    for curvature in (0.02, -0.02, 0.012, -0.012):
        stubs = track_stubs(rng, curvature, 0.0, 0.0, 0.0)
        cases.append((f"curvature {curvature}", cand_of(stubs, 0b111111, rng)))
    stubs = track_stubs(rng, 0.0, 0.9, 0.0, 0.0)
    stubs[5] = stub(5, stubs[5].r, -32768, stubs[5].z)
    cases.append(("phi saturation", cand_of(stubs, 0b111111, rng)))

    # Extreme z and z0 beyond the output range
    for tanl, z0 in ((2.3, 0.0), (-2.3, 0.0), (0.0, 90.0), (0.5, -120.0)):
        stubs = track_stubs(rng, 0.001, 0.0, tanl, z0)
        cases.append((f"tanl {tanl} z0 {z0}", cand_of(stubs, 0b111111, rng)))

    # Degenerate and unusual masks
    for mask in (0, 0b000001, 0b000011, 0b101010, 0b111000):
        stubs = track_stubs(rng, 0.001, 0.0, 0.1, 0.0)
        cases.append((f"mask {mask:06b}", cand_of(stubs, mask, rng)))
    stubs = [stub(L, 8192, 100 * L, 10 * L) for L in range(6)]
    cases.append(("all at one radius", cand_of(stubs, 0b111111, rng)))
    stubs = [stub(L, 16383 if L % 2 else 0, 32767 if L % 2 else -32768,
                  16383 if L % 2 else -16384, 15 if L % 2 else -16) for L in range(6)]
    cases.append(("extreme fields", cand_of(stubs, 0b111111, rng)))
    return cases


def garbage(rng, count):
    cases = []
    for _ in range(count):
        stubs = [F.Stub(rng.randrange(8), rng.randrange(2), rng.randint(-16, 15),
                        rng.randrange(16384), rng.randint(-32768, 32767),
                        rng.randint(-16384, 16383)) for _ in range(6)]
        cases.append(("random fields", cand_of(stubs, rng.randrange(64), rng, rng.randrange(4))))
    return cases


def saturating(rng, count):
    """Random candidates whose P or Q saturates after a byte step of exactly one byte."""
    solve = F.solve
    found = []

    # Watch the numerators that the reference solves, without changing its result
    def watch(total, exps, exp_w):
        s0, s1, s2, sy, sxy = total
        exp_x, exp_y = exps
        n0 = s0 >> exp_w
        n1 = F.sat(s1 >> (exp_w + 14), 18)
        n2 = F.sat(s2 >> (exp_w + 15), 18)
        ny = F.sat(sy >> (exp_w + 16), 18)
        nxy = F.sat(sxy >> (exp_w + 17), 18)
        det = n0 * n2 - n1 * n1
        if det > 0:
            top = det.bit_length() - 1
            for value, amount in ((n0 * nxy - n1 * ny, F.clamp(top + exp_x - exp_y - 14, 0, 31)),
                                  (n2 * ny - n1 * nxy, F.clamp(top - exp_y - 1, 0, 31))):
                if 8 <= amount <= 15 and value >> 32 != (-1 if value < 0 else 0):
                    found.append(amount)
        return solve(total, exps, exp_w)

    # Draw random fields until enough candidates take that path
    tables = F.default_tables()
    cases = []
    F.solve = watch
    try:
        while len(cases) < count:
            for _, cand in garbage(rng, 1):
                found.clear()
                F.fit(cand, tables)
                if found:
                    cases.append((f"numerator saturation after a shift of {found[0]}", cand))
    finally:
        F.solve = solve
    return cases


def random_writes(rng):
    writes = []
    for index in range(128):
        weights = (rng.randrange(65536) if rng.random() > 0.1 else 0,
                   rng.randrange(65536) if rng.random() > 0.1 else 0)
        writes.append((F.WEIGHT_BASE + index, (weights[1] << 16) | weights[0]))
        writes.append((F.SCALE_BASE + index, rng.getrandbits(32)))
    for address in range(16):
        writes.append((F.BEND_BASE + address, rng.getrandbits(32)))
    thresholds = sorted(rng.randrange(1 << 17) for _ in range(15))
    for j, value in enumerate(thresholds):
        writes.append((F.THRESHOLD_BASE + j, value))
    writes.append((F.REMOVE_THRESHOLD, rng.randrange(0, 4000)))
    return writes


LATENCY = F.LATENCY
GRID = 16


def draw_gap(rng):
    """Spacing of the contract: a multiple of 16, or a re-phasing gap of 56 or more."""
    draw = rng.random()
    if draw < 0.5:
        return GRID
    if draw < 0.85:
        return GRID * rng.randint(2, 5)
    return rng.randint(LATENCY, 100)


def write_config(out, name, writes, cases, rng, gaps=None):
    tables = F.Tables()
    for address, word in writes:
        tables.write(address, word)
    gaps = gaps or {}
    path = os.path.join(out, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "tables.hex"), "w") as f:
        for address, word in writes:
            f.write(f"{address:04x}{word:08x}\n")
    with open(os.path.join(path, "cands.hex"), "w") as fc, \
            open(os.path.join(path, "expect.hex"), "w") as fe, \
            open(os.path.join(path, "names.txt"), "w") as fn:
        for number, (label, cand) in enumerate(cases):
            gap = gaps.get(number, draw_gap(rng))
            result = F.fit(cand, tables)
            fc.write(f"{gap:02x}{F.pack_cand(cand):087x}\n")
            fe.write(f"{F.pack_result(result):052x}\n")
            fn.write(f"{label}, gap {gap}\n")
    with open(os.path.join(path, "counts.txt"), "w") as f:
        f.write(f"{len(writes)} {len(cases)}\n")
    print(f"fit vectors: {name}: {len(writes)} table writes, {len(cases)} candidates")


# Directed spacing at the start of the default set: back to back on the grid, a
# re-phasing gap off the grid, the grid again at the new phase, the shortest re-phasing gap
DIRECTED_GAPS = {1: 16, 2: 16, 3: 16, 4: 57, 5: 16, 6: 16, 7: 56, 8: 16, 9: 63, 10: 32}

# A gap of 20 breaks the contract, and the engine's spacing assertion must report it
BROKEN_GAPS = {1: 16, 2: 16, 3: 20}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = directed(rng) + realistic(rng, args.count) + garbage(rng, args.count // 4)
    cases += saturating(random.Random(args.seed + 1), 8)
    write_config(args.out, "default", F.default_writes(), cases, rng, DIRECTED_GAPS)
    cases = realistic(rng, args.count // 2) + garbage(rng, args.count // 2)
    write_config(args.out, "random_tables", random_writes(rng), cases, rng)
    cases = realistic(rng, 8)
    write_config(args.out, "broken_spacing", F.default_writes(), cases, rng,
                 {**BROKEN_GAPS, **{n: GRID for n in range(4, 8)}})


if __name__ == "__main__":
    main()
