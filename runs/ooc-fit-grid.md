Fit engine on the 16-cycle issue grid
=====================================

The engine now relies on the fit issue grid: a candidate follows the one before by a
multiple of 16 cycles, or by at least the 56-cycle latency. Every step then has a fixed
phase modulo 16, and units whose steps have distinct phases are shared. The engine goes
from 10,172 to 8,361 TRELLIS_COMB and from 5,715 to 5,014 flip-flops, with the arithmetic,
the port list, the table map and the 56-cycle latency unchanged. The target of 5,000 to
6,000 TRELLIS_COMB and about 4,000 flip-flops is not met.

Every run used the command below, with the same five files (no fit RTL file was added).
LUT4, CCU2C, DPR16X4 and DP16KD come from yosys `stat`, TRELLIS_COMB and FF from the
nextpnr utilisation, and Fmax in MHz from the final report of each seed.

```
sh flow/ooc.sh fit_engine 120 OUTDIR "1 2 3" rtl/pkg/ff_pkg.sv rtl/fit/fit_lutram.sv \
  rtl/fit/fit_recip_rom.sv rtl/fit/fit_tables.sv rtl/fit/fit_engine.sv
```

| Run | Change | LUT4 | CCU2C | DPR16X4 | DP16KD | COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| 22 | committed engine, run again | 6,512 | 1,231 | 110 | 3 | 10,172 | 5,715 | 122.8 | 119.6 | 132.9 |
| 23 | one solve path for all three fits | 5,744 | 1,116 | 110 | 3 | 9,122 | 5,357 | 117.1 | 123.5 | 116.4 |
| 24 | normalizer selects fixed shifts, separate operand registers | 5,658 | 1,114 | 110 | 3 | 9,028 | 5,442 | 118.2 | 119.3 | 120.3 |
| 25 | refit operand address registered at cycle 31 | 5,676 | 1,114 | 110 | 3 | 9,046 | 5,449 | 118.5 | 122.6 | 122.9 |
| 26 | weight words in block RAM, gain codes, removed squares disabled at the multiplier | 5,537 | 1,096 | 83 | 3 | 8,697 | 5,339 | 126.8 | 129.6 | 116.7 |
| 27 | coordinates formed at capture, no candidate register | 5,435 | 1,096 | 83 | 3 | 8,595 | 5,041 | 126.5 | 123.4 | 128.7 |
| 28 | magnitude ORs a cycle ahead of the exponents | 5,424 | 1,096 | 83 | 3 | 8,584 | 5,101 | 125.7 | 119.1 | 123.3 |
| 29 | one operand register for the first fit and the refit r-phi plane | 5,369 | 1,096 | 83 | 3 | 8,529 | 5,011 | 127.8 | 127.1 | 131.3 |
| 30 | accumulators cleared a cycle ahead | 5,242 | 1,096 | 83 | 3 | 8,402 | 5,011 | 129.2 | 132.4 | 124.5 |
| 31 | first fit operands through the walk normalizer | 5,099 | 1,096 | 83 | 3 | 8,259 | 5,011 | 128.1 | 127.6 | 124.3 |
| 32 | run 31 with unused signals removed | 5,098 | 1,096 | 83 | 3 | 8,258 | 5,011 | 124.5 | 114.7 | 116.4 |
| 33 | inner removal decided at cycle 30 | 5,372 | 1,114 | 83 | 3 | 8,576 | 5,014 | 130.8 | 137.1 | 136.5 |
| 34 | inner thresholds compared at cycle 30 only | 5,157 | 1,114 | 83 | 3 | 8,361 | 5,014 | 138.1 | 131.6 | 134.8 |

Run 34 is the engine in the tree. It meets 120 MHz on all three seeds.

Changes
-------

The first fit solved at cycles 16 to 25 on its own path, and the two refits at 35 to 44
on a second one. They now share the second path, entering at cycles 16, 35 and 36, which
are phases 0, 3 and 4. The numerators P and Q are formed side by side, as the refit path
already did. The first fit's determinant and numerators moved to M0 to M3, which the
stub sums leave free at phases 14, 15, 1 and 2, and its reciprocal and Newton products
moved to M7 to M9 at phases 4 and 6. Run 23 removed 1,050 TRELLIS_COMB.

The normalizer shifted by `15 + ew` and similar computed amounts, and yosys built full
barrel shifters for them. A select among the three fixed shifts (`ew` is 0 to 2) is
smaller. Later, the first fit's operands were routed through the walk's subtractor and
normalizer at cycles 12 and 13, where the walk is idle, which removed the second
normalizer (run 31, 143 LUT4).

