# Dispatcher out-of-context timing

The dispatcher (`dispatcher`, files `rtl/pkg/ff_pkg.sv` and `rtl/dispatch/*.sv`) was
synthesized and then placed and routed alone at 120 MHz, a third above the 90 MHz
processing clock, with seeds 1 and 2 run side by side.

```
sh flow/ooc.sh dispatcher 120 OUT "1 2" rtl/pkg/ff_pkg.sv rtl/dispatch/dispatch_pkg.sv \
  rtl/dispatch/dispatch_ram.sv rtl/dispatch/dispatch_frame.sv rtl/dispatch/dispatch_walk.sv \
  rtl/dispatch/dispatch_emit.sv rtl/dispatch/dispatch_merge.sv rtl/dispatch/dispatcher.sv
```

The target is not met. The last run (run 8, the design in the repository) reaches
52.09 and 57.63 MHz, so the dispatcher also misses the 90 MHz processing clock.

```
report-1.json:
  clock clk                                         52.09 MHz against   120.00 MHz  MISSED
  TRELLIS_COMB     19208 of   83640   23.0%
  TRELLIS_FF        8398 of   83640   10.0%
  TRELLIS_RAMW       220 of   10455    2.1%
  DP16KD              29 of     208   13.9%
  path posedge clk -> posedge clk: 19.20 ns, 36 logic steps, now_TRELLIS_FF_Q_1 -> u_merge.error_pulse_TRELLIS_FF_Q
report-2.json:
  clock clk                                         57.63 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 17.35 ns, 26 logic steps, u_walk.bf_pos_TRELLIS_FF_Q -> u_walk.lg_seed_end_TRELLIS_FF_Q_5
```

Routing takes two thirds of both paths (12.96 of 19.20 ns and 12.19 of 17.35 ns).
Seed 1's path runs from the cycle count through the drain choice and the payload
bypass into the overwrite check of the merge, seed 2's through a boundary step of
the walk, the fit table and the next step into the descriptor registers. The last
three runs moved the worst path between the merge and the walk without raising the
clock. The walk steps and the arrival of results are single-cycle on purpose: a
survivor can be issued three cycles after its result arrives, and each boundary must
cost one step for the delivery bound of the specification section. Meeting 90 MHz
needs those loops kept short across the die, for example by placing the merge and
the walk in their own regions and by cutting the fault checks and the descriptor
updates off the step logic.

## Attempts

| Run | Change before the run | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|
| 1 | first complete version | 31.16 | 32.59 | merge drain: earliest-due choice as eight chained compares |
| 2 | drain and emitter choices as compare trees, next boundary entered from the B step | 25.50 | stopped | merge arrival: survivor rank, issue cycle and winner due arithmetic after the split merge |
| 3 | merge rebuilt: survivors into FIFOs with a group FIFO, issue taken two cycles ahead, payload bypass | 48.69 | 49.43 | emitter: directory output, seed counts, seed mask of the part |
| 4 | two payload banks, seed range and mask from the round table one stage earlier | 53.75 | 51.70 | walk: fit table output, continuation step, load of the next round and the next directory address |
| 5 | one-round holding slot between directory and walk, continuation returns through an A step | 52.63 | 51.42 | merge take (issue window from the cycle count) and walk continuation step |
| 6 | issue window and spacing registered one cycle ahead, continuation sums in registers | 51.96 | 53.07 | merge arrival: split merge into the per-event survivor counts |
| 7 | survivor count one cycle later, FIFO flush by recorded start positions | 56.14 | 57.81 | merge arrival into the group FIFO write; walk continuation step into the split bookkeeping |
| 8 | survivors staged one cycle before their FIFOs, split bookkeeping one cycle later | 52.09 | 57.63 | merge drain choice and bypass into the fault check; walk boundary step into the descriptor registers |

Runs 1 and 2 had one payload bank and the all-stub load charge. From run 3 on the
part format of the package has the inner-stub load charge, the stub layout with outer
stubs from 127 down and the seed mask.

| Resource (run 8) | Count |
|---|---|
| LUT4 (synthesis) | 13,832 |
| CCU2C (synthesis) | 1,314 |
| TRELLIS_DPR16X4 (synthesis) | 220 |
| LUT4 sites after packing (TRELLIS_COMB) | 19,208 |
| Flip-flops | 8,398 |
| Block RAM (DP16KD) | 29 |
| MULT18X18D | 0 |

The estimate was about 2,600 LUTs and 12 block RAMs.

After run 8 one struct literal in `dispatch_merge.sv` was rewritten as a
concatenation of the same fields, which changes no logic; the unit tests were run
again on it.

## Second round: seed filter and fit grid

The seed filter, the fit issue grid, the frame rule for a frame numbered one event
ahead and the cap counters of accepted events were added, and the dispatcher was run
again with three seeds side by side (run 9, files as above plus
`rtl/dispatch/dispatch_filter.sv`). It is larger and slower than run 8.

