Area of the fit engine
======================

The fit engine of run 13 in `runs/ooc-fit.md` packs to 13,277 TRELLIS_COMB and
8,930 TRELLIS_FF, so four engines take about 53,000 of the device's 83,640 LUT
positions. This record breaks that area down, lists the changes of runs 14 to
19 and gives what is left. The arithmetic is unchanged: the bit-exact model,
the unit vectors and `doc/spec/fit.rst` apart from its engine organization
section are the same as for run 13.

Breakdown
---------

Each design was synthesized with the commands of `runs/ooc-fit.md` and its
netlist walked backwards from every flip-flop, multiplier and memory input to
the previous flip-flops. A LUT4 counts one and a CCU2C two, and logic that feeds
several registers is split evenly between them. The registers are then grouped
by function. The totals agree with yosys `stat` (LUT4 plus twice CCU2C) within ten LUTs.
Distributed memory is listed separately, because nextpnr places every
TRELLIS_DPR16X4 in six LUT positions (four RAM and two write-port LUTs), and
the remaining difference to TRELLIS_COMB is packing.

| Function | Logic, run 13 | Logic, run 19 | FF, run 13 | FF, run 19 |
|---|---|---|---|---|
| Multiplier operand multiplexers and their sources | 2,763 | 2,547 | 930 | 931 |
| Refit operands for every possible removal | 2,859 | 689 | 3,166 | 533 |
| Capture, stub preparation, exponents, stub stream | 1,251 | 1,246 | 1,094 | 1,095 |
| Refit solve (determinant to slope, both planes) | 1,053 | 1,057 | 401 | 401 |
| First fit solve | 792 | 930 | 374 | 373 |
| Worst stub and removal decision | 882 | 673 | 168 | 180 |
| Chi-square and bend sums | 699 | 685 | 496 | 304 |
| Weighted sums | 678 | 678 | 340 | 340 |
| Chi-square code and thresholds | 587 | 323 | 544 | 293 |
| Residual offsets | 300 | 300 | 285 | 285 |
| Track parameters and result | 269 | 269 | 199 | 199 |
| Stub copies for later stages | 0 | 0 | 828 | 828 |
| Stage strobes, table constants | 3 | 6 | 105 | 105 |
| Total logic (LUT4 + 2 CCU2C) | 12,136 | 9,402 | 8,930 | 5,867 |
| TRELLIS_DPR16X4 (6 LUT positions each) | 72 | 174 | | |
| TRELLIS_COMB after packing | 13,277 | 11,033 | | |

The first and refit solves moved by about 150 LUTs between each other and the
removal group because their shared logic is split differently, not because
they grew.

Run 13 spent its largest share on the refit operands for every possible
removal: nine sets of 155-bit stub terms held in flip-flops, a nine-way
multiplexer in front of one shared subtractor, nine 90-bit result registers,
two more normalizers for the case without removal, and four nine-way
multiplexers behind them. The multiplier operand multiplexers come next. They
include the residual subtractions, the Newton and rounding terms and the bend
differences that feed the operand registers directly, and every multiplier of
the first-fit and refit groups selects among six to eight sources.

Changes
-------

| Run | Change | LUT4 | CCU2C | DPR16X4 | COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| 13 | committed first-round engine | 8,885 | 1,629 | 72 | 13,277 | 8,930 | 130.0 | 119.6 | 120.9 |
| 14 | stub terms in a circular buffer, refit operands in distributed memory, no-removal case as two more entries, thresholds and bend scales in distributed memory | 6,747 | 1,501 | 174 | 11,435 | 6,110 | 129.3 | 123.2 | 129.9 |
| 15 | plain subtraction instead of the split with borrow, worst stub in two steps (13 comparators instead of 21) | 6,623 | 1,380 | 174 | 11,005 | 6,033 | 127.1 | 123.9 | 115.2 |
| 16 | P and Q shift amounts beside the leading-one search | 6,573 | 1,386 | 174 | 10,971 | 6,035 | 97.5 | 95.7 | 97.6 |
| 17 | run 15, held sums selected straight into the subtractor | 6,649 | 1,384 | 174 | 11,043 | 5,865 | 119.4 | 125.5 | 135.0 |
| 18 | run 17, registered operand enables of the stub stream | 6,655 | 1,384 | 174 | 11,049 | 5,867 | 129.9 | 128.4 | 122.5 |
| 19 | run 18 without its Verilator warnings, same logic | 6,639 | 1,384 | 174 | 11,033 | 5,867 | 126.6 | 130.6 | 130.9 |

Fmax is in MHz, from the final nextpnr report of each seed at 120 MHz. A
place-and-route run took 3 to 4.5 minutes per seed. Run 19 is the committed
engine.

Run 14 removed the per-stub term registers. Every stub's terms are written into
a free-running 16-entry circular buffer and read exactly seven or eight cycles later,
which needs no control and works for any candidate spacing. The eleven operand
sets (six r-phi and three r-z removals, and no removal in each plane) go into
two distributed memories holding two candidates each, and the removal decision
only forms their read address. The thresholds minus the bend feature are now
formed one per cycle from a distributed memory into a register chain, which
replaced 15 subtractors and 255 threshold registers.

