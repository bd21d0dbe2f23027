# Conversion accuracy sweep

Exhaustive sweep of the conversion arithmetic of the stub conversion spec
(17 iterations, 6 guard bits on the strip coordinate, 4 on the angle, gain
constant 39797 / 2^16) against the exact radius and angle in double
precision.

## Legal geometry

Command: `python3 tb/unit/convert/sweep.py` (r_mod 2048 to 16383, every
local_x). Run time 67 s on one core.

```
inputs swept: 117440512 (r_mod 2048..16383 step 1, local_x -4096..4095)
worst |r error|:   0.6386 LSB at r_mod=16052 local_x=3969 (r=16082, exact 16082.6386)
worst |phi error|: 1.3258 LSB at r_mod=2102 local_x=1442 (angle=5567, exact 5565.6742)
largest x: 6920019 (23 bits), largest |y|: 4194048 (22 + sign bits)
y[i] within the RTL widths: every i
3 passed, 0 failed
```

Both errors are inside the limits (1 LSB for r, 2 LSB for phi), and the
internal widths of the spec hold.

## Full range

Command: `python3 tb/unit/convert/sweep.py --r-min 0`. This run is expected
to fail and shows that the sweep reports a limit violation.

```
inputs swept: 134217728 (r_mod 0..16383 step 1, local_x -4096..4095)
worst |r error|:   0.6386 LSB at r_mod=16052 local_x=3969 (r=16082, exact 16082.6386)
worst |phi error|: 57124.0000 LSB at r_mod=0 local_x=0 (angle=57124, exact 0.0000)
largest x: 6920019 (23 bits), largest |y|: 4194048 (22 + sign bits)
y[i] within the RTL widths: every i
FAIL: phi error above 2.0 LSB
2 passed, 1 failed
```

This run covers every possible input of the CORDIC, so it also shows that
the per-iteration widths of *y* that the RTL keeps (23 bits up to ``y[4]``,
then ``25 - i`` bits) hold for every input, legal or not. The width check was
seen to fail once with widths one bit narrower (`not for i = [5, ..., 16]`).

At r_mod = 0 and local_x = 0 the sign test sees y = 0 in every iteration and
turns the same way each time. This input is outside the legal geometry.

## Choice of guard bits

Earlier sweeps of the same script logic over the legal range compared
variants. The 17-iteration, 6-guard-bit variant was kept.

| Iterations | Guard bits (y, angle) | Worst r (LSB) | Worst phi (LSB) |
|---|---|---|---|
| 16 | 4, 3 | 0.63 | 2.39 (every 16th r_mod) |
| 16 | 8, 3 | 0.61 | 1.60 (every 16th r_mod) |
| 17 | 5, 4 | 0.64 | 1.54 |
| 17 | 6, 4 | 0.64 | 1.33 |
| 17 | 8, 4 | 0.64 | 1.15 |
