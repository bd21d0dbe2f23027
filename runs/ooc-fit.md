Out-of-context timing of the fit engine
=======================================

The fit engine (`rtl/fit/`) was placed and routed alone at 120 MHz, a third
above the 90 MHz processing clock, with three seeds side by side. Every run
used the same commands:

```
yosys -l synth.log -p "read_slang rtl/pkg/ff_pkg.sv rtl/fit/fit_lutram.sv \
  rtl/fit/fit_recip_rom.sv rtl/fit/fit_tables.sv rtl/fit/fit_engine.sv --top fit_engine; \
  synth_ecp5 -top fit_engine -json fit_engine.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json fit_engine.json --freq 120 --seed N
```

Tools: yosys 0.69, nextpnr-ecp5 0.11. Each engine uses 12 MULT18X18D, one
DP16KD (the reciprocal table) and 72 TRELLIS_DPR16X4 (the weight and scale
tables). A place-and-route run takes 4 to 5.5 minutes per seed.

Results
-------

Fmax is the final figure that nextpnr reports after routing. LUT4 and CCU2C
come from yosys `stat`, TRELLIS_COMB and TRELLIS_FF from the nextpnr
utilisation of seed 1.

| Run | Change | LUT4 | CCU2C | COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| 1 | first complete engine | 8,724 | 1,373 | 12,432 | 8,562 | 59.2 | 59.5 | 60.6 |
| 2 | reference stub and table index at capture, serial select a cycle ahead, residual offsets ahead, parallel worst-stub compare, clipped squares | 8,906 | 1,498 | 12,948 | 8,842 | 78.5 | 80.7 | 76.6 |
| 3 | two-cycle byte and bit shifts for mantissa and P/Q, refit sums split at the shift, merged chi-square tail | 9,879 | 2,088 | 15,369 | 8,488 | 93.8 | 94.3 | 99.4 |
| 4 | winner registered, removal decided a cycle later, refit normalization per operand group | 10,528 | 1,996 | 15,798 | 8,639 | 98.7 | 113.0 | 103.8 |
| 5 | operand multiplexers as OR of stage-selected sources, shift offsets precomputed | 9,667 | 1,998 | 14,949 | 8,660 | 120.7 | 119.9 | 121.5 |
| 6 | weight exponent copy for the split, winner passed from group to group | 9,775 | 2,008 | 15,089 | 8,673 | 111.6 | 124.5 | 126.5 |
| 7 | split at the fixed part of the shift, weight exponent after the subtraction | 8,329 | 1,877 | 13,337 | 8,638 | 100.4 | 110.1 | 103.3 |
| 8 | refit operands for every possible removal precomputed serially | 8,734 | 1,581 | 13,006 | 8,525 | 95.4 | 92.9 | 97.8 |
| 9 | that precompute pipelined in three stages | 8,873 | 1,624 | 13,247 | 8,899 | 118.6 | 123.8 | 127.1 |
| 10 | table read a cycle earlier, second table output register | 8,901 | 1,624 | 13,275 | 8,910 | 125.4 | 118.4 | 121.3 |
| 11 | scaling shift amounts in own registers | 8,861 | 1,625 | 13,241 | 8,930 | 130.3 | 124.9 | 123.2 |
| 12 | first Icarus-compatible edits (stopped before the end, superseded) | 8,899 | 1,629 | - | - | - | - | - |
| 13 | stubs and table ports unpacked with constant indices, no assignment patterns (Icarus accepts the RTL) | 8,885 | 1,629 | 13,277 | 8,930 | 130.0 | 119.6 | 120.9 |

Causes and fixes
----------------

The latency stayed at 56 cycles in every run, so each fix had to move work
between stages or find a cycle elsewhere.

Run 1 missed by a factor of two. Its worst paths were a six-term masked sum
in one cycle (the bend chi-square) and the worst-stub search written as a
chain of compares. The sums were split into balanced halves, every square is
clipped at 2^19 (which leaves each feature exact, because a clipped term
saturates the feature by itself), and the worst stub came from fifteen
parallel compares.

Run 2 was limited by the scaling of P and Q after the determinant's
leading-one search, a barrel shift by a computed amount plus saturation in
one cycle. Every such shift now takes two cycles, whole bytes first. The
cycles came from the tail, where the chi-square thresholds have the bend
feature taken off early, and from the refit normalization, which now needs
only a short subtraction with a borrow.

```
Info:   clk-to-q  0.40  0.40 Source top1_TRELLIS_FF_Q.Q            (run 2, seed 1)
Info:      setup  0.00 12.74 Source qs1_TRELLIS_FF_Q_17.M
Info: 4.70 ns logic, 8.05 ns routing
```

Run 3 was limited by the worst-stub decision and by the one-hot that selects
the removed stub's terms, which fanned out to every refit sum. The winner is
now registered first and the removal decided a cycle later, and each operand
group of the refit is normalized in its own cycle.

Run 4 showed that the operand registers of the multipliers were fed by
priority chains up to ten deep, because each source was an `if` after the
last. Candidates at least 16 cycles apart never select two sources of one
multiplier at once, so the sources are now ORed. That gave 120 MHz on two
seeds in run 5.

