# Merge area

The merge synthesized alone to 6,960 LUT4 and 9,494 LUT sites, more than a quarter of the
dispatcher. Most of it came from three places. The split table was written through an
eight-way priority chain for every field of its seven entries, and each engine read the table
through a full seven-way multiplexer. The result rings, selected by a 16-way multiplexer
(engine and half of a 32-entry ring), cost about 21 LUT4 per bit, because abc9 maps that
multiplexer poorly. A synthesis of the eight rings alone gave 1,339 LUT4, and 725 LUT4 with
the output picked by AND-OR of a decoded select. The link selection of the stub store data
and the clearing of absent layers were a multiplexer followed by a gate, about 8 LUT4 per bit
in the same kind of trial.

## Changes

- The winner of a cycle is merged into its split table entry by AND-OR, since at most one
  part of a candidate wins in a cycle. The merged entry gives the survivor flag, the winning
  part and the first stub indices directly.
- Split candidate *t* lies on engine *t* and above, so engine *e* looks up only entries 0 to
  *e*. A simulation assertion checks this. It was seen to fire on a side-by-side run whose
  stimulus put split parts on lower engines.
- The last-finishing engine of each split candidate is kept one-hot, so the arrival check is
  one bit.
- An entry is valid after a cycle if it was or if a part of its candidate arrives. This takes
  the class compares off the path to the survivor flags.
- The part record FIFO keeps 4 bits (event parity and split identity, 7 for a whole
  candidate) instead of 19.
- Each ring is two halves of 16 entries, and the ring output is picked by AND-OR with a
  decoded select of engine and half.
- The link of the store data is picked by AND-OR, with the select cleared for a layer that the
  survivor does not have, so the held words and the direct words need no separate clear.

Ports, the class rule, the fit issue rule and the cycle of every output are unchanged. Only
`fit_cand` in cycles without `fit_valid` can differ from before, because the held words are
now cleared as they are read.

## Resources and timing

Both versions were synthesized and placed out of context at 120 MHz with seeds 1, 2 and 3
side by side, the merge with `rtl/pkg/ff_pkg.sv`, `rtl/dispatch/dispatch_pkg.sv` and
`rtl/dispatch/dispatch_merge.sv`, and the dispatcher with the command below.

```
sh flow/ooc.sh dispatcher 120 OUT "1 2 3" rtl/pkg/ff_pkg.sv rtl/dispatch/dispatch_pkg.sv \
  rtl/dispatch/dispatch_ram.sv rtl/dispatch/dispatch_filter.sv rtl/dispatch/dispatch_frame.sv \
  rtl/dispatch/dispatch_walk.sv rtl/dispatch/dispatch_emit.sv rtl/dispatch/dispatch_store.sv \
  rtl/dispatch/dispatch_merge.sv rtl/dispatch/dispatcher.sv
```

| Resource | Merge before | Merge after | Dispatcher before | Dispatcher after |
|---|---|---|---|---|
| LUT4 (synthesis) | 6,960 | 5,741 | 19,848 | 17,589 |
| CCU2C (synthesis) | 128 | 128 | 3,057 | 3,044 |
| TRELLIS_DPR16X4 (synthesis) | 352 | 320 | 964 | 932 |
| LUT4 sites after packing (TRELLIS_COMB) | 9,494 | 8,083 | 33,666 | 31,173 |
| Flip-flops | 939 | 967 | 9,148 | 9,163 |
| Seed 1 / 2 / 3 (MHz) | 50.51 / 51.35 / 52.28 | 54.60 / 55.78 / 57.04 | 40.09 / 39.76 / 40.81 | 39.96 / 39.24 / 41.05 |

