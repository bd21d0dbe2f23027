#!/usr/bin/env python3
"""Exhaustive accuracy sweep of the conversion arithmetic against exact values."""

import argparse
import sys

import numpy as np

import conv_ref

R_LIMIT = 1.0
PHI_LIMIT = 2.0
X_BITS = 23


def y_bits(i):
    """Signed width the RTL keeps for y[i], the input of iteration i."""
    return 23 if i <= 4 else 25 - i


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--r-min", type=int, default=2048, help="smallest legal r_mod")
    parser.add_argument("--step", type=int, default=1, help="r_mod step (1 is exhaustive)")
    args = parser.parse_args()

    local_x = np.arange(-4096, 4096, dtype=np.int64)
    worst_r = (0.0, None)
    worst_phi = (0.0, None)
    x_max = 0
    y_max = [0] * conv_ref.ITERATIONS
    count = 0
    for start in range(args.r_min, 1 << 14, 128):
        r_mod = np.arange(start, min(start + 128, 1 << 14), args.step, dtype=np.int64)
        if r_mod.size == 0:
            continue
        r_grid, x_grid = np.meshgrid(r_mod, local_x, indexing="ij")
        r, angle, xm, ym = conv_ref.cordic_array(r_grid, x_grid)
        x_max = max(x_max, xm)
        y_max = [max(a, b) for a, b in zip(y_max, ym)]
        exact_r = np.minimum(np.hypot(r_grid, x_grid / 4.0), conv_ref.R_MAX)
        exact_phi = np.arctan2(x_grid / 4.0, r_grid) * 2 ** 15
        error_r = np.abs(r - exact_r)
        error_phi = np.abs(angle - exact_phi)
        k = np.unravel_index(np.argmax(error_r), error_r.shape)
        if error_r[k] > worst_r[0]:
            worst_r = (float(error_r[k]), (int(r_grid[k]), int(x_grid[k]), int(r[k]), float(exact_r[k])))
        k = np.unravel_index(np.argmax(error_phi), error_phi.shape)
        if error_phi[k] > worst_phi[0]:
            worst_phi = (float(error_phi[k]), (int(r_grid[k]), int(x_grid[k]), int(angle[k]), float(exact_phi[k])))
        count += r_grid.size
        if start % 2048 == 0:
            print(f"r_mod {start:5d}: worst r {worst_r[0]:.4f} LSB, worst phi {worst_phi[0]:.4f} LSB", flush=True)

    print(f"inputs swept: {count} (r_mod {args.r_min}..16383 step {args.step}, local_x -4096..4095)")
    print(f"worst |r error|:   {worst_r[0]:.4f} LSB at r_mod={worst_r[1][0]} local_x={worst_r[1][1]}"
          f" (r={worst_r[1][2]}, exact {worst_r[1][3]:.4f})")
    print(f"worst |phi error|: {worst_phi[0]:.4f} LSB at r_mod={worst_phi[1][0]} local_x={worst_phi[1][1]}"
          f" (angle={worst_phi[1][2]}, exact {worst_phi[1][3]:.4f})")
    print(f"largest x: {x_max} ({x_max.bit_length()} bits), largest |y|: {max(y_max)} "
          f"({max(y_max).bit_length()} + sign bits)")
    narrow = [i for i, m in enumerate(y_max) if m >= 1 << (y_bits(i) - 1)]
    print("y[i] within the RTL widths: " + ("every i" if not narrow else f"not for i = {narrow}"))

    failed = 0
    if worst_r[0] > R_LIMIT:
        print(f"FAIL: r error above {R_LIMIT} LSB")
        failed += 1
    if worst_phi[0] > PHI_LIMIT:
        print(f"FAIL: phi error above {PHI_LIMIT} LSB")
        failed += 1
    if x_max >= 1 << X_BITS or narrow:
        print("FAIL: internal width exceeded")
        failed += 1
    print(f"{3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