Runs 7 and 8 show two changes that saved LUTs but lost time: applying the
weight exponent after the removal subtraction put a 3:1 shift on the removal
path, and a one-stage precompute of the refit operands was too deep. Run 9
pipelined the precompute. Its worst path on all three seeds then started at
the block RAM, whose output alone takes 4.26 ns:

```
Info:   clk-to-q  4.26  4.26 Source u_recip.rom.0.0.DOB3          (run 9, seed 1)
Info:    routing  1.24  5.50 Net y0_b[3] (62,46) -> (53,51)
Info: 4.98 ns logic, 3.45 ns routing
```

The table is now read a cycle earlier and its output registered once more.
The byte step of the mantissa shift runs beside the leading-one search, so
the address is ready in time. The remaining worst paths are mostly routing,
two to three nanoseconds of logic and six of wire:

```
Info:   clk-to-q  0.40  0.40 Source used1_TRELLIS_FF_Q_1.Q        (run 11, seed 3)
Info:      setup  0.00  8.12 Source shift_o_z_TRELLIS_FF_Q_4.DI
Info: 2.42 ns logic, 5.70 ns routing
Info: Max frequency for clock 'clk': 123.17 MHz (PASS at 120.00 MHz)
```

Run 11 meets 120 MHz on all three seeds, at 130.3, 124.9 and 123.2 MHz, in
5:07 to 5:27 per seed.

Run 13 is the committed form of the same design. It rewrites the stub and
table accesses that Icarus could not elaborate (variable indices into packed
structure members and packed arrays, assignment patterns) without changing
the logic. Its netlist differs slightly and places differently: seeds 1 and 3
meet 120 MHz (130.0 and 120.9 MHz), and seed 2 misses at 119.56 MHz, in 5:20
to 6:08 per seed. The worst path of seed 2 is the first byte step of the P
scaling, from the determinant's leading-one position through the clamped
shift amount:

```
Info:   clk-to-q  0.40  0.40 Source top1_TRELLIS_FF_Q.Q           (run 13, seed 2)
Info:      setup  0.00  8.36 Source numer1_coarse_TRELLIS_FF_Q_26.DI
Info: 2.56 ns logic, 5.81 ns routing
```

Open issues
-----------

- Timing margin is thin. The committed RTL (run 13) misses 120 MHz on one of
  three seeds by 0.4%, and the worst seed of run 11 cleared it by 2.6%. The
  same netlist has varied by about 10% between seeds (run 6: 111.6 to 126.5
  MHz). The remaining worst paths are two to three nanoseconds of logic and
  five to six of routing.
- The engine of run 13 used 13,277 TRELLIS_COMB cells (8,885 LUT4 and 1,629
  CCU2C) against the 3,600-LUT estimate. Runs 14 to 19 in
  `runs/ooc-fit-area.md` break that down and bring it to 11,033 TRELLIS_COMB
  and 5,867 FF, still more than twice the share of the device that the
  engines need.
- Only setup timing at one clock was checked, out of context. Hold, the
  floorplan along the multiplier rows and the placement with the rest of the
  image were not run. Out of context the input ports are not timed, and the
  engine finds the reference stub and the table index from `in_cand` before
  its capture register, so `in_cand` must come straight from a register.
- The unit testbench does not assert `rst` in mid-traffic and writes the
  tables only before the first candidate.

Run 19 (`runs/ooc-fit-area.md`) is the committed engine and meets 120 MHz on
all three seeds at 126.6, 130.6 and 130.9 MHz.

Unit tests of the same RTL
--------------------------

`tb/unit/fit/run.sh` on the run 13 sources, seed 1, 2,000 random tracks, and
again with the same result on the run 19 sources:

```
PASS reference self-test
PASS bit-exact model comparison default: 2523 candidates agree
PASS bit-exact model comparison random_tables: 2000 candidates agree
PASS yosys elaboration
PASS .../vectors/default: 2523 candidates match at latency 56
PASS .../vectors/random_tables: 2000 candidates match at latency 56
PASS icarus .../vectors/default: 2523 candidates match at latency 56
7 passed, 0 failed
```

The reference self-test puts the fixed-point results within these distances
of a real-valued fit with the same weights (3,000 barrel tracks, output LSBs):

| Field | Mean | RMS | Largest |
|---|---|---|---|
| rinv | +0.246 | 0.308 | 1.42 |
| phi_ref | +0.018 | 0.305 | 1.04 |
| tanl | -0.187 | 0.482 | 2.80 |
| z0 | +0.274 | 0.500 | 2.76 |

Each check was seen to fail on a planted fault: a tie rule of `>=` in the
RTL (28 of 698 candidates differ), `out_valid` one cycle early (every
candidate unexpected and missing, in Verilator and in Icarus), one
reciprocal table entry off by 100 in the reference (self-test fails), the
same tie fault in the reference (bit-exact comparison differs in 27 and 8
masks), the bit-exact model not importable, and yosys and Verilator missing
from the path (both steps fail, exit status 1).