```
merge before, report-1.json:
  clock clk                                         50.51 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 19.80 ns, 26 logic steps, g_prec[0].mem.0.2_DO_1_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q -> g_fin[0].mem.0.0_DO_TRELLIS_FF_Q
merge after, report-1.json:
  clock clk                                         54.60 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 18.32 ns, 18 logic steps, grp_rp_TRELLIS_FF_Q_2_DI_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2 -> held2_TRELLIS_FF_Q_98
dispatcher before, report-1.json:
  clock clk                                         40.09 MHz against   120.00 MHz  MISSED
  TRELLIS_COMB     33666 of   83640   40.3%
  path posedge clk -> posedge clk: 24.94 ns, 28 logic steps, u_merge.g_prec[2].mem.0.4_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2 -> u_store.g_copy[1].g_link[3].u_ram.mem.0.0_DOA5_TRELLIS_FF_Q
dispatcher after, report-1.json:
  clock clk                                         39.96 MHz against   120.00 MHz  MISSED
  TRELLIS_COMB     31173 of   83640   37.3%
  path posedge clk -> posedge clk: 25.02 ns, 42 logic steps, u_emit.s_pos_TRELLIS_FF_Q -> u_emit.part_out_TRELLIS_FF_Q_24
dispatcher after, report-2.json:
  clock clk                                         39.24 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 25.49 ns, 37 logic steps, u_emit.s_pos_TRELLIS_FF_Q -> u_emit.part_out_TRELLIS_FF_Q_40
```

The merge's worst path before ran from a part record through the class compares and the
survivor flags into the survivor FIFO, and in the dispatcher on seed 1 into the store address.
After the change the merge's worst path alone is the ring read of a waiting survivor into a
held store word, 1.5 to 1.6 ns shorter than before on every seed.

In the dispatcher the worst path of every seed after the change is the emitter's seed mask
search into `part_out`, as in the earlier records. Seeds 4 and 5 were placed as well for both
versions, because the emitter's path varies by about 1 ns from seed to seed.

| Dispatcher (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Mean |
|---|---|---|---|---|---|---|
| Before | 40.09 | 39.76 | 40.81 | 39.66 | 40.36 | 40.14 |
| After | 39.96 | 39.24 | 41.05 | 39.86 | 40.54 | 40.13 |

The slowest seed after the change (seed 2, 25.49 ns) is 0.27 ns slower than the slowest before
(seed 4, 25.22 ns), on the emitter's path, which this change does not touch. The mean is the
same.

Small changes to the merge move its LUT4 count in synthesis by several hundred, because abc9
maps the whole module differently. Four versions of the same function, built up one change at
a time, gave 4,538 to 5,741 LUT4 and 6,880 to 8,083 LUT sites alone and 17,589 to 18,518 LUT4
in the dispatcher. The three of them placed in the dispatcher took 31,173 to 31,970 LUT sites.
The version kept has the fewest LUT4 and LUT sites in the dispatcher and the shortest merge
paths alone, although alone it packs to the most LUT sites of the four.

## Tests

`tb/unit/dispatch/run.sh` gives the same verdicts as before: 19 cases pass and
`filter_burst_search` fails with the same two errors (`cycle 272: engine 7 part of order 47
late, due by 271` and the schedule fault count). A probe bound to the merge, which is not kept
in the repository, recorded the store address, `fit_valid`, `not_fitted`, `survivor_add`,
`not_fitted_add` and `error_pulse` every cycle and `fit_cand` in the cycles of `fit_valid` for
all 20 cases, and the old and new merges gave identical records. A side-by-side testbench of
the old and new merges, also not kept, drove six seeds of 200,000 cycles each with random part
records, results, split identities, last-finishing engines and resets, with events closed on
the slot grid, and found no difference. With the tie rule of the new merge reversed it
reported 35 mismatches on seed 1.

`tb/unit/dispatch/plant.sh` catches every merge fault (`merge_tie` in cases `heavy` and
`stress`, `grid_restart`, `grid_off` and `store_read` in every case), and its lines did not
move. The script reports 9 caught and 1 failed. The failed row is `filter_rows`, whose sed
expression does not parse (`Unmatched ( or \(`), so it plants nothing in the unchanged seed
filter. The script's list of known misses still names `filter_search` rather than
`filter_burst_search`, so a plant counts as caught even when only `filter_burst_search`
fails. The failing cases above were therefore read from the logs.

## Not run

The dispatcher was not placed inside the full design and not run in the top-level testbench.
No hold check was made because setup fails. The equivalence of the two merges was shown by
simulation only, not by a formal tool.