```
report-1.json:
  clock clk                                         39.49 MHz against   120.00 MHz  MISSED
  TRELLIS_COMB     30592 of   83640   36.6%
  TRELLIS_FF       11175 of   83640   13.4%
  TRELLIS_RAMW       644 of   10455    6.2%
  DP16KD              29 of     208   13.9%
  MULT18X18D          52 of     156   33.3%
  path posedge clk -> posedge clk: 25.32 ns, 38 logic steps, u_emit.s_pos_TRELLIS_FF_Q_1 -> u_emit.part_out_TRELLIS_FF_Q_70
report-2.json:
  clock clk                                         39.01 MHz against   120.00 MHz  MISSED
report-3.json:
  clock clk                                         38.41 MHz against   120.00 MHz  MISSED
```

All three worst paths run from the emitter's candidate position through the seed
mask of the candidate, the search for the first and last passing seed of the part
and the part's mask into `part_out` (17.8 of 25.3 ns routing). The search counts
set bits byte by byte, which cut the emitter from 2,202 to 1,838 LUT4 in a
synthesis of the emitter alone, but it still sits in the same cycle as the part
assembly. Precounted byte prefixes stored with each mask, or one more emitter
stage, would take it off the path. The extra stage costs one cycle of part
latency, which case `filter_late` does not have.

Each seed filter synthesizes alone to 910 LUT4, 392 CCU2C, 58 TRELLIS_DPR16X4, 820
flip-flops and 13 MULT18X18D. The first version kept the candidate's stubs in
flip-flops and in a two-entry copy, and took 2,204 LUT4, 323 CCU2C and 1,257
flip-flops (plus 348 in the frame stage). Moving the stubs into distributed memory
and splitting the window check into a difference stage and a sign stage brought
it to the figures above.

| Resource | Run 8 | Run 9 | Run 10 | Run 11 |
|---|---|---|---|---|
| LUT4 (synthesis) | 13,832 | 19,288 | 17,445 | 17,967 |
| CCU2C (synthesis) | 1,314 | 2,578 | 2,839 | 2,863 |
| TRELLIS_DPR16X4 (synthesis) | 220 | 644 | 452 | 644 |
| LUT4 sites after packing (TRELLIS_COMB) | 19,208 | 30,592 | 28,163 | 29,917 |
| Flip-flops | 8,398 | 11,175 | 12,042 | 12,154 |
| Block RAM (DP16KD) | 29 | 29 | 37 | 29 |
| MULT18X18D | 0 | 52 | 52 | 52 |
| Seed 1 / 2 / 3 (MHz) | 52.09 / 57.63 / - | 39.49 / 39.01 / 38.41 | 32.85 / 32.70 / 32.70 | 41.07 / 39.25 / 40.00 |

Run 9 was made before the last two changes to the filter (the difference stage and
the directory read that passes a same-cycle write to the walk), so its filter is
the 1,251 LUT4 version.

Run 10 had both changes. The write forwarding was built into every copy of the
directory memory and into the seed mask memory, and the forwarding multiplexer made
synthesis put the four mask memories into block RAM (37 DP16KD, 452
TRELLIS_DPR16X4). The block RAM output then starts the emitter's worst path, which
got longer.

```
report-1.json:
  clock clk                                         32.85 MHz against   120.00 MHz  MISSED
  TRELLIS_COMB     28163 of   83640   33.7%
  TRELLIS_FF       12042 of   83640   14.4%
  TRELLIS_RAMW       452 of   10455    4.3%
  DP16KD              37 of     208   17.8%
  MULT18X18D          52 of     156   33.3%
  path posedge clk -> posedge clk: 30.44 ns, 41 logic steps, g_link[0].u_mask.mem.0.0 -> u_emit.part_out_TRELLIS_FF_Q_97
report-2.json:
  clock clk                                         32.70 MHz against   120.00 MHz  MISSED
report-3.json:
  clock clk                                         32.70 MHz against   120.00 MHz  MISSED
```

The forwarding is now a parameter of `dispatch_ram` and only the walk's directory
copy has it. Run 11 is on that version, the one in the repository.

```
report-1.json:
  clock clk                                         41.07 MHz against   120.00 MHz  MISSED
  TRELLIS_COMB     29917 of   83640   35.8%
  TRELLIS_FF       12154 of   83640   14.5%
  TRELLIS_RAMW       644 of   10455    6.2%
  DP16KD              29 of     208   13.9%
  MULT18X18D          52 of     156   33.3%
  path posedge clk -> posedge clk: 24.35 ns, 35 logic steps, u_emit.s_pos_TRELLIS_FF_Q_1 -> u_emit.part_out_TRELLIS_FF_Q_40
report-2.json:
  clock clk                                         39.25 MHz against   120.00 MHz  MISSED
report-3.json:
  clock clk                                         40.00 MHz against   120.00 MHz  MISSED
```

The worst path of all three seeds is again the emitter's seed mask search into
`part_out` (16.8 of 24.4 ns routing on seed 1).

The dispatcher now needs about 29,900 of the 83,640 LUT sites alone (run 11),
against the plan's 2,600 and the target of about 5,000. Neither target is met, and the
redesign that the targets need (a walk that takes candidates in event order as
they complete, per-engine result FIFOs with a grid-slot counter, a filter that
checks seeds as the stubs arrive) is not built.

## What was not run

Runs 1 to 8 used seeds 1 and 2 only. No hold check was made because setup fails.
The block was not placed inside the full design.