The weight words moved into the block memory of the scale words and thresholds, read one
a cycle on port A in the order of the stub stream. The gains are needed at cycle 2,
before those reads, so six 16-entry memories keep a 4-bit gain code `16 - bitlen(w)` per
weight, 15 for a zero weight, and the gain is the smallest code of the used layers. This
took 27 DPR16X4 out. The refit squares of a removed layer are no longer masked after the
multiplier. Its operand is not enabled, so the square is zero, and a square of 2^19 or
more sets an overflow flag instead of being clipped.

The candidate register (348 bits) was dropped by forming the coordinates, the table
index and the reference stub at capture, and copying them forward at cycle 16 (run 27,
298 flip-flops). The accumulators used to clear their feedback at the first stub of each
plane. They are now cleared by the flip-flop reset in the cycle before, which is also
the cycle that takes the last r-phi sum into the holding registers (run 30, 127 LUT4).

Three attempts were measured with synthesis alone and not kept. Binary select codes for
the multiplier operands, registered a cycle ahead, added 516 LUT4. One register pair
holding the r-phi and then the r-z line for the refit lanes saved 30 CCU2C and added 61
LUT4. Deciding numerator saturation from a leading-one search, so the fine shift carries
fewer bits, added 28 LUT positions.

Timing
------

The path from the worst-stub magnitudes through the removal decision to the operand
memory address limited most runs. Run 25 registers that address at cycle 31 instead of
forming it in the read cycle. The same logic still missed on two seeds in run 32, which
differs from run 31 only by signals that synthesis removes anyway:

```
Info:   clk-to-q  0.40  0.40 Source qmag[5]_TRELLIS_FF_Q.Q          (run 32, seed 2)
Info:      setup  0.00  8.72 Source read_entry_TRELLIS_FF_Q_2_DI_LUT4_D_Z_TRELLIS_FF_DI.DI
Info: 3.41 ns logic, 5.31 ns routing
ERROR: Max frequency for clock 'clk': 114.69 MHz (FAIL at 120.00 MHz)
```

Run 34 compares the three inner magnitudes with the removal threshold at cycle 30, a
cycle ahead, so the address at cycle 31 needs only a select after the outer comparisons.
That costs two comparators, and the worst path of every seed is now at most 7.6 ns.

Checks
------

`FF_BUILD=... sh tb/unit/fit/run.sh` on the run 34 sources passes all 8 steps: the
reference self-test, both bit-exact model comparisons (2,523 and 2,000 candidates),
yosys elaboration, both Verilator vector sets at latency 56, the spacing assertion and
the Icarus run of the default set. The vectors now space candidates by multiples of 16
cycles or by gaps of 56 to 100 cycles, and the default set begins with gaps of 16, 57,
56 and 63 cycles. A third set, `broken_spacing`, issues one candidate 20 cycles after
the one before, and the engine's simulation assertion reports it:

```
%Error: fit_engine.sv:89: Assertion failed in tb_fit_engine.dut: fit_engine: in_valid 20
cycles after the previous candidate breaks the issue grid
```

`verilator --lint-only -Wall` reports nothing for `rtl/fit` apart from unused package
parameters.

Three faults were planted in copies of the run 34 RTL, and the unit test failed on each:

| Fault | Result |
|---|---|
| r-z weight words read a cycle early | 1,227 of 2,523 default candidates differ, 1,407 of 2,000 random-table candidates |
| refit square of layer 5 enabled after its removal | 348 of 2,523 differ (feature 4, chi2 code), 246 of 2,000 |
| spacing assertion checks multiples of 4 instead of 16 | spacing assertion step fails on `broken_spacing` |

Failed or not run
-----------------

The area target is missed by 2,361 TRELLIS_COMB and the flip-flop target by about
1,000. The engine keeps its one-shot structure of 12 multipliers, 8 residual lanes, 15
magnitude comparators and 15 threshold comparators, because the chain from the sums to
the chi-square code fills the 56 cycles and leaves no room to serialize the residuals or
the removal decision. Sharing the remaining adders across phases needs a select on both
operands, which costs as many LUTs as the adder it saves. Moving the operand and product
registers into the MULT18X18D would save about 800 flip-flops, but no simulation model of
the primitive is available to check its configuration, so it was not done.

Only setup timing at 120 MHz out of context was run, on three seeds. Hold, the floorplan
and the placement inside the full image were not run.
