# Scan engine out-of-context timing

The engine was later restructured to read the stub bank on the charged
schedule, and `runs/ooc-scan-charged-reads.md` has its figures. This record
keeps the earlier runs.

The scan engine (`scan_engine`, files `rtl/pkg/ff_pkg.sv` and `rtl/scan/*.sv`)
was placed and routed alone at 120 MHz, a third above the 90 MHz processing
clock, with seeds 1, 2 and 3 run side by side.

```
sh flow/synth.sh scan_engine OUT rtl/pkg/ff_pkg.sv rtl/scan/scan_datapath.sv \
  rtl/scan/scan_engine.sv rtl/scan/scan_stub_banks.sv
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json OUT/scan_engine.json --seed S --freq 120 --report OUT/report-S.json
```

## Final run

This is the engine for the part format with `seed_mask`, inner-stub loads and
outer stubs stored from address 127 down (run 8 below, repeated from the
repository files with the same figures).

| Seed | Fmax (MHz) | Place and route time |
|---|---|---|
| 1 | 131.03 | 84 s |
| 2 | 129.32 | 79 s |
| 3 | 130.74 | 89 s |

Synthesis took 14 s. Every seed meets 120 MHz.

| Resource | Count |
|---|---|
| LUT4 sites, total | 3,382 |
| of which logic | 1,848 |
| of which carry (332 CCU2C) | 664 |
| of which distributed RAM and its write ports (145 TRELLIS_DPR16X4) | 580 + 290 |
| Flip-flops | 3,000 |
| Block RAM (DP16KD, 512 x 36) | 8 |
| MULT18X18D | 6 |

The worst paths are in the seed look-ahead, not in the test pipeline:

```
seed 1: prep_mask -> lowest set bit (48-bit carry chain) -> ctx_third_seed        7.63 ns
seed 2: ctx_third_seed -> seed location (compares, subtract, split) -> next_located 7.73 ns
seed 3: prep_mask -> lowest set bit (48-bit carry chain) -> ctx_second_seed       7.65 ns
```

## Attempts

| Run | Design | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| 1 | first version, all stubs loaded, sequencer lag 5, five pipeline stages | 133.44 | 134.19 | 131.61 | block RAM to stub register, and window test into keep-best |
| 2 | same structure, rewritten so that Icarus compiles it | 136.50 | 135.34 | 122.37 | `s_rz` window compare into the keep-best enable |
| 3 | window test registered in its own stage, keep-best alone in stage 5, one-cycle first-seed lookup, lag 4 | 132.66 | 142.78 | 141.88 | block RAM to stub register |
| 4 | run 3 with the unselected banks cleared by the block RAM reset and an OR merge | 132.94 | 131.61 | 134.46 | block RAM to stub register, through reset logic that yosys added in fabric |
| 5 | run 3 with reset gating of the part and write ports | 137.01 | 141.82 | 141.72 | block RAM to stub register |
| 6 | seed mask, next passing seed found by 48 compares and a priority search | 85.65 | 88.39 | 84.32 | `seq_last_seed` -> next passing seed -> `walk_number` |
| 7 | lowest-bit walk over a mask that the look-ahead registers keep, second and third seed found after the capture | 111.06 | 121.30 | 121.95 | `sched_loads` -> part begin -> seed location -> `next_located` |
| 8 | run 7 with the part begin flag registered (final) | 131.03 | 129.32 | 130.74 | mask preparation and seed location |

Runs 1 to 5 were made for the first part format, in which a part named one
block of `nstubs` stubs and every seed ran. In runs 1 and 2 the keep-best
stage also did the window test, and seed 3 of run 2 reached only 122.37 MHz:

```
clk-to-q 0.40  sign_rz -> over_rz carry chain (17 CCU2C) -> update -> best_stub[2] enable
7.82 ns
```

The window test does not depend on the kept best, so it was moved into a
stage of its own (stage 4), and stage 5 now holds only the compare-select on
`|s_rphi|`. The extra stage was paid for by the sequencer lag: the first seed
is located in one cycle from running sums of `ab` and `ab + bc`, so the lag
dropped from 5 to 4 and `D_ENGINE` stayed at 10. After this change the
keep-best loop is no longer the worst path on any seed.

Run 4 tried to replace the 4:1 link select with an OR of bank outputs that are
cleared by the block RAM output reset. Yosys did not map the clear into the
block RAM fully and added a register and a mux per bank output in fabric, and
Fmax did not improve, so the change was reverted.

Runs 6 to 8 follow the part format with the beam-spot seed mask. Failing
seeds take no cycle, so the next passing seed must be known as soon as a seed
ends. Run 6 searched the mask above the current seed number with 48 compares
every seed change and missed 120 MHz by 30%. The range of a part starts on its
lowest mask bit, so run 7 steps by clearing the lowest set bit instead. The
second and third passing seeds are found in the three cycles after the
capture, and during the tests one located seed waits behind the next one, so
every step has two cycles. Run 7 still fed the decoded last load cycle into
the seed location, and registering that flag (run 8) gave the final figures.

## Not checked

The engine was timed alone. Its placement along the multiplier rows of the
full image and the paths from the dispatcher's broadcast registers are checked
only in the full place and route. The logic figure (1,848) is above the 1,500
LUT estimate of the requirements, and with the carry and distributed RAM sites
the engine takes 3,382 LUT4 sites, so eight engines take about 27,100 instead
of 12,000.
