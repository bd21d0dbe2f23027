Fit engine with shared stores and tables in block RAM
=====================================================

Run 19 of `runs/ooc-fit-area.md` packs to 11,033 TRELLIS_COMB and 5,867 TRELLIS_FF
per engine. Runs 20 to 22 take out distributed memory, one set of accumulators and
the per-stub residual offsets without changing the arithmetic, the 56-cycle latency
or the 16-cycle spacing rule. Every run used the same command, with the same five
files as before (no fit RTL file was added):

```
sh flow/ooc.sh fit_engine 120 OUTDIR "1 2 3" rtl/pkg/ff_pkg.sv rtl/fit/fit_lutram.sv \
  rtl/fit/fit_recip_rom.sv rtl/fit/fit_tables.sv rtl/fit/fit_engine.sv
```

LUT4, CCU2C, DPR16X4 and FF come from yosys `stat` after synth_ecp5, TRELLIS_COMB
from the nextpnr utilisation, and Fmax in MHz from the final report of each seed.

| Run | Change | LUT4 | CCU2C | DPR16X4 | DP16KD | COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| 19 | committed engine | 6,639 | 1,384 | 174 | 1 | 11,033 | 5,867 | 126.6 | 130.6 | 130.9 |
| 20 | one refit operand store, scale words and thresholds in block RAM, one set of accumulators | 6,518 | 1,300 | 110 | 3 | 10,340 | 5,878 | 122.7 | 127.8 | 111.3 |
| 21 | run 20, one residual offset per lane, thresholds clamped to 16 bits | 6,458 | 1,231 | 110 | 3 | 10,118 | 5,715 | 125.2 | 121.6 | 112.2 |
| 22 | run 21, refit operands at fixed entries | 6,512 | 1,231 | 110 | 3 | 10,172 | 5,715 | 122.8 | 119.7 | 132.9 |

Run 22 is the engine in the tree. It is 8% smaller than run 19 in TRELLIS_COMB and 3%
in flip-flops, and it meets 120 MHz on seeds 1 and 3.

Changes
-------

The refit operands of run 19 filled two distributed memories of 90 bits, one per
plane, because an entry lived up to 17 cycles and two candidates had to be kept. The
walk now starts two cycles later and takes the r-z plane first, so every entry is read
within 16 cycles of its write and all eleven sets fit one memory of 16 entries. The
r-z sums are read straight from the accumulators, which now add the r-phi stubs and
then the r-z stubs, and only the r-phi sums are copied into holding registers. That
removed 23 DPR16X4 and 84 CCU2C without adding flip-flops.

The scale words (sp, sz) and the chi-square thresholds moved from 41 DPR16X4 into one
32-bit block memory, read one layer a cycle at cycles 1 to 6 (port A) and one threshold
a cycle from cycle 35 (port B). Yosys maps it to two DP16KD in true dual-port mode. A
first version read port A in the write cycle as well, and yosys added 75 flip-flops
and about 100 LUT4 of read-during-write bypass. Reading only when not writing, with
`no_rw_check` on the memory, removed them.

The residuals of the first fit used six offset adders and those of the refit nine.
Each lane now forms the offset of the stub it handles next a cycle ahead, three lanes
in the first fit and five in the refit. The refit r-z stubs then use the residual
logic of lanes 1 to 3, which removes three residual subtractors. Run 21 has 163 fewer
flip-flops than run 20.
The thresholds minus the bend feature are clamped to 0 to 65535 as they enter the
chain, so the fifteen comparators are 16 bits wide.

Timing
------

Runs 20 and 21 addressed the operand memory with the free-running term pointer plus
an offset. The 4-bit addition sat between the removal decision and the memory, and
seed 3 missed on that path in both runs, mostly in routing to the 23 memory cells:

```
Info:   clk-to-q  0.40  0.40 Source usedb_TRELLIS_FF_Q_1.Q        (run 21, seed 3)
Info:      setup  0.00  8.91 Source refit_phi_TRELLIS_FF_Q_9.M
Info: 1.84 ns logic, 7.08 ns routing
ERROR: Max frequency for clock 'clk': 112.17 MHz (FAIL at 120.00 MHz)
```

Run 22 writes entry *p* of the walk at address *p* and forms the read address as an
OR of constants. That is safe because a later candidate writes entry *p* no earlier
than cycle 33 + *p*, after both reads. The path is no longer the worst on any seed.
Seed 2 now misses by 0.3% on the stub-exponent path that also limited runs 13 to 17:

```
Info:   clk-to-q  0.40  0.40 Source used1_TRELLIS_FF_Q_3.Q        (run 22, seed 2)
Info:      setup  0.00  8.36 Source shift_o_phi_TRELLIS_FF_Q_4.DI
Info: 2.24 ns logic, 6.12 ns routing
ERROR: Max frequency for clock 'clk': 119.65 MHz (FAIL at 120.00 MHz)
```

Why the area target is not met
------------------------------

The target of 5,000 to 6,000 TRELLIS_COMB per engine, with a ceiling of 7,000, is not
met. Run 22 is at 10,172. The engine must accept candidates any number of cycles apart
from 16 up, and the unit testbench issues them 16, 17 and up to 40 cycles apart. A
register or multiplier that one candidate uses at cycles *u* and *u* + *d* collides
with the next candidate whenever that one arrives *d* cycles later, so only steps that
fall within 16 consecutive cycles can share hardware. The first fit solves at cycles
13 to 25 and the refits at 33 to 45, so one solve path cannot serve all three fits.
The same rule holds the residual lanes of the first fit and of the refit apart.

Sharing modulo 16 would need either candidates exactly a multiple of 16 cycles apart,
which the fit issue grid gives but the engine's contract does not require, or a wait
of up to 15 cycles to align each candidate to an internal phase. The chain from the
sums through the first fit, the removal and the refit to the chi-square code already
fills the 56 cycles, so the wait cannot be absorbed. A latency of 64 cycles gives 8
cycles, which pays for narrower residual lanes but not for the alignment. Trading
distributed memory for flip-flop delay lines was not done either, because the first
full image already used 97.7% of the device's flip-flops (`runs/pnr-full-first.md`).

Checks
------

`FF_BUILD=... sh tb/unit/fit/run.sh` on the run 22 sources, seed 1 and 2,000 random
tracks, passes all 7 steps: the reference self-test, both bit-exact model comparisons
(2,523 and 2,000 candidates), yosys elaboration, both Verilator vector sets at latency
56 and the Icarus run of the default set. `verilator --lint-only -Wall` reports nothing
for `rtl/fit` apart from unused package parameters.

Two faults were planted in copies of the run 22 RTL, and the default vector set failed
on each:

| Fault | Result |
|---|---|
| r-z read entry one too high | 770 of 2,523 candidates differ (tanl, z0, chi2 code) |
| refit lane 0 offset from stub 4 instead of stub 5 | 1,289 of 2,523 candidates differ (feature 4, chi2 code) |

Not checked
-----------

Only setup timing at 120 MHz out of context was run, on three seeds. Hold, the
floorplan and the placement inside the full image were not run. The block RAM output
of the tables feeds a register directly, and its timing in the full image is unknown.
