Fit engine widths, operand sources and a registered chi-square total
====================================================================

The fit engine goes from 6,414 to 6,355 TRELLIS_COMB and from 4,515 to 4,484
flip-flops out of context, and it meets 120 MHz on all three seeds, each seed faster
than before. The arithmetic, the port list, the table map, the issue grid, the
56-cycle latency and the use of 6 DP16KD and 12 MULT18X18D are unchanged. This is about one percent of the engine, against the tenth that the image
needs (`runs/pnr-full-00edfda.md`, `runs/area-map.md`), so the fit engines cannot
close the gap on their own.

Every run used the command below with the same five files. LUT4, CCU2C, DPR16X4,
DP16KD and MULT18X18D come from yosys `stat`, TRELLIS_COMB and FF from the nextpnr
utilisation, and Fmax in MHz from the final report of each seed.

```
sh flow/ooc.sh fit_engine 120 OUTDIR "1 2 3" rtl/pkg/ff_pkg.sv rtl/fit/fit_lutram.sv \
  rtl/fit/fit_recip_rom.sv rtl/fit/fit_tables.sv rtl/fit/fit_engine.sv
```

| Run | Change | LUT4 | CCU2C | DPR16X4 | DP16KD | MULT | COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 55 | committed engine (`runs/ooc-fit-r4.md`), synthesized and packed again | 4,136 | 892 | 46 | 6 | 12 | 6,414 | 4,515 | 129.1 | 128.7 | 127.7 |
| 56 | `ex - 14` kept from the start, numerator byte step passes 25 bits and a flag, sums and D, P, Q at the widths of their ranges, first-fit abscissae and scales as separate sources | 4,081 | 885 | 46 | 6 | 12 | 6,345 | 4,467 | 131.8 | 133.8 | 125.0 |
| 57 | run 56 with the stream gain and shifts in registers that switch to r-z after the last r-phi stub | 4,033 | 885 | 46 | 6 | 12 | 6,297 | 4,468 | 130.1 | 130.4 | 127.6 |
| 58 | run 57 with the chi-square total registered with the features | 4,092 | 885 | 46 | 6 | 12 | 6,356 | 4,484 | 133.6 | 133.3 | 133.0 |
| 59 | run 58 with the byte step written without an unused variable, for lint | 4,091 | 885 | 46 | 6 | 12 | 6,355 | 4,484 | 130.5 | 137.2 | 132.4 |

Run 55 is taken from `runs/ooc-fit-r4.md`. Its synthesis and packing were repeated
and gave the same counts. Run 59 is the engine in the tree.

Where the logic is
------------------

The packed netlist of run 55 was walked backwards from every register, multiplier and
memory input, with a LUT4 counted once and a CCU2C twice and each split evenly over
the registers it feeds, as in `runs/ooc-fit-area.md`. The operand selects of M4 to
M11 take about 1,530 of these LUT positions, the stub stream with the operand selects
of M0 to M3 about 550, the capture with the magnitude ORs about 680, the solve path
about 800 and the removal decision about 460, with its nine comparators. The 54
chains that pay their feed cells cost another 216 TRELLIS_COMB.

A single synthesis moves the LUT4 count by up to 60 for changes that leave the logic of
most of the engine alone. Comparing the netlists of successive changes group by
group, the capture registers and the decision address moved by 25 to 70 LUT4 each way
while their logic was unchanged. The table therefore shows what was built, and only differences that
the logic explains are claimed below.

Changes
-------

The exponent `ex` is registered as `ex - 14`, so the exponent difference of the P
shift already holds `ex - ey - 14` and the second leading-one search on *D* (the top
bit less 14) is gone. The byte step of the P and Q scaling now passes bits 24 to 0 of
the shifted numerator, with a flag that bits 35 to 24 equal the sign, which is found on
the unshifted value. That takes 12 bits of a 4:1 select and 10 flip-flops from each
numerator.

The sums, their holding registers and the walk subtractors are held at the widths of
their ranges, which `doc/spec/fit.rst` now derives: S0 19 bits unsigned, S1 34, Sy 36,
S2 35 and Sxy 37 bits signed, against 20, 36, 36, 38 and 38 before. `N0` is below
2^17, so bit 17 of the normalizer output is a constant 0. *D*, *P* and *Q* fit 36 bits
instead of 37. Together this is 7 CCU2C and 24 flip-flops.

The first-fit lanes took their abscissa and their scale through a 2:1 select in front
of the OR of operand sources (`xb[s[25] ? k : k + 3]`). Each is now a source of its
own with its own strobe. The old form was mapped with a pass-through LUT and a PFUMX
per bit, 19 LUT4 per lane that the packed netlist shows as one-input LUT4.

The stream read its gain and both shift amounts through a select between the r-phi
and r-z registers, in front of the barrel shifters. Seed 3 of run 56 missed the
figure of run 55 on that path:

```
Info:   clk-to-q  0.40  0.40 Source gain_z_TRELLIS_FF_Q_1.Q                 (run 56, seed 3)
Info:      setup  0.04  8.00 Source g_mult[0].u_mult.A11
Info: 1.52 ns logic, 6.48 ns routing
Info: Max frequency for clock 'clk': 124.98 MHz (PASS at 120.00 MHz)
```