Run 15 subtracts each term in full and normalizes in the next cycle, which
needs one carry chain per sum instead of three, and finds the worst stub of
layers 0 to 2 a cycle ahead of layers 3 to 5. Its seed 3 missed on the first
fit's P scaling, from the leading-one position through the clamped shift
amount, the same path that limited run 13:

```
Info:   clk-to-q  0.40  0.40 Source top1_TRELLIS_FF_Q.Q           (run 15, seed 3)
Info:    routing  2.21  6.57 Net numer1_coarse_..._S1[3] (89,52) -> (61,42)
Info: 2.57 ns logic, 6.11 ns routing
```

Run 16 moved the add and clamp of the shift amounts into the cycle of the
leading-one search and lost 20% on every seed, so it was dropped. Run 17 saved
the 168 registers of the held sums. Its seed 1 missed by 0.5% on the stub
stream, from a strobe through the wide OR that enables the first multipliers
and the scaling shift into an operand register. Run 18 registers those two
enables a cycle ahead and meets 120 MHz on all three seeds:

```
Info:   clk-to-q  0.40  0.40 Source offset_q1_TRELLIS_FF_Q.Q      (run 18, seed 3)
Info:      setup  0.00  8.16 Source numer1_coarse_TRELLIS_FF_Q_23.DI
Info: 2.56 ns logic, 5.61 ns routing
Info: Max frequency for clock 'clk': 122.49 MHz (PASS at 120.00 MHz)
```

Run 19 rewrites the expressions that `verilator -Wall` flagged (intermediate
variables with unread bits, a 2-bit shift operand, an `int` layer index and the
unread candidate index, which now has a lint exception). The fit engine was
the only source of warnings in `make lint`. The logic is the same, and the
netlist places differently:

```
Info:   clk-to-q  0.40  0.40 Source slope2_TRELLIS_FF_Q_16.Q        (run 19, seed 1)
Info:      setup  0.00  7.90 Source rinv_out_TRELLIS_FF_Q_11.DI
Info: 3.11 ns logic, 4.79 ns routing
Info: Max frequency for clock 'clk': 126.63 MHz (PASS at 120.00 MHz)
```

Result and what is left
-----------------------

Run 19 packs to 11,033 TRELLIS_COMB and 5,867 TRELLIS_FF, 17% and 34% below
run 13. Four engines save about 8,980 LUT positions and 12,250 flip-flops. The
target of about 5,000 TRELLIS_COMB and 3,500 FF per engine is not met.

The remaining area is spread over the multiplier operand multiplexers (27% of
the logic), two solves (21%), the stub preparation and stream (13%) and about
ten groups of 300 to 700 LUTs. None of them can be removed without a different
organization, and the two main ones are held in place by two rules:

- The latency of 56 cycles leaves no spare cycle on the chain from the sums
  through the first fit, the worst stub and the refit to the chi-square code,
  so the residuals stay three and five wide and each multiplier of the first
  fit and refit groups serves six to eight kinds of product.
- Candidates may arrive any number of cycles apart from 16 up. A multiplier or
  register can then be shared only by steps that fall within 16 consecutive
  cycles, so the first fit (cycles 13 to 25) and the refits (32 to 45) need two
  solves. If the engine could rely on the fit issue grid, where every engine
  sees its candidates a multiple of 16 cycles apart, the solves and the
  residual lanes could be shared modulo 16. That would save an estimated 1,000
  to 1,500 LUTs, still well above 5,000.

Two further savings need changes outside this unit. The 864 operand and
product registers of the twelve multipliers could sit inside the MULT18X18D
blocks, but the installed yosys blackbox of that primitive declares no
parameters, so `read_slang` rejects an instance with registers enabled. Most
of the 828 stub copies could move into distributed memory, at 6 LUT positions
per 64 bits, which trades flip-flops for LUTs and was not done.

Checks
------

`tb/unit/fit/run.sh` on the run 19 sources, seed 1 and 2,000 random tracks,
passes all 7 steps. The 2,523 default and 2,000 random-table candidates match
the reference at latency 56 in Verilator, the default set also in Icarus, and
the reference agrees with the bit-exact model on all 4,523. `make lint` passes
on the tree with the run 19 sources.

The planted-fault check was repeated on run 19 with 600 random tracks, each
fault in its own copy of the RTL. Every fault made the script exit non-zero:

| Fault | Result |
|---|---|
| `>=` instead of `>` between layers 0 and 1 of the worst-stub search | mask differs in 4 candidates, 3 of 7 steps fail |
| `out_valid` one cycle early | every candidate unexpected and missing, Verilator and Icarus |
| product terms read from the other circular buffer | rinv differs in 627 of 773 candidates |
| no-removal operands read from the entry of stub 5 | rinv differs in 57 candidates |
| one threshold fewer shifted into the chain | chi2 code differs in 34 and 1 candidates |

Not checked
-----------

Only setup timing at 120 MHz out of context was run. Hold, the floorplan and
the placement inside the full image were not run. The breakdown attributes
shared logic evenly and is an estimate per group, exact only in its totals.