From run 57 the stream shifts by registers that take the r-phi values at cycle 2 and
the r-z values at cycle 8, after the last r-phi stub has been read. Run 57 was then
limited on seeds 2 and 3 by the chi-square code, from `f_rz` through the feature adder,
a comparator and the count:

```
Info:   clk-to-q  0.40  0.40 Source f_rz_TRELLIS_FF_Q_14.Q                  (run 57, seed 3)
Info: 2.78 ns logic, 5.05 ns routing
Info: Max frequency for clock 'clk': 127.62 MHz (PASS at 120.00 MHz)
```

Run 58 adds `f_rphi + f_rz` as the features are registered at cycle 52, so the five
comparators start from a register. That costs 16 flip-flops, and the LUT4 count
moved by 59 with it, which the logic does not explain. The worst paths of runs 58 and
59 are spread over the decision, the track parameters and the rounding:

```
Info:   clk-to-q  0.40  0.40 Source qmag[0]_TRELLIS_FF_Q_18.Q               (run 59, seed 1)
Info: 1.69 ns logic, 5.97 ns routing
Info: Max frequency for clock 'clk': 130.48 MHz (PASS at 120.00 MHz)
```

Run 59 changes only how the byte step is written, which `make lint` asked for.

Not kept
--------

These were measured with synthesis and packing alone.

| Attempt | Result |
|---|---|
| every hand-made chain with its carry-in made in its lowest half and both ends left open, to drop the feed cells | 6,530 TRELLIS_COMB; synthesis ties the open carry-in to 0 and gives the open carry-out a net, so the placer adds both feed cells anyway |
| operand selects of M4 to M11 as case statements on select codes registered a cycle ahead | +266 LUT4; the 8- and 9-way selects become wide LUTs |
| first-fit slope and curvature in one register, one operand source less on M4 to M6 | no change |
| reference layer taken by index or by a one-hot of the lowest used layer | +21 and about +100 LUT4 |
| stream stub taken by a registered index | -5 LUT4 |
| inner winner magnitude as an OR of gated lanes | +56 LUT4 |
| refit operand entries renumbered so an address is the stub number behind a flag | decision logic unchanged |

Three bounds were measured on copies that do not compute the right result. Fixing
the weight exponent at 0 removes 180 LUT4, which is the cost of the three-way select
of the normalizer. Taking the strobe gating off every register source of M4 to M11
that is written once removes 72 LUT4, which is what sources that clear themselves
could save. Leaving out refit lanes 3 and 4 removes 308 TRELLIS_COMB. Those two lanes
exist because the refit has nine residuals in two cycles, and doing them in three
cycles on lanes 0 to 2 needs a third source on every lane, a third ordinate in every
offset and eight chi-square comparators instead of five to keep the latency, which
adds about as much as it removes.

Checks
------

`FF_BUILD=... FIT_RTL=... sh tb/unit/fit/run.sh` passes all 10 steps on the sources
of runs 56 to 59: the reference self-test, both bit-exact model comparisons
(2,523 and 2,000 candidates), yosys elaboration, both Verilator vector sets at latency
56, the spacing assertion, the Icarus run of the default set and the netlist
simulation of both sets. The first try of run 56 failed the Icarus build, because
Icarus does not take a variable bit select of a structure member, and the numerator
flag now goes through a local vector. `make lint` first stopped on the unused upper
bits of the shifted numerator in the byte step, which run 59 no longer forms, and
then passed on the whole image. All eleven CI cases of `tb/top/run.sh` pass with the
run 59 engine (`11 passed, 0 failed`).

Two faults were planted, the first in a copy of the run 57 RTL and the second in a copy
of run 58:

| Fault | Result |
|---|---|
| flag of the 8-bit byte step always set (`amount[3] ? 1'b1`) | all 10 steps pass with the old vectors; with the new directed candidates 3 of 10 steps fail, 8 of 2,531 default candidates differ in Verilator, Icarus and the netlist |
| `ex - 14` one too high (`i - 12`) | 5 of 10 steps fail, 2,421 of 2,523 default and 1,757 of 2,000 random-table candidates differ, in Verilator, Icarus and the netlist |

The first fault showed that no unit vector saturated a numerator whose byte step is
exactly one byte with bits 35 to 32 off the sign. Random fields reach that path about
once in 1,500 candidates with the default tables. `tb/unit/fit/gen_cases.py` now draws
random candidates from a seed of its own until eight of them take it, and appends them
to the default set, which grows from 2,523 to 2,531 candidates. The candidates before
them are unchanged, and the random-table set, which the same generator draws next, is
a different draw of the same size. The run 59 sources pass all 10 steps with the new
vectors. The byte step was also compared, outside the repository, with the function
of run 55: a Verilator run of both functions on four million random 36-bit numerators
and shift amounts found no difference, and the same run with the planted fault found
differences at once.

Failed or not run
-----------------

The engine is about one percent smaller, and the image needs about ten. The
remaining logic is spread over the groups above, and none of them shrinks much
without a different schedule: the operand selects follow from the number of products
per multiplier, the solve path from the three fits that share it, and the decision
from the nine comparisons it makes in two cycles.

Only setup timing at 120 MHz out of context was run, on three seeds. Hold, the
floorplan, the placement inside the full image and the netlist smoke test of the
whole image were not run.
